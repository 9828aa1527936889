#!/usr/bin/env bash
# STATUS reset bench (tb/hsu_status_reset_tb.sv) on the RTL, or on a copy of it
set -uo pipefail

# Exit 0 when the bench passes, 1 when it fails and 2 when it cannot run.
stop() {
  echo "status_reset: $*"
  echo "STATUS RESET ERROR"
  exit 2
}

[[ $# -le 2 ]] || stop "usage: run.sh [OUT_DIR] [RTL_DIR]"
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/status_reset/check}")
rtl=$(realpath -m "${2:-$root/rtl}")
timeout_s=${STATUS_RESET_TIMEOUT:-300}
cd "$root" || stop "cannot enter $root"
for tool in verilator python3; do
  command -v "$tool" > /dev/null || stop "$tool is not installed"
done

# the design's files from design.json, taken from RTL_DIR
files=$(python3 - "$rtl" <<'PY'
import json, os, sys
design = json.load(open("design.json"))
for f in design["files"]:
    if not f.startswith("rtl/"):
        sys.exit(f"{f} is not under rtl/")
    print(os.path.join(sys.argv[1], f[len("rtl/"):]))
print(design["clocks"][0]["period_ns"])
PY
) || stop "cannot read design.json"
mapfile -t fields <<< "$files"
period=${fields[-1]}
unset 'fields[-1]'
design_files=("${fields[@]}")
models=(tb/models/*.v)
for file in "${design_files[@]}" "${models[@]}" tb/hsu_status_reset_tb.sv tests/sram_clock/sdlclkp_model.sv; do
  [[ -r $file ]] || stop "cannot read $file"
done

mkdir -p "$out" || stop "cannot make $out"
rm -rf "$out/obj"
rm -f "$out"/{build.log,sim.log}

# Build with four jobs, outside the jobserver of a calling make.
echo "status_reset: building hsu_status_reset_tb on $rtl"
start=$SECONDS
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module hsu_status_reset_tb --Mdir "$out/obj" -o tbsim \
  "${design_files[@]}" "${models[@]}" tests/sram_clock/sdlclkp_model.sv tb/hsu_status_reset_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; stop "build failed"; }
[[ -x $out/obj/tbsim ]] || stop "build wrote no simulator"
echo "status_reset: built in $((SECONDS - start)) s"

start=$SECONDS
timeout "$timeout_s" "$out/obj/tbsim" "+period_ns=$period" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[[ $status -ne 124 ]] || stop "simulation timed out after $timeout_s s"
[[ $status -eq 0 ]] || stop "simulation exited with status $status"
echo "status_reset: simulated in $((SECONDS - start)) s"

# the verdict is the bench's last line, before Verilator's own lines ("- ...")
last=$(grep -v '^- ' "$out/sim.log" | tail -n 1)
if [[ $last == "BENCH PASS" ]] && ! grep -q '^BENCH FAIL' "$out/sim.log"; then
  echo "STATUS RESET PASS"
  exit 0
fi
grep -q '^BENCH FAIL' "$out/sim.log" || stop "the bench printed neither BENCH PASS nor BENCH FAIL"
echo "STATUS RESET FAIL"
exit 1
