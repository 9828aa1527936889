#!/usr/bin/env python3
"""The floorplan check must fail on bad inputs (run in CI).

usage: selftest.py GOOD.odb GOOD_VARS.tcl SCRATCH_DIR

Cases, each run against check_floorplan.py:
  good           the placed base database and its settings: must pass
  bad_layer      tests/cases/floorplan_bad_layer.vars.tcl (MAX_ROUTING_LAYER met5): must fail
  turned_macro   the good database with one macro turned R90 (made here by
                 turn_macro.py, too large to keep): must fail
  unreadable     a database that does not exist: must fail (exit 2)
"""
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "check_floorplan.py")
BAD_LAYER = os.path.join(HERE, "..", "..", "tests", "cases", "floorplan_bad_layer.vars.tcl")
OPENROAD = ["openroad", "-python", "-no_init", "-no_splash", "-exit"]


def run(script, *args):
    result = subprocess.run(OPENROAD + [script, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    good_odb, good_vars, scratch = sys.argv[1:]
    os.makedirs(scratch, exist_ok=True)
    turned = os.path.join(scratch, "turned_macro.odb")
    code, out = run(os.path.join(HERE, "turn_macro.py"), good_odb, turned)
    if code != 0 or not os.path.exists(turned):
        print(out)
        sys.exit("selftest: could not make the turned-macro database")

    cases = [
        ("good", [good_odb, good_vars], 0, "all passed"),
        ("bad_layer", [good_odb, BAD_LAYER], 1, "FAIL  routing layers (settings)"),
        ("turned_macro", [turned, good_vars], 1, "FAIL  macro orientation"),
        ("unreadable", [os.path.join(scratch, "missing.odb"), good_vars], 2, "FAIL  can't read"),
    ]
    passed = failed = 0
    for name, args, want_code, want_text in cases:
        code, out = run(CHECK, "base", *args)
        ok = code == want_code and want_text in out
        print(f"selftest: {name}: exit {code} (want {want_code}), "
              f"{'found' if want_text in out else 'missing'} '{want_text}': {'ok' if ok else 'WRONG'}")
        if not ok:
            print(out)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
