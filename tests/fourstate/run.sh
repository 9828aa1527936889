#!/usr/bin/env bash
# Four-state reset check on a netlist
set -euo pipefail

netlist=${1:?usage: run.sh NETLIST [OUT_DIR]}
out=${2:-build/fourstate}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# compile the netlist with the kit's cell models and the macro models
echo "fourstate: compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/fourstate.vvp" \
  -s fourstate_tb \
  tests/fourstate/fourstate_tb.v "$netlist" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  tb/models/*.v > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "fourstate: compile failed"; exit 1; }

# run and judge by the closing line
echo "fourstate: simulating"
vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log" | grep '^fourstate:\|FOURSTATE' || true
grep -q '^FOURSTATE PASS$' "$out/sim.log"
