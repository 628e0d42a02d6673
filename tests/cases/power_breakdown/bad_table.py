#!/usr/bin/env python3
# =============================================================================
# bad_table.py               Sign-off folder with a broken instance table
# =============================================================================

import os
import sys

source, target, fault = sys.argv[1:4]
if fault not in ("drop", "garble", "raise"):
    sys.exit(f"bad_table: FAIL, unknown fault {fault}")

# Every file is linked, and only the instance table is written anew
for folder in ("", "power", "activity"):
    os.makedirs(os.path.join(target, folder), exist_ok=True)
    for name in os.listdir(os.path.join(source, folder)):
        path = os.path.join(source, folder, name)
        link = os.path.join(target, folder, name)
        if os.path.isfile(path) and name != "instances.tsv":
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(os.path.abspath(path), link)

# The root buffer of the clock trunk loses its row, its internal power, or
# gains 1 mW
changed = 0
with open(os.path.join(source, "power", "instances.tsv")) as table, \
        open(os.path.join(target, "power", "instances.tsv"), "w") as copy:
    for line in table:
        if line.startswith("u_clock_root\t"):
            changed += 1
            if fault == "drop":
                continue
            fields = line.split("\t")
            if fault == "garble":
                fields[2] = "n/a"
            else:
                fields[2] = repr(float(fields[2]) + 1e-3)
                fields[5] = repr(float(fields[5]) + 1e-3) + "\n"
            line = "\t".join(fields)
        copy.write(line)
if changed != 1:
    sys.exit(f"bad_table: FAIL, {source} has {changed} rows of u_clock_root")
print(f"bad_table: {fault} u_clock_root in {target}")
