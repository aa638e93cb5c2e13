import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(design)

# the DEF reader fills each cell from its LEF abstract; the kit's GDS replaces them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print(f"ERROR cell {name} has no layout")
for name in orphans:
    print(f"ERROR cell {name} is not placed")
if empty or orphans:
    sys.exit(1)

# GDS without time stamps, so that two streams of one layout are equal byte for byte
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
result.write(out_file, options)
print(f"wrote {out_file} with {result.cells()} cells")
