#!/usr/bin/env bash
# SRAM clock gating check on the workload run
set -uo pipefail

# Exit 0 when every macro is clocked exactly on its accesses, 1 when the
# check fails and 2 when it cannot run.
stop() {
  echo "sram_clock: $*"
  echo "SRAM CLOCK FAIL"
  exit 2
}

[[ $# -le 2 ]] || stop "usage: run.sh [OUT_DIR] [WRAPPER_TO_OPEN]"
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/sram_clock/check}")
open=${2:-}
timeout_s=${SRAM_CLOCK_TIMEOUT:-600}
cd "$root" || stop "cannot enter $root"
for tool in verilator python3; do
  command -v "$tool" > /dev/null || stop "$tool is not installed"
done

# read the bench from design.json
bench=$(python3 - <<'PY'
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(bench["top"])
print(bench["timescale"])
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
PY
) || stop "cannot read design.json"
mapfile -t fields <<< "$bench"
[[ ${#fields[@]} -eq 5 ]] || stop "unexpected bench entry in design.json"
top=${fields[0]}
timescale=${fields[1]}
period=${fields[2]}
read -ra design_files <<< "${fields[3]}"
read -ra bench_files <<< "${fields[4]}"
models=(tb/models/*.v)
for file in "${design_files[@]}" "${bench_files[@]}" "${models[@]}"; do
  [[ -r $file ]] || stop "cannot read $file"
done

# clear the last results
mkdir -p "$out" || stop "cannot make $out"
rm -rf "$out/obj"
rm -f "$out"/{build.log,sim.log,report.txt}

# Build with four jobs. The make that Verilator starts must not join the
# jobserver of a calling make, so that the job count holds.
echo "sram_clock: building $top with the monitors"
start=$SECONDS
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  timeout 900 verilator --binary --timing --timescale "$timescale" -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" --Mdir "$out/obj" -o tbsim \
  "${design_files[@]}" "${models[@]}" tests/sram_clock/sdlclkp_model.sv \
  "${bench_files[@]}" tests/sram_clock/sram_clock_monitor.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; stop "build failed"; }
[[ -x $out/obj/tbsim ]] || stop "build wrote no simulator"
build_s=$((SECONDS - start))
echo "sram_clock: built in $build_s s"

# run the workload
plusargs=(+test=workload)
[[ -z $open ]] || plusargs+=("+sram_clock_open=$open")
plusargs+=("+period_ns=$period")
echo "sram_clock: running ${plusargs[*]}, at most $timeout_s s"
start=$SECONDS
timeout "$timeout_s" "$out/obj/tbsim" "${plusargs[@]}" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
sim_s=$((SECONDS - start))
[[ $status -ne 124 ]] || stop "simulation timed out after $timeout_s s"
[[ $status -eq 0 ]] || stop "simulation exited with status $status"
echo "sram_clock: simulated in $sim_s s"

# judge the counts
python3 tests/sram_clock/report.py "$out/sim.log" | tee "$out/report.txt"
status=${PIPESTATUS[0]}
[[ $status -le 2 ]] || stop "report.py exited with status $status"
exit "$status"
