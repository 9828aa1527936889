#!/usr/bin/env bash
# Own checks of a final layout
set -uo pipefail

revision=${1:?usage: own_checks.sh base|narrow RESULTS_DIR VARS_TCL SRAM_LIB_DIR OUT_DIR}
results=${2:?}
vars=${3:?}
sram_libs=${4:?}
out=${5:?}

# A changed revision keeps its outline; the narrow one is held to the base
# of its own kind.
suffix=${revision#narrow}
suffix=${suffix#base}
outline=${revision%"$suffix"}
case $outline in
    base) same=() ;;
    narrow) same=(--same-as "$(dirname "$results")/base$suffix/6_final.odb") ;;
    *) echo "own_checks: unknown revision $revision"; exit 2 ;;
esac
mkdir -p "$out"
odb=$results/6_final.odb
netlist=$results/6_final.v
spef=$results/6_final.spef
openroad_python=(openroad -python -no_init -no_splash -exit)
failed=()
summary=()

# Run one check, keep its log, and note its verdict
check() {
    local name=$1 expect=$2
    shift 2
    echo "own_checks: $name"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    local verdict
    if [[ $expect == pass && $status -eq 0 ]] || [[ $expect == fail && $status -eq 1 ]]; then
        verdict=ok
    else
        verdict=FAILED
        failed+=("$name")
    fi
    tail -n 3 "$out/$name.log" | sed "s/^/  $name: /"
    summary+=("$(printf '%-22s expect %-4s exit %-3s %s' "$name" "$expect" "$status" "$verdict")")
}

# Check the inputs first
for file in "$odb" "$netlist" "$spef" "$vars"; do
    if [[ ! -s $file ]]; then
        echo "own_checks: $file is missing"
        exit 2
    fi
done

# Floorplan, keep-out, pins, scan structure and utilization
check floorplan pass "${openroad_python[@]}" flow/check_floorplan.py "$outline" "$odb" "$vars" "${same[@]}"
if [[ $revision == base ]]; then
    check floorplan_selftest pass python3 flow/tests/selftest.py "$odb" "$vars" "$out/floorplan_selftest"
fi

# Skew and insertion delay at each corner
for corner in slow fast; do
    check "clock_$corner" pass env HSU_DB="$odb" HSU_CORNER=$corner HSU_SDC=constraints/func.sdc \
        HSU_SPEF="$spef" HSU_SRAM_LIB_DIR="$sram_libs" HSU_REPORT="$out/clock_$corner.rpt" \
        PLATFORM_DIR="${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd" \
        openroad -no_init -no_splash -exit flow/clock_report.tcl
done
check clock_late pass env HSU_DB="$odb" HSU_SPEF="$spef" HSU_SRAM_LIB_DIR="$sram_libs" \
    HSU_OUT="$out/clock_late" PLATFORM_DIR="${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd" \
    flow/tests/clock_late.sh

# SRAM address and mask pin slew at the slow corner, and a limit below every pin
check sram_pins pass env HSU_DB="$odb" HSU_SDC=constraints/func.sdc HSU_SPEF="$spef" \
    HSU_SRAM_LIB_DIR="$sram_libs" openroad -no_init -no_splash -exit flow/sram_pins.tcl
check sram_pins_bad fail env HSU_DB="$odb" HSU_SDC=constraints/func.sdc HSU_SPEF="$spef" \
    HSU_SRAM_LIB_DIR="$sram_libs" HSU_LIMIT_NS=0.01 openroad -no_init -no_splash -exit flow/sram_pins.tcl

# Scan shift through every chain of the final netlist
check scan_sim pass tests/scan/run.sh "$netlist" "$out/scan_sim"
check scan_sim_bad pass tests/scan/run_bad.sh "$netlist" "$out/scan_sim_bad"
check scan_sim_spare pass tests/scan/run_bad.sh "$netlist" "$out/scan_sim_spare" 3 spare

# Four-state reset on the final netlist
check fourstate pass tests/fourstate/run.sh "$netlist" "$out/fourstate"
if [[ $revision == base ]]; then
    check fourstate_bad fail tests/fourstate/run.sh tests/cases/fourstate_bad.v "$out/fourstate_bad"
fi

# Report
echo
echo "own_checks: $revision summary"
printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
if (( ${#failed[@]} )); then
    echo "OWN CHECKS FAIL ($revision): ${failed[*]}"
    exit 1
fi
echo "OWN CHECKS PASS ($revision)"
