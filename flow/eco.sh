#!/usr/bin/env bash
# Slew and clock balance repair on the routed layout
set -euo pipefail

# Take the revision's results folder and a work folder
results=$1
export ECO_DIR=$2
rm -rf "$ECO_DIR"
mkdir -p "$ECO_DIR"
here=$(cd "$(dirname "$0")" && pwd)
rounds=${ECO_CLOCK_ROUNDS:-3}
# the flow's constraints (flow.mk)
export ECO_SDC=${ECO_SDC:?eco: ECO_SDC names no constraints}

# Nets over the slew target and register inputs under the hold target, on
# the extracted layout of a round's input
find_edits() {
  local db=$1 edits=$2
  rm -f "$ECO_DIR/nets.txt" "$ECO_DIR/hold.tcl" "$edits"
  export ECO_DB=$db
  eval "$HSU_ORFS_CMD run RUN_SCRIPT=$here/eco_find.tcl RUN_LOG_NAME_STEM=5_4_eco_find" \
    > "$ECO_DIR/find_$(basename "$edits" .tcl).log" 2>&1 \
    || { tail -n 20 "$ECO_DIR/find_$(basename "$edits" .tcl).log"; echo "eco: search failed"; return 1; }
  grep '^eco_find:' "$ECO_DIR/find_$(basename "$edits" .tcl).log"
  test -f "$ECO_DIR/nets.txt" || { echo "eco: no net list"; return 1; }
  test -f "$ECO_DIR/hold.tcl" || { echo "eco: no hold list"; return 1; }
  openroad -python -no_init -no_splash -exit "$here/eco_split.py" \
    "$results/$db" "$ECO_DIR/nets.txt" "$edits" | grep -v '^\[INFO'
  test -f "$edits" || { echo "eco: no edit list"; return 1; }
  cat "$ECO_DIR/hold.tcl" >> "$edits"
}
find_edits 5_3_fillcell.odb "$ECO_DIR/edits.tcl"

# Port registers far from their clock's mean, on the layout of the round
clock_find() {
  local db=$1 round=$2
  ECO_DB_PATH="$results/$db" ECO_ROUND=$round \
    openroad -no_init -no_splash -exit "$here/eco_clock_find.tcl" > "$ECO_DIR/clock_find_$round.log" 2>&1 \
    || { tail -n 20 "$ECO_DIR/clock_find_$round.log"; echo "eco: clock balance search failed"; return 1; }
  grep '^eco_clock_find:' "$ECO_DIR/clock_find_$round.log"
  test -f "$ECO_DIR/clock_moves_$round.tcl" || { echo "eco: no clock move list"; return 1; }
}

# Apply the round's edits and route again. A pin without access point
# (DRT-1231) joins the list of nets routed again, up to four tries.
# Routing every net again from the guides, tried on the base of signoff 6,
# left 33 nets over an antenna rule.
apply() {
  export ECO_DB=$1 ECO_EDITS=$2 ECO_CLOCK_MOVES=$3 ECO_APPLY_ROUND=$4
  : > "$ECO_DIR/drop_pins.txt"
  for try in 1 2 3 4; do
    log=$ECO_DIR/apply_${4}_$try.log
    if eval "$HSU_ORFS_CMD run RUN_SCRIPT=$here/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply_$4" > "$log" 2>&1; then
      grep '^eco_apply:' "$log"
      return 0
    fi
    pin=$(grep -o 'DRT-1231\] Pin [^ ]* does not' "$log" | awk '{print $3}' | head -n 1)
    if [[ -z "$pin" ]]; then
      tail -n 30 "$log"
      echo "eco: round $4, try $try failed"
      return 1
    fi
    echo "eco: round $4, try $try stopped on $pin without access point; its net is routed again"
    echo "$pin" >> "$ECO_DIR/drop_pins.txt"
  done
  echo "eco: four tries failed"
  return 1
}

# Round 1: the slew splits, hold delays and first clock moves on the routed
# layout
clock_find 5_3_fillcell.odb 1
if [[ ! -s "$ECO_DIR/edits.tcl" && ! -s "$ECO_DIR/clock_moves_1.tcl" ]]; then
  echo "eco: no net to split, no hold to mend and no clock pin to move; the routed layout stands"
  cp "$results/5_3_fillcell.odb" "$results/5_4_eco.odb"
  exit 0
fi
apply 5_3_fillcell.odb "$ECO_DIR/edits.tcl" "$ECO_DIR/clock_moves_1.tcl" 1

# Later rounds: the new routes move the branches that they touch, so the
# clock arrivals are measured again on the result and moved again
: > "$ECO_DIR/no_edits.tcl"
for ((round = 2; round <= rounds; round++)); do
  clock_find 5_4_eco.odb $round
  if [[ ! -s "$ECO_DIR/clock_moves_$round.tcl" ]]; then
    echo "eco: round $round has no clock pin to move"
    break
  fi
  apply 5_4_eco.odb "$ECO_DIR/no_edits.tcl" "$ECO_DIR/clock_moves_$round.tcl" $round
done
if (( round > rounds )); then
  clock_find 5_4_eco.odb $((rounds + 1))
  echo "eco: $rounds rounds done; what round $((rounds + 1)) would move stays (clock_moves_$((rounds + 1)).rpt)"
fi

# Closing round: slew and hold measured again on the result, since the
# new routes and moved clock pins change both. On signoff 9's base a slew
# pin at 0.772 ns and a hold miss of 0.057 ns at ff were left after round 1.
find_edits 5_4_eco.odb "$ECO_DIR/edits_closing.tcl"
if [[ -s "$ECO_DIR/edits_closing.tcl" ]]; then
  apply 5_4_eco.odb "$ECO_DIR/edits_closing.tcl" "$ECO_DIR/no_edits.tcl" closing
else
  echo "eco: the closing round finds no net to split and no hold to mend"
fi
