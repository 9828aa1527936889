#!/usr/bin/env python3
"""Run-time SRAM views"""
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros")
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
# The kit LEFs give the input pins no antenna gate area, so nets into the
# macros could break the antenna rule while check_antennas passes.
ANTENNA = "ANTENNAGATEAREA 0.06 ;"


def lef_copy(text):
    """Add the antenna gate area to each INPUT pin, right after its DIRECTION."""
    out, count = [], 0
    for line in text.splitlines():
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(indent + ANTENNA)
            count += 1
    return "\n".join(out) + "\n", count


# Raise the address and mask pins' 0.04 ns max_transition, which no cell
# meets. Repair stops on it at the slow corner (RSZ-0090), and a buffer
# beside the macro meets a few tenths of a nanosecond. The flow aims at
# 0.25 ns, 50 ps inside the specification's 0.30 ns: aimed at 0.30 ns,
# signoff 8's extraction read up to 0.298 ns on these pins.
PIN_SLEW_NS = 0.25


def lib_copy(text):
    """Raise the pin-level 0.04 ns max_transition; keep everything else."""
    out, count = [], 0
    for line in text.splitlines():
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            count += 1
            line = line.replace("0.04", f"{PIN_SLEW_NS:.2f}")
        out.append(line)
    return "\n".join(out) + "\n", count


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_views.py OUT_DIR")
    out = sys.argv[1]
    os.makedirs(os.path.join(out, "lef"), exist_ok=True)
    os.makedirs(os.path.join(out, "lib"), exist_ok=True)
    for macro in MACROS:
        with open(os.path.join(KIT, "lef", macro + ".lef")) as f:
            lef, pins = lef_copy(f.read())
        with open(os.path.join(out, "lef", macro + ".lef"), "w") as f:
            f.write(lef)
        with open(os.path.join(KIT, "lib", macro + "_TT_1p8V_25C.lib")) as f:
            lib, limits = lib_copy(f.read())
        # One copy per corner, each with its own library name: OpenSTA keeps
        # only the first of two libraries with one name (STA-1140).
        for corner in ("slow", "fast"):
            name = f"{macro}_TT_1p8V_25C_{corner}"
            with open(os.path.join(out, "lib", name + ".lib"), "w") as f:
                f.write(re.sub(r"^library\s*\(\s*\S+?\s*\)", f"library ({name}_lib)", lib, count=1))
        if pins == 0 or limits == 0:
            sys.exit(f"sram_views: {macro}: nothing changed (input pins {pins}, limits {limits})")
        print(f"sram_views: {macro}: antenna area on {pins} input pins, {limits} pin slew limits set to {PIN_SLEW_NS} ns")


if __name__ == "__main__":
    main()
