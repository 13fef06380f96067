import collections
import re
import sys

import pya

# KLayout passes -rd values as globals: gds, lef, design, allow_empty
faults = []

# ABSTRACT
with open(lef) as source:
    abstract = source.read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", abstract, re.MULTILINE)
pins = set(re.findall(r"^\s*PIN\s+(\S+)", abstract, re.MULTILINE))
# KLayout exits with 0 on sys.exit with a message, so every exit prints and
# then gives a number.
def fail(message):
    print("GDS: %s" % message)
    sys.exit(1)


if not size or not pins:
    fail("no SIZE or no pins in %s" % lef)
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
names = [cell.name for cell in tops]
print("GDS: top cells %s, database unit %g um" % (" ".join(names), layout.dbu))
if names != [design]:
    fail("expected the single top cell %s" % design)
top = tops[0]
box = top.dbbox()
print("GDS: box (%.3f, %.3f) to (%.3f, %.3f) um" % (box.left, box.bottom, box.right, box.top))
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    faults.append("the box differs from the abstract's SIZE %.3f x %.3f um" % (width, height))

# CELLS WITHOUT LAYOUT
placements = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        allowed = re.fullmatch(allow_empty, cell.name) is not None
        print("GDS: cell %s has no shapes (%d placements)%s" %
              (cell.name, placements[cell.name], ", to be supplied by the chip" if allowed else ""))
        if not allowed:
            faults.append("cell %s has no shapes" % cell.name)

# PIN LABELS
labels = collections.Counter()
texts = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        labels["%d/%d" % (info.layer, info.datatype)] += 1
        texts.add(shape.text_string)
print("GDS: pin labels %s" % ", ".join("%s %d" % item for item in sorted(labels.items())))
missing = sorted(pins - texts)
if missing:
    faults.append("%d pins of the abstract have no label, such as %s" % (len(missing), ", ".join(missing[:5])))

for fault in faults:
    print("GDS: FAULT %s" % fault)
if faults:
    fail("%d faults" % len(faults))
print("GDS: read, %d pins of the abstract labelled" % len(pins))
