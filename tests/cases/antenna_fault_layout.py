# ----------------------------------------------------------------------------
# antenna_fault_layout.py
# Fault case of the strict antenna check
# ----------------------------------------------------------------------------

# Writes an SRAM macro whose A_ADDR[0] pin carries a 300 um Metal2 wire, about
# 750 times its gate area. With "diode", an sg13g2_antennanp beside the pin
# joins the wire through one Via1, as the flow's diodes do.
import os
import sys

import klayout.db as db

output, mode = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

layout = db.Layout()
layout.read(os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"))
layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
top = layout.create_cell("antenna_fault")

# Macro at the origin, A_ADDR[0] at (388.44, 0) to (388.70, 0.26) in its LEF
sram = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(0, 0)))

metal1 = layout.layer(8, 0)
via1   = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(metal2).insert(db.DBox(388.32, -300.0, 388.82, 0.26))

# Diode pin A on Metal1 at (0.38, 1.13) to (0.63, 2.68) in the cell
if mode == "diode":
    diode = layout.cell("sg13g2_antennanp")
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(388.0, -10.0)))
    top.shapes(via1).insert(db.DBox(388.41, -8.0, 388.60, -7.81))
elif mode != "bare":
    sys.exit(f"unknown mode {mode}")

layout.write(output)
