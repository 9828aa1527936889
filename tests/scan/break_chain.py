#!/usr/bin/env python3
# Broken scan chain

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chains  # noqa: E402

# one spare group, tied low, outputs open
SPARE_GROUP = """\
  wire {prefix}_lo;
  sky130_fd_sc_hd__conb_1 {prefix}_conb_0 (.HI(), .LO({prefix}_lo));
  sky130_fd_sc_hd__dfxtp_2 {prefix}_dfxtp_0 (.CLK({prefix}_lo), .D({prefix}_lo), .Q());
  sky130_fd_sc_hd__dfrtp_2 {prefix}_dfrtp_0 (.CLK({prefix}_lo), .D({prefix}_lo), .RESET_B({prefix}_lo), .Q());
  sky130_fd_sc_hd__nand2_2 {prefix}_nand2_0 (.A({prefix}_lo), .B({prefix}_lo), .Y());
  sky130_fd_sc_hd__sdfxtp_1 {prefix}_sdfxtp_0 (.CLK({prefix}_lo), .D({prefix}_lo), .SCD({prefix}_lo), .SCE({prefix}_lo), .Q());
"""


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan chain broken or spare cells added.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("tie", "open", "off", "keep"), default="tie",
                        help="tie the middle flop's SCD to 1'b0, leave it open, take the flop off "
                             "the chain, or keep the chain whole")
    parser.add_argument("--spares", type=int, default=0,
                        help="add this many spare groups (cells named spare_*)")
    args = parser.parse_args()

    # find the middle flop of the chain
    try:
        netlist, _, results = chains.trace(args.netlist)
    except (chains.NetlistError, OSError) as error:
        print(f"break: cannot trace {args.netlist}: {error}")
        return 2
    result = results[args.chain]
    if result["reason"] is not None:
        print(f"break: chain {args.chain} is already broken: {result['reason']}")
        return 2
    flops = result["flops"]
    position = len(flops) // 2
    flop = flops[position]
    text = Path(args.netlist).read_text(errors="replace")
    start, end = netlist.spans[flop]
    edits = []

    # rewrite its scan data connection
    if args.mode in ("tie", "open"):
        edits.append((start, end, "1'b0" if args.mode == "tie" else ""))
        action = "tied to 1'b0" if args.mode == "tie" else "left open"
        print(f"break: chain {args.chain}, flop {position + 1} of {len(flops)} ({flop}), "
              f"SCD {text[start:end].strip()} {action}")

    # The chain stays whole and one flop shorter, so only the count of flops
    # off the chains can catch this.
    if args.mode == "off":
        successor = flops[position + 1]
        next_start, next_end = netlist.spans[successor]
        edits.append((start, end, "1'b0"))
        edits.append((next_start, next_end, text[start:end]))
        print(f"break: chain {args.chain}, flop {position + 1} of {len(flops)} ({flop}) taken off the chain, "
              f"its SCD tied to 1'b0 and {successor}.SCD moved to {text[start:end].strip()}")

    # add the spare groups at the end of the top module
    if args.spares:
        top = re.search(r"^\s*module\s+garrya_hsu\b", text, re.M)
        close = re.search(r"^\s*endmodule\b", text[top.end():], re.M) if top else None
        if close is None:
            print(f"break: no module garrya_hsu with an endmodule in {args.netlist}")
            return 2
        at = top.end() + close.start()
        groups = "".join(SPARE_GROUP.format(prefix=f"spare_scan_{k}") for k in range(args.spares))
        edits.append((at, at, groups))
        print(f"break: {args.spares} spare groups added (conb_1, dfxtp_2, dfrtp_2, nand2_2, sdfxtp_1, "
              f"all inputs tied low)")

    # write the copy
    for edit_start, edit_end, replacement in sorted(edits, reverse=True):
        text = text[:edit_start] + replacement + text[edit_end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
