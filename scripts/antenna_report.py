import re
import sys
import xml.etree.ElementTree as ElementTree

ratio_names = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
report_path = sys.argv[1]
root = ElementTree.parse(report_path).getroot()

# every rule of the deck must have reported
categories = {element.findtext("name") for element in root.iter("category")}
expected = {f"Ant.b_{layer}" for layer in ratio_names} | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
missing = sorted(expected - categories)
if missing:
    sys.exit(f"antenna: {report_path} has no result for {', '.join(missing)}")

# worst layer of each gate
gates = {}
for item in root.iter("item"):
    category = item.findtext("category").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon:")), None)
    if polygon is None:
        sys.exit(f"antenna: an item of {category} has no polygon")
    points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    layer = category.split("_", 1)[1] if "_" in category else ""
    ratio = None
    if layer in ratio_names:
        pattern = re.compile(r"\[#%s\] float: ([-\d.e+]+)" % ratio_names[layer])
        for value in values:
            found = pattern.match(value)
            if found:
                ratio = float(found.group(1))
        if ratio is None:
            sys.exit(f"antenna: an item of {category} has no {ratio_names[layer]}")
    key = (round(centre[0], 3), round(centre[1], 3))
    if key not in gates:
        gates[key] = (category, ratio)
    elif category.startswith("Ant.b") and gates[key][1] is not None and ratio is not None and ratio > gates[key][1]:
        gates[key] = (category, ratio)

for (x, y), (category, ratio) in sorted(gates.items()):
    shown = "" if ratio is None else f" ratio {ratio:.1f}"
    print(f"{category:18s} gate at ({x:.2f}, {y:.2f}){shown}")
print(f"antenna: {len(gates)} gates over a limit, {sum(1 for _ in root.iter('item'))} markers")
sys.exit(1 if gates else 0)
