import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

NWELL = (64, 20)
LI1 = (67, 20)
MCON = (67, 44)
MET1 = (68, 20)


def write(name, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dambulla_pta")
    for (layer, datatype), box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    layout.write(os.path.join(out, name))


base = [(NWELL, (0, 0, 5000, 2720)), (LI1, (170, 170, 500, 2000)), (MCON, (250, 250, 420, 420)),
        (MET1, (0, 200, 5000, 500))]

# BASE AND BAD RESPINS
write("base.gds", base)
write("li1_moved.gds", [(NWELL, (0, 0, 5000, 2720)), (LI1, (170, 170, 500, 2100)), (MCON, (250, 250, 420, 420)),
                        (MET1, (0, 200, 5000, 600))])
write("layer_missing.gds", [shape for shape in base if shape[0] != NWELL])
write("metal_only.gds", [shape for shape in base if shape[0] in (MCON, MET1)])
