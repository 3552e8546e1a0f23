import re
import sys

import pya

settings = {name: globals().get(name, "") for name in ("tech", "lefs", "def", "gds", "top", "empty", "out", "blocks")}

# LAYOUT FROM DEF
# The LEF files are named here with their full paths, because the
# technology file's own paths count from the folder of the DEF.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    sys.exit("no cell %s in %s" % (settings["top"], settings["def"]))

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF abstract. Those drawings are
# cleared, and the cell libraries' GDS fills the cells again by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in settings["gds"].split():
    layout.read(path)

# HARDENED BLOCKS
# The DEF reader puts a mirrored block at its location by the block's origin,
# while DEF gives the location of its lower-left corner, so each instance of
# a block named in blocks is moved until its box starts at that location.
blocks = settings["blocks"].split()
for inst in top.each_inst():
    if inst.cell.name not in blocks:
        continue
    box = inst.bbox()
    shift = pya.Vector(inst.trans.disp.x - box.left, inst.trans.disp.y - box.bottom)
    if shift != pya.Vector(0, 0):
        inst.transform(pya.Trans(shift))
        print("GDS %s moved by %s to its DEF place" % (inst.cell.name, shift.to_dtype(layout.dbu)))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(settings["top"]).copy_tree(top)

allowed = re.compile(settings["empty"]) if settings["empty"] else None
faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print("GDS %s has no layout, as allowed" % cell.name)
        else:
            print("GDS %s has no layout" % cell.name)
            faults += 1
    elif cell.name != settings["top"] and cell.parent_cells() == 0:
        print("GDS %s is not placed" % cell.name)
        faults += 1

# Without dates, a GDS rebuilt from the same DEF is the same file, as the
# sign-off of the top requires of its partition's GDS.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(settings["out"], save)
print("GDS %s: %d cells, %d faults" % (settings["out"], merged.cells(), faults))
sys.exit(1 if faults else 0)
