# ----------------------------------------------------------------------------
# gds_moved_cell.py
# GDS with one standard cell moved, for the comparison
# ----------------------------------------------------------------------------

"""Usage: gds_moved_cell.py IN OUT

Moves the top cell's first instance of a flip-flop by 0.48 um along x."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_sdfrbpq"):
        offset = int(round(0.48 / layout.dbu))
        instance.transform(db.Trans(db.Vector(offset, 0)))
        print(f"moved {instance.cell.name} to {instance.trans}")
        break
else:
    sys.exit(f"no flip-flop instance in {source}")
layout.write(target)
