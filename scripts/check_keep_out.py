import sys

import klayout.db as db

# TopMetal1, TopVia2, TopMetal2, the die outline (prBoundary), the seal ring boundary and the
# no-fill markers may lie in the keep-out
allowed_layers = {126, 133, 134, 189}
allowed_shapes = {(39, 4)}
marker_datatype = 23

gds, keep_out_file = sys.argv[1:3]
with open(keep_out_file) as handle:
    x1, y1, x2, y2 = (float(value) for value in handle.read().split())

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
keep_out = db.Region(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))

# shapes per layer
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in allowed_layers or (info.layer, info.datatype) in allowed_shapes or info.datatype == marker_datatype:
        continue
    shapes = db.Region(top.begin_shapes_rec_overlapping(index, keep_out.bbox()))
    inside = shapes & keep_out
    texts = db.Texts(top.begin_shapes_rec_overlapping(index, keep_out.bbox()))
    texts = texts.interacting(keep_out) if texts.count() else texts
    if inside.is_empty() and texts.is_empty():
        continue
    box = inside.bbox().to_dtype(layout.dbu) if not inside.is_empty() else texts.bbox().to_dtype(layout.dbu)
    print(f"layer {info.layer}/{info.datatype}: {inside.count()} shapes and {texts.count()} labels in the keep-out, first within {box}")
    found += 1

if found:
    sys.exit(f"keep-out {x1} {y1} {x2} {y2} holds shapes on {found} layers below TopMetal1")
print(f"keep-out {x1} {y1} {x2} {y2} is empty below TopMetal1")
