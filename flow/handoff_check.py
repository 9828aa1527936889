#!/usr/bin/env python3
# Timing models against flat timing

import argparse
import re
import sys

# Largest difference, model less flat, in ns
TOLERANCE = {
    "setup": (-0.005, 0.005),
    "hold": (-0.005, 0.005),
    "insertion_min": (-0.005, 0.005),
    "insertion_max": (-0.005, 0.005),
    # The model loads its output driver with the whole net as one lumped
    # capacitance, where flat timing sees the net's resistance shield part
    # of it, so the model may only come out later.
    "clock_to_output": (-0.005, 0.100),
}


def read_text(path):
    try:
        with open(path) as f:
            return f.read()
    except OSError as error:
        sys.exit(f"handoff_check: {error}")


def group(text, header):
    """The body of the Liberty group that starts with header"""
    start = text.find(header)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    return None


def model_ports(text):
    types = {m.group(1): (int(m.group(2)), int(m.group(3))) for m in re.finditer(
        r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    for m in re.finditer(r'^\s*(bus|pin)\("([^"\[]+)"\) \{\s*(?:bus_type : (\w+);\s*)?direction : (\w+);',
                         text, re.M):
        kind, name, bus_type, direction = m.groups()
        ports.append((name, direction, types.get(bus_type) if kind == "bus" else None))
    return ports


def wrapper(arguments):
    text = read_text(arguments.model)
    cell = re.search(r'cell \("?(\w+)"?\)', text).group(1)
    ports = model_ports(text)
    if not ports:
        sys.exit(f"handoff_check: no ports in {arguments.model}")
    lines = [f"module {cell}_top ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        lines.append(f"  {direction} {'[%d:%d] ' % bits if bits else ''}{name};")
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(arguments.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"handoff_check: {arguments.out}, {len(ports)} ports of {cell}")
    return 0


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if len(fields) >= 3:
            name, variant, value = fields[:3]
            macro = fields[4] if len(fields) > 4 else ""
            figures[(name, variant)] = (float(value), macro)
    if not figures:
        sys.exit(f"handoff_check: no figures in {path}")
    return figures


def insertion(text, clock, kind):
    pin = group(text, f'pin("{clock}")')
    if pin is None:
        return None
    for timing in pin.split("timing()")[1:]:
        if f"timing_type : {kind}_clock_tree_path;" in timing:
            rise = re.search(r'cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)', timing)
            return float(rise.group(1)) if rise else None
    return None


def compare(arguments):
    rows = []
    failures = 0
    for corner, flat_path, wrapped_path, model_path in arguments.corner:
        flat = read_figures(flat_path)
        wrapped = read_figures(wrapped_path)
        model_text = read_text(model_path)
        names = sorted({name for name, variant in list(flat) + list(wrapped) if variant == "plain"})
        for name in names:
            kind, subject = name.split(" ", 1)
            plain, macro = flat.get((name, "plain"), (None, ""))
            derated, derated_macro = flat.get((name, "derated"), (None, ""))
            if kind.startswith("insertion"):
                model = insertion(model_text, subject, kind.split("_")[1])
            else:
                model = wrapped.get((name, "plain"), (None, ""))[0]
            low, high = TOLERANCE[kind]
            if model is None or plain is None:
                verdict = "missing"
            elif low <= model - plain <= high:
                verdict = "ok"
            else:
                verdict = "FAIL"
            failures += verdict != "ok"
            rows.append((corner, name, model, plain, derated, verdict, macro or derated_macro))

    # Report as a table
    def ns(value):
        return "-" if value is None else f"{value:.3f}"

    header = ("Corner", "Figure", "Model", "Flat", "Flat, derated", "Model - flat", "Check", "Note")
    table = [header] + [
        (corner, name, ns(model), ns(plain), ns(derated),
         "-" if None in (model, plain) else f"{1000 * (model - plain):+.1f} ps", verdict,
         f"estimate, through {macro}" if macro else "-")
        for corner, name, model, plain, derated, verdict, macro in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    lines.append(rule)
    verdict = (f"handoff_check: FAIL, {failures} of {len(rows)} figures outside their tolerance"
               if failures else f"handoff_check: PASS, {len(rows)} figures within their tolerance")
    with open(arguments.out, "w") as f:
        f.write("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines))
    print(verdict)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off timing models against flat timing.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrap = commands.add_parser("wrapper", help="write a top netlist that holds one instance of the model")
    wrap.add_argument("model")
    wrap.add_argument("out")
    check = commands.add_parser("compare", help="compare each corner's model figures with flat ones")
    check.add_argument("out")
    check.add_argument("--corner", nargs=4, action="append", required=True,
                       metavar=("NAME", "FLAT_TSV", "MODEL_TSV", "MODEL_LIB"))
    arguments = parser.parse_args()
    return wrapper(arguments) if arguments.command == "wrapper" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
