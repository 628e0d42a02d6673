# =============================================================================
# antenna_strict_strip_diodes.py  GDS without its antenna diodes
# =============================================================================

# klayout -b -r THIS -rd source=GDS -rd target=GDS
# The bad input of scripts/antenna_strict.sh: the chip's GDS with every
# sg13g2_antennanp instance removed from the top cell.

import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
removed = 0
for instance in list(top.each_inst()):
    if instance.cell.name == "sg13g2_antennanp":
        instance.delete()
        removed += 1
if removed == 0:
    raise RuntimeError(f"no sg13g2_antennanp instance in {source}")
print(f"{removed} antenna diodes removed")
layout.write(target)
