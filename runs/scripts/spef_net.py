#!/usr/bin/env python3
"""Capacitance by node of one net in a SPEF"""
import sys

spef_path, net_name = sys.argv[1], sys.argv[2]

# Map the net's and its instances' names to their indices
names = {}
index = None
with open(spef_path) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            break
    for line in spef:
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
        parts = line.split()
        if len(parts) == 2:
            plain = parts[1].replace("\\", "")
            names[parts[0]] = plain
            if plain == net_name:
                index = parts[0]
if index is None:
    sys.exit(f"spef_net: no net {net_name} in {spef_path}")
print(f"spef_net: {net_name} is {index}")


def readable(node):
    base, _, pin = node.partition(":")
    return f"{names.get(base, base)}:{pin}" if pin else names.get(base, base)


# Read the net's section
section = []
with open(spef_path) as spef:
    for line in spef:
        if line.startswith(f"*D_NET {index} "):
            section.append(line)
            break
    for line in spef:
        section.append(line)
        if line.startswith("*END"):
            break
if not section or not section[-1].startswith("*END"):
    sys.exit(f"spef_net: no complete *D_NET section for {index}")

# Sum ground and coupling capacitance on each node of the net
own = {}
pins = set()
part = None
for line in section[1:]:
    if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
        part = line.split()[0]
        continue
    parts = line.split()
    if part == "*CONN" and len(parts) >= 2:
        pins.add(parts[1])
    elif part == "*CAP" and len(parts) == 3:
        own[parts[1]] = own.get(parts[1], 0.0) + float(parts[2])
    elif part == "*CAP" and len(parts) == 4:
        node = parts[1] if parts[1] in pins or parts[1].startswith(index + ":") else parts[2]
        own[node] = own.get(node, 0.0) + float(parts[3])
    elif part == "*RES" and len(parts) == 4:
        print(f"res {readable(parts[1])} -> {readable(parts[2])} {float(parts[3]):.1f} ohm")

total = sum(own.values())
for node, cap in sorted(own.items(), key=lambda item: -item[1]):
    print(f"cap {readable(node)} {1000 * cap:.2f} fF")
print(f"spef_net: total {1000 * total:.2f} fF (the section's header gives {1000 * float(section[0].split()[2]):.2f} fF)")
