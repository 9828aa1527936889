"""Port figure tables of the integration notes from make handoff's check

Reads build/handoff/work/REVISION/timing_check.txt of a build and prints the
table of one revision in the layout of doc/integration.rst ("Model check").
Usage: python3 integration_tables.py TIMING_CHECK_TXT
"""

import sys

ROWS = [
    ("``pix_in_data[0]`` setup, ``clk_pix``", "setup pix_in_data[0] clk_pix"),
    ("``pix_in_data[0]`` hold, ``clk_pix``", "hold pix_in_data[0] clk_pix"),
    ("``cap_ready`` setup, ``clk_pix``", "setup cap_ready clk_pix"),
    ("``cap_ready`` hold, ``clk_pix``", "hold cap_ready clk_pix"),
    ("``apb_pwdata[0]`` setup, ``clk_apb``", "setup apb_pwdata[0] clk_apb"),
    ("``apb_pwdata[0]`` hold, ``clk_apb``", "hold apb_pwdata[0] clk_apb"),
    ("``clk_pix`` to ``pix_out_data[0]``", "clock_to_output pix_out_data[0] clk_pix"),
    ("``clk_pix`` to ``cap_valid``", "clock_to_output cap_valid clk_pix"),
    ("``clk_apb`` to ``apb_prdata[0]``", "clock_to_output apb_prdata[0] clk_apb"),
    ("``clk_pix`` arrival, earliest", "insertion_min clk_pix"),
    ("``clk_pix`` arrival, latest (estimate)", "insertion_max clk_pix"),
    ("``clk_apb`` arrival, earliest", "insertion_min clk_apb"),
    ("``clk_apb`` arrival, latest", "insertion_max clk_apb"),
]
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")


def main(path):
    figures = {}
    for line in open(path):
        if not line.startswith(CORNERS):
            continue
        words = line.split()
        corner, name = words[0], " ".join(words[1:4]) if words[1] != "insertion_min" \
            and words[1] != "insertion_max" else " ".join(words[1:3])
        rest = line.split(name, 1)[1].split()
        if len(rest) < 3:
            sys.exit("integration_tables: unparsed line in %s: %s" % (path, line.rstrip()))
        figures[(corner, name)] = rest[:3]
    lines = []
    rule = "=" * 38 + "  " + "  ".join(["======", "======", "======="] * 2)
    lines.append(rule)
    lines.append("%-38s  %-6s  %-6s  %-7s  %-6s  %-6s  %-7s" % ("Figure (ns)", "ss", "ss", "ss", "ff", "ff", "ff"))
    lines.append("%-38s  %-6s  %-6s  %-7s  %-6s  %-6s  %-7s" % ("", "model", "flat", "derated", "model", "flat", "derated"))
    lines.append(rule)
    for label, name in ROWS:
        cells = []
        for corner in CORNERS:
            if (corner, name) not in figures:
                sys.exit("integration_tables: %s at %s is missing from %s" % (name, corner, path))
            model, flat, derated = figures[(corner, name)]
            cells += ["%6s" % model, "%6s" % flat, "%7s" % derated]
        lines.append("%-38s  %s" % (label, "  ".join(cells)))
    lines.append(rule)
    print("\n".join(line.rstrip() for line in lines))


if __name__ == "__main__":
    main(sys.argv[1])
