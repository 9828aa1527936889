#!/usr/bin/env bash
# Power stage on bad inputs
set -uo pipefail

stop() {
  echo "power_stage_bad: $*"
  exit 2
}

[[ $# -ge 2 && $# -le 3 ]] || stop "usage: power_stage_bad.sh DATABASE OUT_DIR [RUN_DIR]"
scripts=$(cd "$(dirname "$0")" && pwd)
db=$(realpath -e "$1" 2>/dev/null) || stop "no database $1"
out=$(realpath -m "$2")
run=""
if [[ $# -eq 3 ]]; then
  run=$(realpath -e "$3" 2>/dev/null) || stop "no run folder $3"
fi
mkdir -p "$out" || stop "cannot make $out"
failed=0
cases=0

# Run one bad case; it passes when the stage fails with the expected line.
expect_failure() {
  local name=$1 line=$2
  shift 2
  cases=$((cases + 1))
  echo "power_stage_bad: $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] && grep -qF "$line" "$out/$name.log" && grep -q '^POWER STAGE FAIL$' "$out/$name.log"; then
    echo "power_stage_bad: $name fails as it must: $(grep -F "$line" "$out/$name.log" | head -1)"
    failed=$((failed + 1))
  else
    echo "power_stage_bad: $name was not caught (exit $status), see $out/$name.log"
  fi
}

# an output bit on its neighbour's net, so the bench fails
echo "power_stage_bad: writing a database with pix_out_data[0] on the net of pix_out_data[1]"
POWER_DB=$db POWER_BAD_DB=$out/bad.odb openroad -no_init -no_splash -exit -threads 1 "$scripts/power_bad.tcl" \
  > "$out/bad_db.log" 2>&1 || { tail -5 "$out/bad_db.log"; stop "bad database not written"; }
grep '^power_bad:' "$out/bad_db.log"
expect_failure bench_fail "the bench did not end with BENCH PASS" \
  "$scripts/power_stage.sh" "$out/bad.odb" "$out/bench_fail"

# the activity of a good run read at the bench's top, so that no instance matches
if [[ -n $run ]]; then
  expect_failure scope_fail "pins annotated, under" \
    env POWER_FROM="$run" POWER_SCOPE=garrya_hsu_tb "$scripts/power_stage.sh" "$db" "$out/scope_fail"
fi

echo "power_stage_bad: $failed of $cases bad inputs failed"
[[ $failed -eq $cases ]]
