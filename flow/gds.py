# GDS of a routed block from its DEF and the cells' layouts
import fnmatch
import os
import sys

import pya

# Macros that the PDK ships with a LEF alone, such as its SRAMs, stay empty cells, and hardened
# blocks come with their own GDS.
try:
    empty
except NameError:
    empty = ""
try:
    blocks
except NameError:
    blocks = ""

# The platform's .lyt names its LEF relative to the DEF's folder, so a DEF streamed from
# elsewhere loses its vias with no more than a warning. The LEF are given here by full path.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
block = layout.cell(top)
if block is None:
    sys.exit(f"no cell {top} in the DEF")

# Cells keep only their names from the DEF, and their layouts come from the PDK's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != block.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Hardened blocks
# A block's GDS holds its own copies of the cells and vias that the top uses too. Read into
# the same cells they would add their shapes a second time, so every cell that exists already
# is kept and the block's copy skipped. This needs the PDK's cells read first, because an empty
# cell is filled by any reader. The block's own cell is read under its name and takes
# the place of the DEF's empty one.
if blocks:
    placeholders = {}
    for path in blocks.split():
        source = pya.Layout()
        source.read(path)
        name = source.top_cell().name
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"no instance of {name} in the DEF")
        cell.name = f"{name}__placeholder"
        placeholders[name] = cell.cell_index()
    # Vias of one name can differ between the levels (pdngen's via arrays), so the top's own
    # take its name as a prefix and each block keeps its own.
    for cell in layout.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{top}_{cell.name}"
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in blocks.split():
        layout.read(path, block_options)
    for name, index in placeholders.items():
        drawn = layout.cell(name)
        for instance in block.each_inst():
            if instance.cell_index == index:
                instance.cell_index = drawn.cell_index()
        layout.delete_cell(index)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(block)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty.split()):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed")
        errors += 1

vias = sum(1 for cell in result.each_cell() if "VIA" in cell.name)
print(f"{result.cells()} cells, {vias} via cells")
if vias == 0:
    print("[ERROR] the GDS has no vias")
    errors += 1
if errors:
    sys.exit(1)
result.write(out)
