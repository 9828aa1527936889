#!/usr/bin/env bash
# Scan shift check on a broken chain
set -uo pipefail

[[ $# -ge 1 && $# -le 4 ]] || { echo "usage: run_bad.sh NETLIST [OUT_DIR] [CHAIN] [tie|open|spare]"; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
out=$(realpath -m "${2:-$root/build/scan_sim/bad}")
chain=${3:-3}
mode=${4:-tie}
[[ $mode == tie || $mode == open || $mode == spare ]] || { echo "scan bad: unknown mode $mode"; exit 2; }
mkdir -p "$out" || exit 2

# In spare mode a copy with spare cells must pass, and the same copy with one
# ordinary flop taken off chain CHAIN must fail on the count of flops off the
# chains, since every chain still shifts.
if [[ $mode == spare ]]; then
  rm -rf "$out/spares" "$out/off"
  rm -f "$out/spares.v" "$out/spares.log" "$out/off.v" "$out/off.log"

  # spare cells only
  python3 "$root/tests/scan/break_chain.py" "$netlist" "$out/spares.v" --chain "$chain" --mode keep \
    --spares 4 || exit 2
  "$root/tests/scan/run.sh" "$out/spares.v" "$out/spares" 2>&1 | tee "$out/spares.log"
  status=${PIPESTATUS[0]}
  if [[ $status -ne 0 ]]; then
    echo "scan bad: the check ended with status $status on the spare cells, not 0"
    exit 1
  fi
  if ! grep -qE '^scan: trace: [1-9][0-9]* spare cells \(spare_\*\) left out, [1-9][0-9]* of them flops' \
      "$out/spares.log"; then
    echo "scan bad: the trace does not say that it left the spare cells out"
    exit 1
  fi

  # spare cells and one flop off its chain
  python3 "$root/tests/scan/break_chain.py" "$netlist" "$out/off.v" --chain "$chain" --mode off \
    --spares 4 || exit 2
  "$root/tests/scan/run.sh" "$out/off.v" "$out/off" 2>&1 | tee "$out/off.log"
  status=${PIPESTATUS[0]}
  if [[ $status -ne 1 ]]; then
    echo "scan bad: the check ended with status $status with a flop off chain $chain, not 1"
    exit 1
  fi
  if ! grep -qE '^scan: done, 8 of 8 chains pass, 1 scan flops off the chains$' "$out/off.log"; then
    echo "scan bad: the flop off chain $chain is not reported as the only fault"
    exit 1
  fi
  echo "scan bad: the check passed with spare cells and failed with a flop off chain $chain"
  exit 0
fi
rm -f "$out/broken.v" "$out/check.log"

# write the broken copy
python3 "$root/tests/scan/break_chain.py" "$netlist" "$out/broken.v" --chain "$chain" --mode "$mode" || exit 2

# run the check, which must fail rather than stop
"$root/tests/scan/run.sh" "$out/broken.v" "$out" 2>&1 | tee "$out/check.log"
status=${PIPESTATUS[0]}
if [[ $status -ne 1 ]]; then
  echo "scan bad: the check ended with status $status, not 1"
  exit 1
fi

# The simulation itself must miss the pattern on the broken chain, and every
# other chain must still pass.
if ! grep -qE "^scan: chain $chain  .*  pattern not returned, [0-9]+ unknown  FAIL$" "$out/check.log"; then
  echo "scan bad: chain $chain is not reported as failing"
  exit 1
fi
others=$(grep -E '^scan: chain [0-7]  .*  PASS$' "$out/check.log" | grep -vc "^scan: chain $chain ")
if [[ $others -ne 7 ]]; then
  echo "scan bad: $others of the other 7 chains pass"
  exit 1
fi
echo "scan bad: the check failed on chain $chain ($mode) and passed the other 7"
