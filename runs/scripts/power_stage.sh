#!/usr/bin/env bash
# Power of a placed or routed database on the workload run
set -uo pipefail

stop() {
  echo "power_stage: $*"
  echo "POWER STAGE FAIL"
  exit 2
}

[[ $# -ge 2 && $# -le 3 ]] || stop "usage: power_stage.sh DATABASE OUT_DIR [SPEF]"
scripts=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$scripts/../.." && pwd)
db=$(realpath -e "$1" 2>/dev/null) || stop "no database $1"
out=$(realpath -m "$2")
spef=""
if [[ $# -eq 3 ]]; then
  spef=$(realpath -e "$3" 2>/dev/null) || stop "no SPEF $3"
fi
[[ -r $db ]] || stop "cannot read $db"

# The bench comes from POWER_BENCH, a checkout whose design.json, tb/ and
# tests/cases serve the run, so that a netlist of an older RTL can run the
# testbench that it was built against. The default is this checkout.
bench=$(realpath -e "${POWER_BENCH:-$root}" 2>/dev/null) || stop "no bench checkout ${POWER_BENCH:-}"
scope=${POWER_SCOPE:-garrya_hsu_tb/dut}
build_jobs=${POWER_BUILD_JOBS:-4}
sim_threads=${POWER_SIM_THREADS:-1}
sta_threads=${POWER_STA_THREADS:-4}
sim_timeout_s=${POWER_SIM_TIMEOUT:-7200}

# An earlier run of the same netlist can give the activity (POWER_FROM),
# so that one workload is measured with other parasitics.
from=""
if [[ -n ${POWER_FROM:-} ]]; then
  from=$(realpath -e "$POWER_FROM" 2>/dev/null) || stop "no run folder $POWER_FROM"
  [[ $from != "$out" ]] || stop "POWER_FROM is the output folder"
  for file in netlist.v bench.log workload.saif; do
    [[ -r $from/$file ]] || stop "cannot read $from/$file"
  done
fi

# tools and inputs
[[ -n ${PDK_ROOT:-} ]] || stop "PDK_ROOT is not set"
[[ -n ${FLOW_HOME:-} ]] || stop "FLOW_HOME is not set"
for tool in openroad verilator python3 stdbuf; do
  command -v $tool > /dev/null || stop "no $tool on the path"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sdc=$root/constraints/func.sdc
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sdc" "$bench/design.json" \
    "$FLOW_HOME/platforms/sky130hd/setRC.tcl" \
    "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
    "$bench/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$bench/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"; do
  [[ -r $file ]] || stop "cannot read $file"
done

# Read the bench from design.json: packages of the RTL (the bench imports
# them), bench files, the workload's plusargs, timescale and first clock.
bench_args=$(cd "$bench" && python3 - <<'EOF'
import json, re, sys
design = json.load(open("design.json"))
packages = [f for f in design["files"] if re.search(r"^\s*package\s+\w+\s*;", open(f).read(), re.M)]
workload = [p for p in design["bench"]["plusargs"] if "workload" in p]
if len(workload) != 1:
    sys.exit("expected one workload entry among the bench's plusargs")
print(design["bench"]["top"])
print(design["bench"].get("timescale") or "1ns/1ps")
print(design["clocks"][0]["period_ns"])
print(workload[0])
print(" ".join(packages + design["bench"]["files"]))
EOF
) || stop "cannot read the bench from $bench/design.json"
mapfile -t bench_lines <<< "$bench_args"
bench_top=${bench_lines[0]}
timescale=${bench_lines[1]}
period_ns=${bench_lines[2]}
read -ra workload <<< "${bench_lines[3]}"
read -ra bench_files <<< "${bench_lines[4]}"
for file in "${bench_files[@]}"; do
  [[ -r $bench/$file ]] || stop "cannot read $bench/$file"
done

# clear the last results
mkdir -p "$out" || stop "cannot make $out"
rm -rf "$out"/{obj,netlist.v,primitives.v,netlist.log,compile.log,bench.log,workload.saif,design.saif,power.log} \
  "$out"/{annotation.txt,unannotated.txt,power.txt,power.json,instances.json,instances.tsv} \
  "$out"/{parts.txt,parts.json,times.txt}
echo "power_stage: $db"
if [[ -n $from ]]; then
  echo "power_stage: activity from $from"
else
  echo "power_stage: bench from $bench, ${workload[*]} +period_ns=$period_ns"
fi
echo "power_stage: parasitics from ${spef:-a placement estimate}"
times=()

# write the netlist
echo "power_stage: writing the netlist"
start=$SECONDS
POWER_DB=$db POWER_NETLIST=$out/netlist.v \
  openroad -no_init -no_splash -exit -threads 1 "$scripts/power_netlist.tcl" > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; stop "netlist not written"; }
grep '^power_stage:' "$out/netlist.log"
[[ -s $out/netlist.v ]] || stop "empty netlist"
times+=("netlist $((SECONDS - start))")

# Take the activity of the earlier run only for the same netlist
if [[ -n $from ]]; then
  cmp -s "$out/netlist.v" "$from/netlist.v" || stop "the netlist differs from that of $from"
  cp "$from/bench.log" "$out/bench.log" || stop "cannot copy $from/bench.log"
  ln -s "$from/workload.saif" "$out/workload.saif" || stop "cannot link $from/workload.saif"
else
  # Take the kit's primitives without the flops and latches, which
  # power_udp.v replaces with modules of the same names.
  sequential=$(grep -oE '^module sky130_fd_sc_hd__udp_\S+' "$scripts/power_udp.v" | awk '{print $2}' | tr '\n' ' ')
  awk -v names="$sequential" '
    BEGIN { n = split(names, list, " "); for (i = 1; i <= n; i++) drop[list[i]] = 1 }
    $1 == "primitive" && ($2 in drop) { skip = 1; found++ }
    !skip { print }
    skip && $1 == "endprimitive" { skip = 0 }
    END { if (found != n) exit 1 }' "$cells/primitives.v" > "$out/primitives.v" \
    || stop "not every primitive of power_udp.v is in $cells/primitives.v"

  # Compile the bench on the netlist. Cell models run without delays, so
  # the activity holds no glitches.
  echo "power_stage: compiling (build jobs $build_jobs, simulation threads $sim_threads)"
  start=$SECONDS
  (cd "$bench" && timeout 3600 verilator --binary --timing --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --trace-saif --trace-underscore -j "$build_jobs" --threads "$sim_threads" \
    --top-module "$bench_top" --Mdir "$out/obj" -o sim \
    "$out/netlist.v" "$out/primitives.v" "$scripts/power_udp.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.v \
    "${bench_files[@]}" "$scripts/power_saif.sv") > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; stop "compile failed"; }
  [[ -x $out/obj/sim ]] || stop "no simulator was built"
  times+=("compile $((SECONDS - start))")

  # run the workload
  echo "power_stage: simulating ${workload[*]}, at most $sim_timeout_s s"
  start=$SECONDS
  (cd "$bench" && timeout "$sim_timeout_s" stdbuf -oL "$out/obj/sim" "${workload[@]}" "+period_ns=$period_ns" \
    "+saif=$out/workload.saif") 2>&1 | tee "$out/bench.log" | grep --line-buffered -E '^\[|BENCH|FIGURE|%Error'
  status=${PIPESTATUS[0]}
  times+=("simulation $((SECONDS - start))")
  [[ $status -ne 124 ]] || stop "simulation timed out after $sim_timeout_s s"
  [[ $status -eq 0 ]] || stop "simulation exited with status $status"
fi

# The bench passes on its last line of its own; Verilator's report lines
# after $finish start with "- ".
last=$(grep -v '^- ' "$out/bench.log" | grep -v '^\s*$' | tail -1)
[[ $last == "BENCH PASS" ]] || stop "the bench did not end with BENCH PASS (last line: $last)"
if grep -qE 'BENCH FAIL|^%Error' "$out/bench.log"; then
  stop "the bench reported a failure"
fi
[[ -s $out/workload.saif ]] || stop "no SAIF was written"

# Keep the bench's own top in the SAIF. Verilator writes each package as a
# top instance of its own, and OpenSTA reads only one (STA-0169).
top=${scope%%/*}
awk -v top="$top" '
  /^ \(INSTANCE / { keep = ($2 == top); found += keep }
  /^[^ ]/ || keep { print }
  END { if (found != 1) exit 1 }' "$out/workload.saif" > "$out/design.saif" \
  || stop "no single top instance $top in the SAIF"

# measure
echo "power_stage: measuring power (threads $sta_threads)"
start=$SECONDS
POWER_DB=$db POWER_SDC=$sdc POWER_SPEF=$spef POWER_SAIF=$out/design.saif POWER_SCOPE=$scope \
  POWER_OUT=$out openroad -no_init -no_splash -exit -threads "$sta_threads" "$scripts/power_report.tcl" \
  > "$out/power.log" 2>&1 || { tail -20 "$out/power.log"; stop "power run failed"; }
grep '^power_stage:' "$out/power.log"
times+=("power $((SECONDS - start))")
printf '%s s\n' "${times[@]}" > "$out/times.txt"
echo "power_stage: times (s): ${times[*]}"

# parts
python3 "$scripts/power_parts.py" "$out" | tee "$out/parts.txt"
status=${PIPESTATUS[0]}
if [[ $status -ne 0 ]]; then
  echo "POWER STAGE FAIL"
  exit 1
fi
echo "POWER STAGE PASS"
