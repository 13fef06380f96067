import re
import sys

import pya

# KLayout passes -rd values as globals: tech, lefs, def_file, gds_files, allow_empty, out
lef_files = lefs.split()
cell_gds = gds_files.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each library cell read from LEF is an abstract; its drawn layout replaces it.
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.add(cell.name)
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, merge)

# MISSING LAYOUTS
# Via cells made from the DEF are no library cells, so only LEF macros count.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used = {layout.cell(index).name for index in top.called_cells()} & macros
missing = sorted(name for name in used if name not in drawn)
unexpected = [name for name in missing if not re.fullmatch(allow_empty, name)]
for name in missing:
    print("GDS: no drawn layout for %s%s" % (name, "" if name in unexpected else " (black box)"))
if unexpected:
    # KLayout exits with 0 on sys.exit with a message, so the message is
    # printed and the exit takes a number.
    print("GDS: cells without layout: " + " ".join(unexpected))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print("GDS: %s with %d cells under %s" % (out, len(used), top.name))
