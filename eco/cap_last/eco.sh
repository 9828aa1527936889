#!/usr/bin/env bash
# Cap stream last-beat flag on one revision
set -euo pipefail

revision=${1:?usage: eco.sh base|narrow RESULTS_DIR LIST.txt SRAM_LEF_DIR WORK_DIR THREADS}
results=${2:?}
listing=${3:?}
lef_dir=${4:?}
work=${5:?}
threads=${6:?}
here=$(cd "$(dirname "$0")" && pwd)
python=(openroad -python -no_init -no_splash -exit)
source_db=$results/$revision/6_final.odb
target=$results/${revision}_cap_last
rm -rf "$work" "$target"
mkdir -p "$work" "$target"

# Connect the listed spare cells, and route the changed nets alone with
# every other net held. A held net in a violation that routing cannot mend
# is routed again with them on the next try.
: > "$work/also.txt"
for try in 1 2 3; do
  echo "eco: $revision: try $try, edits from $listing"
  "${python[@]}" "$here/apply.py" "$source_db" "$listing" "$work" "$work/also.txt" > "$work/apply.raw" 2>&1 \
    || { grep -v '^\[INFO' "$work/apply.raw"; echo "eco: $revision: the edits failed"; exit 1; }
  grep -v '^\[INFO' "$work/apply.raw" > "$work/apply.log"
  echo "eco: $revision: routing $(grep -c . "$work/nets.txt") nets"
  if "${python[@]}" "$here/route.py" "$work/edited.def" "$work/nets.txt" "$lef_dir" "$threads" "$work" \
      > "$work/route_$try.log" 2>&1; then
    grep '^route:' "$work/route_$try.log"
    break
  fi
  grep '^route:' "$work/route_$try.log" || tail -n 20 "$work/route_$try.log"
  if [[ ! -s $work/conflicts.txt || $try == 3 ]]; then
    echo "eco: $revision: routing failed"
    exit 1
  fi
  sed 's/^/eco: routed again next: /' "$work/conflicts.txt"
  cat "$work/conflicts.txt" >> "$work/also.txt"
done
cat "$work/apply.log"

# Splice the new wiring into the edited layout
"${python[@]}" "$here/splice.py" "$work/edited.odb" "$work/routed.def" "$work/nets.txt" "$lef_dir" \
  "$target/6_1_fill.odb" 2>&1 | grep -v '^\[INFO' | tee "$work/splice.log"
test -s "$target/6_1_fill.odb" || { echo "eco: $revision: no spliced layout"; exit 1; }
cp "$results/$revision/6_final.sdc" "$target/6_1_fill.sdc"
cp "$results/$revision/6_final.sdc" "$target/6_final.sdc"
echo "eco: $revision: $(grep -c . "$work/applied.txt") connections, $(grep -c . "$work/nets.txt") nets rerouted"
