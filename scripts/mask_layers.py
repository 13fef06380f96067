import re
import sys

import pya

# KLayout passes -rd values as globals: base, change, names, out

# LAYER NAMES
# The platform's layer properties name each layer and purpose.
label = {}
with open(names) as source:
    properties = source.read()
for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@1</source>", properties):
    label[(int(layer), int(datatype))] = " ".join(name.split()[3:])


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("Masks: %s has %d top cells" % (path, len(tops)))
        sys.exit(1)
    return layout, tops[0]


# COMPARISON
# Each layer is compared flat, as the mask shop sees it, by an XOR of the two
# layouts' shapes in deep mode.
base_layout, base_top = read(base)
change_layout, change_top = read(change)
store = pya.DeepShapeStore()
keys = set()
for layout in (base_layout, change_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

rows = []
changed = 0
for layer, datatype in sorted(keys):
    regions = []
    for layout, top in ((base_layout, base_top), (change_layout, change_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * base_layout.dbu * base_layout.dbu
    count = difference.count()
    state = "changed" if count else "unchanged"
    changed += 1 if count else 0
    rows.append("%3d/%-3d %-22s %-9s %8d %12.4f" % (layer, datatype, label.get((layer, datatype), "-"), state, count, area))

with open(out, "w") as report:
    report.write("%-7s %-22s %-9s %8s %12s\n" % ("layer", "name", "state", "shapes", "xor_um2"))
    for row in rows:
        report.write(row + "\n")
print(open(out).read(), end="")
print("Masks: %d of %d layers differ" % (changed, len(rows)))
