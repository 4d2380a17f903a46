import sys

import klayout.db as db

source, keep_out_file, output = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu

activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
activ_fill = layout.layer(1, 22)
gatpoly_fill = layout.layer(5, 22)
edge_seal = layout.layer(39, 0)

with open(keep_out_file) as handle:
    x1, y1, x2, y2 = (float(value) for value in handle.read().split())
keep_out = db.Region(db.DBox(x1, y1, x2, y2).to_itype(dbu))

# Fill goes only where no cell stands, 2 um clear of every outline, so that the Activ and
# GatPoly fill rules against devices never come into play.
inside = db.Region(top.begin_shapes_rec(edge_seal)).holes()
occupied = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if "sealring" in name or "FILL" in name.upper() or name.startswith("VIA_"):
        continue
    occupied.insert(instance.bbox())
occupied.merge()
margin = int(2.0 / dbu)
free = inside - occupied.sized(margin) - keep_out.sized(margin)

# one tile of 10 x 5 um: an Activ square and a GatPoly bar beside it
tile = layout.create_cell("ACTIV_GATPOLY_FILL")
tile.shapes(activ_fill).insert(db.DBox(0.8, 0.8, 4.2, 4.2).to_itype(dbu))
tile.shapes(gatpoly_fill).insert(db.DBox(5.9, 0.8, 7.3, 4.2).to_itype(dbu))
tile_box = db.DBox(0, 0, 10.0, 5.0).to_itype(dbu)
top.fill_region(free, tile.cell_index(), tile_box, free.bbox().p1)

die_area = top.dbbox().area()
for name, layers in (("Activ", (activ, activ_fill)), ("GatPoly", (gatpoly, gatpoly_fill))):
    region = db.Region()
    for layer in layers:
        region += db.Region(top.begin_shapes_rec(layer))
    region.merge()
    print(f"{name} density {100.0 * region.area() * dbu * dbu / die_area:.1f}%")

layout.write(output)
