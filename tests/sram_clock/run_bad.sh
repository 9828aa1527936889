#!/usr/bin/env bash
# SRAM clock gating check with one gate forced open
set -uo pipefail

[[ $# -le 2 ]] || { echo "usage: run_bad.sh [OUT_DIR] [WRAPPER]"; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/sram_clock/bad}")
wrapper=${2:-u_mem_dist1}
mkdir -p "$out" || exit 2
rm -f "$out/check.log"

# run the check, which must fail rather than stop
"$root/tests/sram_clock/run.sh" "$out" "$wrapper" 2>&1 | tee "$out/check.log"
status=${PIPESTATUS[0]}
if [[ $status -ne 1 ]]; then
  echo "sram_clock bad: the check ended with status $status, not 1"
  exit 1
fi

# The force must have acted, and the bench must still pass, since only the
# power differs.
if ! grep -qE "^sram_clock: \S+\.$wrapper clk0 forced to the free clock$" "$out/check.log"; then
  echo "sram_clock bad: the clock of $wrapper was not forced"
  exit 1
fi
if ! grep -qx 'BENCH PASS' "$out/check.log" || grep -q '^sram_clock: \(bench error\|the bench\)' "$out/check.log"; then
  echo "sram_clock bad: the bench did not pass"
  exit 1
fi

# Only the forced macro may fail, with a clk0 edge on every free clock edge.
row=$(grep -E "^$wrapper +[0-9]+ " "$out/check.log")
read -r _ accesses clk0_edges free_edges _ _ verdict <<< "$row"
if [[ $verdict != FAIL || $clk0_edges != "$free_edges" || $accesses -ge $clk0_edges ]]; then
  echo "sram_clock bad: $wrapper is not reported with clk0 on the free clock: $row"
  exit 1
fi
if ! grep -qx "sram_clock: $wrapper: clk0 edges $clk0_edges differ from accesses $accesses" "$out/check.log"; then
  echo "sram_clock bad: no reason given for $wrapper"
  exit 1
fi
others=$(grep -E '^u_mem_[a-z0-9]+ +[0-9]+ .* PASS$' "$out/check.log" | grep -vc "^$wrapper ")
if [[ $others -ne 7 ]]; then
  echo "sram_clock bad: $others of the other 7 macros pass"
  exit 1
fi
faults=$(grep -E '^sram_clock: u_mem_[a-z0-9]+: ' "$out/check.log" | grep -vc "^sram_clock: $wrapper: ")
if [[ $faults -ne 0 ]]; then
  echo "sram_clock bad: faults are reported on other macros"
  exit 1
fi
echo "sram_clock bad: the check failed on $wrapper alone ($clk0_edges clk0 edges for $accesses accesses)" \
  "and passed the other 7, with BENCH PASS"
