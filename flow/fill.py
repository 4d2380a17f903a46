import sys

import klayout.db as db

source, keep_out_file, output = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def micron(value):
    return int(round(value / dbu))


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2).to_itype(dbu)


# merged shapes of a layer
def shapes(layer, datatype, area=None):
    index = layout.layer(layer, datatype)
    if area is None:
        region = db.Region(top.begin_shapes_rec(index))
    else:
        region = db.Region(top.begin_shapes_rec_touching(index, area))
    region.merge()
    return region


# keep-out box
with open(keep_out_file) as handle:
    x1, y1, x2, y2 = (float(value) for value in handle.read().split())
keep_out = db.Region(box(x1, y1, x2, y2))

# cell outlines
fill_cells = ("sealring", "ACTIV_GATPOLY_FILL", "ACTIV_FILL")
outlines = db.Region()
macro_outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name in fill_cells or name.startswith("VIA_") or name.endswith("_FILL_CELL"):
        continue
    outlines.insert(instance.bbox())
    if name.startswith("RM_IHPSG13") or name.startswith("sg13g2_IO") or name.startswith("bondpad"):
        macro_outlines.insert(instance.bbox())
outlines.merge()
macro_outlines.merge()

# The GDS bounding box of a cell holds every layer it draws, wells included, so 1.1 um
# around it covers AFil.c, AFil.d, GFil.d and GFil.e. The seal ring's Activ reaches the
# inner edge of its EdgeSeal ring, hence the 2 um inset.
inside = shapes(39, 0).holes().sized(-micron(2.0))
front_free = inside - outlines.sized(micron(1.1)) - keep_out.sized(micron(1.1))

# Each tile holds an Activ bar with a GatPoly bar above it, both across the full tile width, so
# that a row of tiles draws two long bars within the 5 um limit of AFil.a and GFil.a. The
# leftover cells keep 0.42 um from the bar ends.
activ_fill = layout.layer(1, 22)
gatpoly_fill = layout.layer(5, 22)
tile = layout.create_cell("ACTIV_GATPOLY_FILL")
tile.shapes(activ_fill).insert(box(0.0, 0.21, 5.0, 5.05))
tile.shapes(gatpoly_fill).insert(box(0.0, 5.47, 5.0, 9.6))
activ_only = layout.create_cell("ACTIV_FILL")
activ_only.shapes(activ_fill).insert(box(0.42, 0.21, 4.58, 4.79))

remaining = db.Region()
top.fill_region(front_free, tile.cell_index(), box(0, 0, 5.0, 10.0), db.Point(0, 0),
                remaining, db.Vector(), None, front_free.bbox())
top.fill_region(remaining, activ_only.cell_index(), box(0, 0, 5.0, 5.0), db.Point(0, 0))

# The kit's metal fill needs 1.84 um of clear space on a fixed grid, which routed logic rarely
# leaves, so 1 um squares go wherever they fit in each 200 um square under 32% coverage. Macros
# and pads keep only their own metal.
metal_free = inside - macro_outlines - keep_out
square_box = box(0, 0, 1.42, 1.42)
square_step = micron(1.42)
die = top.bbox()
step = micron(200.0)
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50}
for name, layer in metals.items():
    fill_index = layout.layer(layer, 22)
    pattern = layout.create_cell(f"{name.upper()}_FINE_FILL")
    pattern.shapes(fill_index).insert(box(0.21, 0.21, 1.21, 1.21))
    filled = 0
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            window = db.Box(x, y, x + step, y + step)
            window_region = db.Region(window)
            probe = window.enlarged(micron(1.0), micron(1.0))
            metal = shapes(layer, 0, probe) + shapes(layer, 2, probe)
            fill = shapes(layer, 22, probe)
            coverage = ((metal + fill) & window_region).area() / window.area()
            if coverage >= 0.32:
                continue
            free = (metal_free & window_region) - metal.sized(micron(0.21)) - fill.sized(micron(0.21))
            free -= shapes(layer, 23, probe)
            top.fill_region_multi(free, pattern.cell_index(), square_box, db.Vector(square_step, 0),
                                  db.Vector(0, square_step), db.Vector(0, 0))
            filled += 1
    print(f"{name} fine fill in {filled} squares of 200 um")

# front-end density
chip_area = top.dbbox().area()
for name, layer in (("Activ", 1), ("GatPoly", 5)):
    region = shapes(layer, 0) + shapes(layer, 22)
    region.merge()
    print(f"{name} density {100.0 * region.area() * dbu * dbu / chip_area:.2f}%")

layout.write(output)
