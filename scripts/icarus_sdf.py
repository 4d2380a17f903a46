#!/usr/bin/env python3
import re
import sys

from plain_names import SDF_ESCAPED, plain


# inputs sharing a net
def shared_pins(netlist):
    with open(netlist) as handle:
        text = handle.read()
    shared = set()
    for match in re.finditer(r"^\s*\w+\s+(\w+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);", text, re.M):
        nets = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)):
            net = net.strip()
            if net in nets:
                shared.add((match.group(1), pin))
            nets[net] = pin
    return shared


# Only the IOPATH delays of standard cells and pads are kept, because Icarus cannot parse the
# macros' bus-bit ports or the COND expressions, the wire delays slow it greatly and it checks no
# timing. Pad enable paths and paths from an input that shares its net with another input of the
# cell go too, since Icarus finds no such path in the models.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: icarus_sdf.py INPUT NETLIST OUTPUT")
    source, netlist, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")
    shared = shared_pins(netlist)

    # cell blocks of the SDF
    starts = [index for index, line in enumerate(lines) if line == " (CELL"]
    if not starts:
        sys.exit(f"icarus_sdf: no CELL in {source}")
    header = [line for line in lines[: starts[0]] if not re.match(r"\s*\((VOLTAGE|TEMPERATURE)\b", line)]
    ends = starts[1:] + [max(index for index, line in enumerate(lines) if line == ")")]

    kept = []
    counts = {"cells": 0, "macros": 0, "interconnects": 0, "conditions": 0, "enables": 0, "shared": 0}
    for start, end in zip(starts, ends):
        block = lines[start:end]
        cell_type = re.search(r'CELLTYPE "([^"]*)"', block[1]).group(1)
        if not block[2].strip().startswith("(INSTANCE") or block[2].strip() == "(INSTANCE)":
            counts["interconnects"] += sum("(INTERCONNECT" in line for line in block)
            continue
        if cell_type.startswith("RM_IHPSG13"):
            counts["macros"] += 1
            continue
        instance = plain(re.sub(r"\\(.)", r"\1", block[2].strip()[len("(INSTANCE "):-1]))
        skip = False
        index = 0
        while index < len(block):
            line = block[index]
            if line.strip() == "(TIMINGCHECK":
                skip = True
            elif skip and line == "  )":
                skip = False
            elif not skip and line.strip().startswith("(COND "):
                counts["conditions"] += 1
                index += 1
            elif not skip and cell_type.startswith("sg13g2_IOPadTriOut") and line.strip().startswith("(IOPATH c2p_en "):
                counts["enables"] += 1
            elif not skip and line.strip().startswith("(IOPATH ") and (instance, line.split()[1]) in shared:
                counts["shared"] += 1
            elif not skip:
                kept.append(SDF_ESCAPED.sub(lambda match: plain(re.sub(r"\\(.)", r"\1", match.group(0))), line))
            index += 1
        counts["cells"] += 1

    # trimmed SDF out
    with open(target, "w") as handle:
        handle.write("\n".join(header + kept + [")"]) + "\n")
    print(f"icarus_sdf: {counts['cells']} cells kept; left out {counts['macros']} macros, "
          f"{counts['interconnects']} interconnects, {counts['conditions']} conditional paths, "
          f"{counts['enables']} pad enable paths and {counts['shared']} paths from inputs on a shared net")


if __name__ == "__main__":
    main()
