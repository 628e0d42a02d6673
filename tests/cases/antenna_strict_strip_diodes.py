# =============================================================================
# antenna_strict_strip_diodes.py  GDS without its antenna diodes
# =============================================================================

# klayout -b -r THIS -rd source=GDS -rd target=GDS
# The bad input of scripts/antenna_strict.sh: the chip's GDS with every
# sg13g2_antennanp instance removed from the top cell.

import os
import sys

import pya


# KLayout exits with 0 from sys.exit with a message, so each failure prints
# its line and exits with 1
def fail(message):
    print(f"antenna_strict: FAIL, {message}")
    sys.exit(1)


if not os.path.isfile(source):
    fail(f"{source} can't be read")

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

removed = 0
for instance in list(top.each_inst()):
    if instance.cell.name == "sg13g2_antennanp":
        instance.delete()
        removed += 1
if removed == 0:
    fail(f"no sg13g2_antennanp instance in {source}")
print(f"{removed} antenna diodes removed from {source}")
layout.write(target)
