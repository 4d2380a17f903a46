# Writes a GDS with one gate under a 60 x 3 um Metal4 plate, whose only diffusion (a 1 x 1 um
# n+ region) joins the net on Metal5. The kit's antenna deck counts that diffusion as a diode
# on every layer; the strict copy must flag Metal4.
import sys

import klayout.db as db

layers = {
    "activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
    "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0), "via3": (49, 0), "metal4": (50, 0),
    "via4": (66, 0), "metal5": (67, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])
index = {name: layout.layer(*pair) for name, pair in layers.items()}


def box(name, x1, y1, x2, y2):
    top.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))


def stack(x, y, highest):
    names = ["metal1", "via1", "metal2", "via2", "metal3", "via3", "metal4", "via4", "metal5"]
    for name in names[: names.index(highest) + 1]:
        if name.startswith("via"):
            box(name, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        else:
            box(name, x - 0.5, y - 0.5, x + 0.5, y + 0.5)


# gate of 1 x 0.5 um, with its poly contacted off the active area
box("activ", 0.0, 0.0, 3.0, 1.0)
box("gatpoly", 1.0, -0.5, 1.5, 3.0)
box("cont", 1.16, 2.2, 1.34, 2.38)
stack(1.25, 2.3, "metal4")
box("metal4", 1.25, 2.0, 61.25, 5.0)
stack(60.0, 3.5, "metal5")

# the driver's diffusion, joined on Metal5 only
box("activ", 80.0, 0.0, 81.0, 1.0)
box("cont", 80.41, 0.41, 80.59, 0.59)
stack(80.5, 0.5, "metal4")
stack(80.5, 3.5, "metal5")
box("metal4", 80.0, 0.0, 81.0, 4.0)
box("metal5", 59.5, 3.0, 81.0, 4.0)

layout.write(sys.argv[1])
