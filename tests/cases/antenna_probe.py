# ============================================================================
# antenna_probe.py
# Probe layout for the GDS antenna check
# ============================================================================

# Three inverters from the kit's cells, each with a Metal2 plate on its input:
# over the ratio without a diode, within the 220 that may stand, and far over
# the ratio but joined on Metal2 to a diode.
import sys

import klayout.db as db

kit = sys.argv[1]
out = sys.argv[2]

layout = db.Layout()
layout.read(f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
top = layout.create_cell("antenna_probe")
inverter = layout.cell("sg13g2_inv_1").cell_index()
diode = layout.cell("sg13g2_antennanp").cell_index()

metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
gate_area = 0.2418


def plate(x, y, area):
    side = area ** 0.5
    top.shapes(metal2).insert(db.DBox(x + 0.3, y + 1.5, x + 0.3 + side, y + 1.5 + side))
    top.shapes(via1).insert(db.DBox(x + 0.37, y + 1.59, x + 0.56, y + 1.78))


# Cases
cases = {"over": (0.0, 414.0), "standing": (60.0, 210.0), "diode": (120.0, 2000.0)}
for name, (x, ratio) in cases.items():
    top.insert(db.DCellInstArray(inverter, db.DTrans(x, 0.0)))
    plate(x, 0.0, ratio * gate_area)

# Diode beside the third inverter, its pin under the plate
top.insert(db.DCellInstArray(diode, db.DTrans(121.44, 0.0)))
top.shapes(via1).insert(db.DBox(121.44 + 0.6, 0.7, 121.44 + 0.79, 0.89))
top.shapes(metal2).insert(db.DBox(121.44 + 0.5, 0.6, 121.44 + 0.9, 1.6))

layout.write(out)
