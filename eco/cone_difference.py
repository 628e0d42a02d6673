#!/usr/bin/env python3
# =============================================================================
# cone_difference.py         Fan-in cones of registers in two netlists
# =============================================================================
"""Counts the cells in the fan-in cones of the named registers' D pins in two
flat netlists written by Yosys, and the cells by kind in each.

    cone_difference.py OLD.v NEW.v PATTERN [PATTERN ...]

A cone stops at a register, a macro, a port or a tie cell.
"""

import collections
import fnmatch
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = dict(PIN.findall(pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or master.startswith("RM_IHPSG13"):
                driver[net] = name
    if not cells:
        sys.exit(f"no cell read from {path}")
    return cells, driver


def is_boundary(master):
    return ("df" in master or master.startswith("RM_IHPSG13") or master.startswith("sg13g2_tie")
            or master.startswith("sg13g2_dl"))


def cone(cells, driver, patterns):
    registers = [name for name, (master, _) in cells.items()
                 if is_boundary(master) and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if not registers:
        sys.exit(f"no register matches {' '.join(patterns)}")
    seen = set()
    stack = [cells[name][1]["D"] for name in registers]
    while stack:
        net = stack.pop()
        name = driver.get(net)
        if name is None or name in seen or is_boundary(cells[name][0]):
            continue
        seen.add(name)
        master, connections = cells[name]
        stack.extend(net for pin, net in connections.items() if pin not in OUTPUT_PINS)
    return registers, seen


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    counts = []
    for path in sys.argv[1:3]:
        cells, driver = read_netlist(path)
        registers, members = cone(cells, driver, sys.argv[3:])
        kinds = collections.Counter(cells[name][0] for name in members)
        logic = sum(count for kind, count in kinds.items() if not kind.startswith("sg13g2_buf_"))
        counts.append(logic)
        print(f"{path}: {len(registers)} registers, {len(members)} cells in their cones, {logic} without buffers")
        for kind, count in sorted(kinds.items()):
            print(f"    {kind:28s} {count:5d}")
    print(f"difference: {counts[1] - counts[0]:+d} cells without buffers")


if __name__ == "__main__":
    main()
