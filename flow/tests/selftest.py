#!/usr/bin/env python3
"""Floorplan check selftest"""
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "check_floorplan.py")
BREAK = os.path.join(HERE, "break_floorplan.py")
TURN = os.path.join(HERE, "turn_macro.py")
ROUTE_LIKE = os.path.join(HERE, "route_like.py")
SPARES = os.path.join(HERE, "spare_cells.py")
BAD_LAYER = os.path.join(HERE, "..", "..", "tests", "cases", "floorplan_bad_layer.vars.tcl")
OPENROAD = ["openroad", "-python", "-no_init", "-no_splash", "-exit"]
JOBS = 2

if len(sys.argv) != 4:
    sys.exit("usage: selftest.py GOOD.odb GOOD_VARS.tcl SCRATCH_DIR")
good, good_vars, scratch = sys.argv[1:]
for path in (good, good_vars):
    if not os.path.isfile(path):
        sys.exit(f"selftest: {path} is missing")
os.makedirs(scratch, exist_ok=True)
missing = os.path.join(scratch, "missing.odb")
if os.path.exists(missing):
    os.remove(missing)


def scratch_odb(name):
    return os.path.join(scratch, f"{name}.odb")


def broken(case):
    return [BREAK, case, good, scratch_odb(case)]


def spared(case):
    return [SPARES, case, good, scratch_odb(case)]


# Each case is the command that makes its database (or None), the check's
# arguments after the revision, its exit code and the checks that must fail.
# A case passes only if exactly those checks fail.
CASES = [
    ("good", None, [good, good_vars, "--same-as", good], 0, []),
    ("route_like", [ROUTE_LIKE, good, scratch_odb("route_like")],
     [scratch_odb("route_like"), good_vars], 0, []),
    ("bad_layer", None, [good, BAD_LAYER], 1, ["routing layers (settings)"]),
    ("met5_wire", broken("met5_wire"), [scratch_odb("met5_wire"), good_vars], 1,
     ["no signal wire above met4"]),
    ("cell_area", broken("cell_area"), [scratch_odb("cell_area"), good_vars], 1,
     ["utilization base"]),
    ("netlist_grown", broken("netlist_grown"), [scratch_odb("netlist_grown"), good_vars], 0, []),
    ("outline_wide", broken("outline_wide"), [scratch_odb("outline_wide"), good_vars], 1,
     ["outline base", "pins on their edges"]),
    ("keepout_cell", broken("keepout_cell"), [scratch_odb("keepout_cell"), good_vars], 1,
     ["keep-out holds no cell or macro"]),
    ("keepout_wire", broken("keepout_wire"), [scratch_odb("keepout_wire"), good_vars], 1,
     ["keep-out holds no signal wire"]),
    ("keepout_strap", broken("keepout_strap"), [scratch_odb("keepout_strap"), good_vars], 1,
     ["keep-out holds no power strap or rail"]),
    ("turned_macro", [TURN, good, scratch_odb("turned_macro")],
     [scratch_odb("turned_macro"), good_vars], 1,
     ["macro orientation", "capture flops within"]),
    ("capture_far", broken("capture_far"), [scratch_odb("capture_far"), good_vars], 1,
     ["capture flops within"]),
    ("west_pin_north", broken("west_pin_north"), [scratch_odb("west_pin_north"), good_vars], 1,
     ["pins on their edges", "west pins in order northwards", "east pins at their inputs' spacing"]),
    ("east_pins_swapped", broken("east_pins_swapped"),
     [scratch_odb("east_pins_swapped"), good_vars], 1,
     ["east pins in the west inputs' order", "east pins at their inputs' spacing"]),
    ("scan_broken", broken("scan_broken"), [scratch_odb("scan_broken"), good_vars], 1,
     ["chain ", "eight chains", "every scan flop on a chain"]),
    ("spares", spared("spares"), [scratch_odb("spares"), good_vars], 0, []),
    ("spare_area", spared("spare_area"), [scratch_odb("spare_area"), good_vars], 1,
     ["utilization base with spares"]),
    ("plain_flop", spared("plain_flop"), [scratch_odb("plain_flop"), good_vars], 1,
     ["no flop without scan"]),
    ("off_chain", spared("off_chain"), [scratch_odb("off_chain"), good_vars], 1,
     ["every scan flop on a chain"]),
    ("other_revision", [TURN, good, scratch_odb("other_revision")],
     [good, good_vars, "--same-as", scratch_odb("other_revision")], 1,
     ["macro placement shared with the other revision"]),
    ("unreadable", None, [missing, good_vars], 2, ["can't read"]),
]


def openroad(script, *args):
    result = subprocess.run(OPENROAD + [script, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def failed_checks(out):
    return [line[6:].split(": ")[0] for line in out.splitlines() if line.startswith("FAIL  ")]


def run_case(case):
    name, make, args, want_code, want_fail = case
    if make is not None:
        if os.path.exists(make[-1]):
            os.remove(make[-1])
        code, out = openroad(*make)
        if code != 0 or not os.path.isfile(make[-1]):
            return False, f"selftest: {name}: could not make {make[-1]} (exit {code}): WRONG", out

    # Run the check and compare its failures with the expected ones
    code, out = openroad(CHECK, "base", *args)
    failed = failed_checks(out)
    missing = [w for w in want_fail if not any(f.startswith(w) for f in failed)]
    extra = [f for f in failed if not any(f.startswith(w) for w in want_fail)]
    ok = code == want_code and not missing and not extra
    if want_code == 0:
        ok = ok and "all passed" in out
    verdict = (f"selftest: {name}: exit {code} (want {want_code}), "
               f"failed: {'; '.join(failed) if failed else 'none'}")
    if missing:
        verdict += f", missing: {'; '.join(missing)}"
    if extra:
        verdict += f", unexpected: {'; '.join(extra)}"
    return ok, f"{verdict}: {'ok' if ok else 'WRONG'}", out


start = time.time()
print(f"selftest: {len(CASES)} cases on {good}, {JOBS} at a time", flush=True)
passed = failed = 0
with ThreadPoolExecutor(max_workers=JOBS) as pool:
    for ok, verdict, out in pool.map(run_case, CASES):
        print(verdict, flush=True)
        if not ok:
            print(out, flush=True)
        passed += ok
        failed += not ok
print(f"selftest: {passed} passed, {failed} failed in {time.time() - start:.0f} s")
sys.exit(1 if failed else 0)
