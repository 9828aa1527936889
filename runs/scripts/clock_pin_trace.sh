#!/usr/bin/env bash
# Clock pin trace over a build's base databases
set -euo pipefail

if (($# != 2)); then
  echo "usage: $0 build_folder output_folder (run from the project's root)"
  exit 2
fi
build=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
test -f constraints/func.sdc || { echo "clock_pin_trace: run from the project's root"; exit 2; }

results=$build/flow/results/sky130hd/garrya_hsu/base
signoff_spef=$build/signoff_full/parasitics/tt_025C_1v80.spef
repair_spef=$build/flow/eco/base/clock_1.spef
for file in "$results/3_place.odb" "$results/4_cts.odb" "$results/5_1_grt.odb" "$results/5_2_route.odb" \
            "$results/5_3_fillcell.odb" "$results/6_final.odb" "$signoff_spef" "$repair_spef"; do
  test -f "$file" || { echo "clock_pin_trace: no $file"; exit 1; }
done

export TRACE_PIN='u_mem_dist3.rdata[30]$_DFFE_PP_/CLK'
export TRACE_ALSO='u_mem_dist3.rdata[31]$_DFFE_PP_/CLK u_rst_pix.meta_q$_DFF_PN0_/CLK
  u_caps.cap_data[6]$_DFFE_PP_/CLK u_pixin.t1_data_q[150]$_DFF_PN0_/CLK
  u_stats.col_max_below[4]$_DFF_P_/CLK u_link.config_set[501]$_DFF_PN0_/CLK'
export TRACE_SDC=$PWD/constraints/func.sdc
export TRACE_WORST=${TRACE_WORST:-100}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp

# Trace one database with one kind of parasitics, one thread
trace() {
  local label=$1 corner=$2 db=$3 parasitics=$4
  echo "clock_pin_trace: $label started"
  TRACE_CORNER=$corner TRACE_DB=$results/$db TRACE_PARASITICS=$parasitics TRACE_SPEF_OUT=$out/$label.spef \
    openroad -threads 1 -no_init -no_splash -exit "$here/clock_pin_trace.tcl" > "$out/$label.log" 2>&1 \
    || { echo "clock_pin_trace: $label failed"; tail -n 20 "$out/$label.log"; return 1; }
  grep -q '^trace: [0-9]* register clock pins' "$out/$label.log" \
    || { echo "clock_pin_trace: $label ended without its pin list"; return 1; }
  echo "clock_pin_trace: $label: $(grep -m 1 '^trace: pin' "$out/$label.log")"
}

# Run three at a time and fail if any run fails
status=0
group() {
  local pids=()
  while (($#)); do
    trace "$1" "$2" "$3" "$4" &
    pids+=($!)
    shift 4
  done
  for pid in "${pids[@]}"; do wait "$pid" || status=1; done
}
tt=tt_025C_1v80
ss=ss_100C_1v60
group final_signoff $tt 6_final.odb "$signoff_spef" place $tt 3_place.odb placement cts $tt 4_cts.odb placement
group grt $tt 5_1_grt.odb placement route $tt 5_2_route.odb extract fillcell $tt 5_3_fillcell.odb extract
group final_extract $tt 6_final.odb extract cts_ss $ss 4_cts.odb placement fillcell_ss $ss 5_3_fillcell.odb "$repair_spef"

# Find the spare cells nearest to the slow leaves
echo "clock_pin_trace: spare cells"
TRACE_DB=$results/4_cts.odb TRACE_NETS="clknet_leaf_37_clk_pix_south17868_regs clknet_leaf_248_clk_pix_south17868_regs
  clknet_leaf_76_clk_pix_south17868_regs clknet_leaf_27_clk_pix_north17867 clknet_leaf_253_clk_pix_south17868_regs
  clknet_leaf_2_u_link.take_clk" \
  openroad -threads 1 -no_init -no_splash -exit "$here/clock_leaf_spares.tcl" > "$out/spares.log" 2>&1 || status=1
grep '^spares:' "$out/spares.log" || status=1

# Split the leaf's sign-off capacitance by node
echo "clock_pin_trace: leaf capacitance"
python3 "$here/spef_net.py" "$signoff_spef" clknet_leaf_37_clk_pix_south17868_regs > "$out/spef_leaf_37.log" || status=1
tail -n 1 "$out/spef_leaf_37.log"

echo "clock_pin_trace: done, status $status"
exit $status
