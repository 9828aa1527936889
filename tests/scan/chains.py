#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 8

# Spare cells are placed after the stitch and kept free for metal-only
# changes, so they are left out of the count of flops off the chains.
SPARE_PREFIX = "spare_"

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | \(\*.*?\*\)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"[^"]*")
  | (?P<other>.)
""", re.S | re.X)

BUFFER = re.compile(r"(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|lpflow_clkbufkapwr|probec?_p)_\d+$")
INVERTER = re.compile(r"(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
CLOCK_GATE = re.compile(r"s?dlclkp_\d+$")


class NetlistError(Exception):
    pass


def opens(item):
    return item[0] == "other" and item[1] in "([{"


def closes(item):
    return item[0] == "other" and item[1] in ")]}"


def default_models():
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    return [cells] + sorted((ROOT / "tb/models").glob("*.v"))


def load_models(paths):
    """Pin directions of every cell and macro model, as {cell: (inputs, outputs)}."""
    module = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
    port = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", re.M)
    models = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in module.finditer(text):
            inputs, outputs = models.setdefault(match.group(1), (set(), set()))
            for direction, name in port.findall(match.group(2)):
                (outputs if direction == "output" else inputs).add(name)
    return models


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, match.start(), match.end()


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.spans = {}

    def bits(self, name, select=None):
        if select is None:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]
        if len(select) == 1:
            return [f"{name}[{select[0]}]"]
        msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(value):
    size, _, digits = value.partition("'")
    if not digits:
        width = 32
        bits = format(int(value), "b").zfill(width)
    else:
        base = digits.lstrip("sS")[0].lower()
        digits = digits.lstrip("sS")[1:].replace("_", "").lower()
        width = int(size) if size else 32
        per = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
        if base == "d":
            bits = format(int(digits), "b") if digits.isdigit() else "x" * width
        else:
            bits = "".join(c * per if c in "xz?" else format(int(c, 16), "b").zfill(per) for c in digits)
        bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return ["1'b" + b.replace("?", "z") for b in bits]


def expression(netlist, items):
    """Bits of a connection or assignment expression, MSB first."""
    if not items:
        return []
    kind, value = items[0][:2]
    if value == "{":
        inner = items[1:-1]
        if len(inner) > 1 and inner[0][0] == "number" and inner[1][1] == "{":
            return int(inner[0][1]) * expression(netlist, inner[1:])
        parts, depth, start = [], 0, 0
        for index, item in enumerate(inner):
            if opens(item):
                depth += 1
            elif closes(item):
                depth -= 1
            elif item[1] == "," and depth == 0:
                parts.append(inner[start:index])
                start = index + 1
        parts.append(inner[start:])
        return [bit for part in parts for bit in expression(netlist, part)]
    if kind == "number":
        return constant_bits(value)
    if kind == "name":
        if len(items) == 1:
            return netlist.bits(value)
        if items[1][1] == "[" and items[-1][1] == "]":
            select = [int(item[1]) for item in items[2:-1] if item[0] == "number"]
            return netlist.bits(value, select)
    raise NetlistError(f"unsupported expression {' '.join(item[1] for item in items)}")


def parse(path, top="garrya_hsu"):
    text = Path(path).read_text(errors="replace")
    stream = tokens(text)
    netlist = Netlist()

    # find the top module
    for kind, value, _, _ in stream:
        if value == "module":
            if next(stream)[1] == top:
                break
    else:
        raise NetlistError(f"no module {top} in {path}")
    for kind, value, _, _ in stream:
        if value == ";":
            break

    # read one statement at a time
    statement = []
    depth = 0
    for item in stream:
        if item[1] == "endmodule" and depth == 0 and not statement:
            return netlist
        statement.append(item)
        if opens(item):
            depth += 1
        elif closes(item):
            depth -= 1
        elif item[1] == ";" and depth == 0:
            declare(netlist, statement[:-1])
            statement = []
    raise NetlistError(f"module {top} has no endmodule")


def declare(netlist, items):
    head = items[0][1]
    if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
        rest = items[1:]
        if rest and rest[0][1] in ("wire", "reg", "signed"):
            rest = rest[1:]
        span = None
        if rest and rest[0][1] == "[":
            close = next(i for i, item in enumerate(rest) if item[1] == "]")
            numbers = [int(item[1]) for item in rest[1:close] if item[0] == "number"]
            span = (numbers[0], numbers[1])
            rest = rest[close + 1:]
        for item in rest:
            if item[0] != "name":
                continue
            if span:
                netlist.ranges[item[1]] = span
            if head in ("input", "output", "inout"):
                netlist.ports[item[1]] = head
        return
    if head == "assign":
        body = items[1:]
        start = 0
        depth = 0
        for index, item in enumerate(body + [("other", ",", 0, 0)]):
            if opens(item):
                depth += 1
            elif closes(item):
                depth -= 1
            elif item[1] == "," and depth == 0:
                part = body[start:index]
                equal = next(i for i, piece in enumerate(part) if piece[1] == "=")
                left = expression(netlist, part[:equal])
                right = expression(netlist, part[equal + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths near {part[0][1]}")
                netlist.assigns.extend(zip(left, right))
                start = index + 1
        return
    if head in ("parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision"):
        return

    # read a cell instance and its connections
    cell = head
    rest = items[1:]
    if rest and rest[0][1] == "#":
        depth = 0
        for index, item in enumerate(rest[1:], 1):
            if item[1] == "(":
                depth += 1
            elif item[1] == ")":
                depth -= 1
                if depth == 0:
                    rest = rest[index + 1:]
                    break
    name = rest[0][1]
    body = rest[2:-1]
    connections = {}
    index = 0
    while index < len(body):
        if body[index][1] == ",":
            index += 1
            continue
        if body[index][1] != ".":
            raise NetlistError(f"instance {name} has connections by position")
        pin = body[index + 1][1]
        depth = 0
        for close in range(index + 2, len(body)):
            if opens(body[close]):
                depth += 1
            elif closes(body[close]):
                depth -= 1
                if depth == 0:
                    break
        inner = body[index + 3:close]
        connections[pin] = expression(netlist, inner)
        if pin == "SCD":
            netlist.spans[name] = (body[index + 2][3], body[close][2])
        index = close + 1
    netlist.instances[name] = (cell, connections)


class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.unknown = set()
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.drivers.setdefault(bit, []).append(("port", port))
        for left, right in netlist.assigns:
            self.drivers.setdefault(left, []).append(("assign", right))
        for name, (cell, connections) in netlist.instances.items():
            if cell not in models:
                if connections:
                    self.unknown.add(cell)
                continue
            outputs = models[cell][1]
            for pin, bits in connections.items():
                if pin in outputs:
                    for bit in bits:
                        self.drivers.setdefault(bit, []).append((name, pin))

    def is_scan_flop(self, cell):
        inputs, outputs = self.models.get(cell, (set(), set()))
        return {"SCD", "SCE"} <= inputs and bool({"Q", "Q_N"} & outputs)

    def is_flop(self, cell):
        inputs, outputs = self.models.get(cell, (set(), set()))
        return bool({"CLK", "CLK_N"} & inputs) and bool({"Q", "Q_N"} & outputs)

    def source(self, net):
        """The single driver of a net, or a reason why there is none."""
        if net.startswith("1'b"):
            return None, f"tied to {net}"
        drivers = self.drivers.get(net, [])
        if not drivers:
            return None, f"{net} has no driver"
        if len(drivers) > 1:
            return None, f"{net} has {len(drivers)} drivers"
        return drivers[0], None

    def pin(self, instance, name):
        bits = self.netlist.instances[instance][1].get(name, [])
        if len(bits) != 1:
            return None
        return bits[0]

    def clock(self, instance):
        """Clock port and edge of a flop, through buffers, inverters and clock gates."""
        cell, connections = self.netlist.instances[instance]
        pin = "CLK_N" if "CLK_N" in connections else "CLK"
        inverted = pin == "CLK_N"
        net = self.pin(instance, pin)
        for _ in range(256):
            if net is None:
                return None, None
            driver, _ = self.source(net)
            if driver is None:
                return None, None
            if driver[0] == "port":
                return driver[1], "falling" if inverted else "rising"
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = self.netlist.instances[driver[0]][0]
            if INVERTER.search(cell):
                inverted = not inverted
                net = self.pin(driver[0], "A")
            elif BUFFER.search(cell):
                net = self.pin(driver[0], "A")
            elif CLOCK_GATE.search(cell):
                net = self.pin(driver[0], "CLK")
            else:
                return None, None
        return None, None

    def chain(self, index):
        """Flops from scan_in to scan_out, and the reason if the chain is broken."""
        flops = []
        inverted = False
        seen = set()
        net = f"scan_out[{index}]"
        while True:
            if net in seen:
                return flops[::-1], inverted, f"loops back to {net}"
            seen.add(net)
            driver, reason = self.source(net)
            if driver is None:
                where = f"{flops[-1]}.SCD " if flops else ""
                return flops[::-1], inverted, where + reason
            if driver[0] == "port":
                if net == f"scan_in[{index}]":
                    return flops[::-1], inverted, None
                return flops[::-1], inverted, f"starts at port {net}"
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            cell = self.netlist.instances[instance][0]
            if self.is_scan_flop(cell) and pin in ("Q", "Q_N"):
                flops.append(instance)
                inverted ^= pin == "Q_N"
                net = self.pin(instance, "SCD")
                if net is None:
                    return flops[::-1], inverted, f"{instance}.SCD is open"
            elif BUFFER.search(cell) or INVERTER.search(cell):
                inverted ^= bool(INVERTER.search(cell))
                net = self.pin(instance, "A")
                if net is None:
                    return flops[::-1], inverted, f"{instance}.A is open"
            else:
                return flops[::-1], inverted, f"{net} is driven by {cell} {instance}"


def trace(path, models=None, top="garrya_hsu"):
    netlist = parse(path, top)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in netlist.ports:
            raise NetlistError(f"{top} has no port {port}")
    tracer = Tracer(netlist, load_models(models or default_models()))
    if tracer.unknown:
        raise NetlistError(f"no model for {', '.join(sorted(tracer.unknown))}")
    results = []
    for index in range(CHAINS):
        flops, inverted, reason = tracer.chain(index)
        clocks = [tracer.clock(flop) for flop in flops]
        results.append({"index": index, "flops": flops, "inverted": inverted,
                        "reason": reason, "clocks": clocks})
    return netlist, tracer, results


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--models", nargs="+")
    parser.add_argument("--top", default="garrya_hsu")
    args = parser.parse_args()

    try:
        netlist, tracer, results = trace(args.netlist, args.models, args.top)
    except (NetlistError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"scan: cannot trace {args.netlist}: {error}")
        return 2

    # judge each chain by its structure
    plusargs = []
    order = []
    counts = {}
    for result in results:
        index, flops, clocks = result["index"], result["flops"], result["clocks"]
        reason = result["reason"]
        ports = sorted({str(port) for port, _ in clocks})
        clock = ports[0] if len(ports) == 1 and ports[0] != "None" else "none"
        edges = [edge for _, edge in clocks]
        if reason is None and len(ports) != 1:
            reason = "flops on " + " and ".join(port.replace("None", "no clock port") for port in ports)
        elif reason is None and clock == "none":
            reason = f"{flops[0]} traces to no clock port"

        # A falling flop may lead a rising one but not follow it, or both
        # would take the same bit on one clock pulse.
        rising = [i for i, edge in enumerate(edges) if edge == "rising"]
        late = [i for i, edge in enumerate(edges) if edge == "falling" and rising and i > rising[0]]
        if reason is None and late:
            reason = f"falling flop {flops[late[0]]} follows a rising one"
        if reason is None and result["inverted"]:
            reason = "inverts the data"
        edges = sorted(set(edges))
        if reason is None:
            print(f"scan: trace chain {index}: {len(flops)} flops on {clock} ({' and '.join(edges)} edge)")
            plusargs.append(f"+length{index}={len(flops)}")
        else:
            print(f"scan: trace chain {index}: broken, {reason}, {len(flops)} flops back from scan_out[{index}]")
            plusargs.append(f"+length{index}=0")
        plusargs.append(f"+clock{index}={clock}")
        order.append(f"chain {index} {clock} {len(flops)} {'ok' if reason is None else 'broken'}")
        order.extend(f"  {flop}" for flop in flops)
        for flop in flops:
            counts[flop] = counts.get(flop, 0) + 1

    # leave the spare cells out by name
    spares = [name for name in netlist.instances if name.startswith(SPARE_PREFIX)]
    spare_flops = [name for name in spares if tracer.is_flop(netlist.instances[name][0])]
    print(f"scan: trace: {len(spares)} spare cells ({SPARE_PREFIX}*) left out, {len(spare_flops)} of them flops"
          + (f", e.g. {spare_flops[0]}" if spare_flops else ""))

    # count the scan flops off the chains
    scan_flops = [name for name, (cell, _) in netlist.instances.items()
                  if tracer.is_scan_flop(cell) and not name.startswith(SPARE_PREFIX)]
    off = [name for name in scan_flops if counts.get(name, 0) != 1]
    print(f"scan: trace: {len(scan_flops)} scan flops, {len(scan_flops) - len(off)} on exactly one chain")
    if off:
        print(f"scan: trace: {len(off)} scan flops on no chain or on two, e.g. {off[0]}")
    plusargs.append(f"+offchain={len(off)}")

    # write the chain order and the testbench arguments
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.txt").write_text("\n".join(order) + "\n")
    (out / "chains.args").write_text("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
