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

# Connect the listed spare cells on the routed base layers
echo "eco: $revision: edits from $listing"
"${python[@]}" "$here/apply.py" "$source_db" "$listing" "$work" 2>&1 | grep -v '^\[INFO' | tee "$work/apply.log"
grep -q '^apply: .* nets to route$' "$work/apply.log" || { echo "eco: $revision: the edits did not finish"; exit 1; }

# Route the changed nets alone, with every other net held
echo "eco: $revision: routing $(wc -l < "$work/nets.txt") nets"
"${python[@]}" "$here/route.py" "$work/edited.def" "$work/nets.txt" "$lef_dir" "$threads" "$work" \
  > "$work/route.log" 2>&1 || { tail -n 20 "$work/route.log"; echo "eco: $revision: routing failed"; exit 1; }
grep '^route:' "$work/route.log"

# Splice the new wiring into the edited layout
"${python[@]}" "$here/splice.py" "$work/edited.odb" "$work/routed.def" "$work/nets.txt" "$lef_dir" \
  "$target/6_1_fill.odb" 2>&1 | grep -v '^\[INFO' | tee "$work/splice.log"
test -s "$target/6_1_fill.odb" || { echo "eco: $revision: no spliced layout"; exit 1; }
cp "$results/$revision/6_final.sdc" "$target/6_1_fill.sdc"
cp "$results/$revision/6_final.sdc" "$target/6_final.sdc"
echo "eco: $revision: $(grep -c . "$work/applied.txt") connections, $(grep -c . "$work/nets.txt") nets rerouted"
