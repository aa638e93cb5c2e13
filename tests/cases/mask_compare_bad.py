import sys

import klayout.db as db

# A copy of the release GDS with a 1 um square added on li1 and on met1 in the die corner, and
# one inverter flattened into the top cell with one of its poly shapes removed. Only the met1
# square is a metal change, so the comparison must fail on li1 and poly alone.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
micron = int(round(1 / layout.dbu))

top.shapes(layout.layer(67, 20)).insert(db.Box(2 * micron, 2 * micron, 3 * micron, 3 * micron))
top.shapes(layout.layer(68, 20)).insert(db.Box(2 * micron, 6 * micron, 3 * micron, 7 * micron))

inverters = [instance for instance in top.each_inst() if instance.cell.name == "sky130_fd_sc_hd__inv_2"]
if not inverters:
    sys.exit(f"{source}: no sky130_fd_sc_hd__inv_2 instance")
inverter = min(inverters, key=lambda instance: (instance.bbox().left, instance.bbox().bottom))
area = inverter.bbox()
poly = layout.layer(66, 20)
before = set(shape.polygon.to_s() for shape in top.shapes(poly).each())
inverter.flatten()
added = [shape for shape in top.shapes(poly).each() if shape.polygon.to_s() not in before]

# The kit's cells hold every shape twice, so each copy of the chosen shape goes.
whole = db.Region([shape.polygon for shape in added])
for removed in sorted({shape.polygon.to_s() for shape in added}):
    copies = [shape for shape in added if shape.polygon.to_s() == removed]
    rest = db.Region([shape.polygon for shape in added if shape.polygon.to_s() != removed])
    if not (whole ^ rest).is_empty():
        break
else:
    sys.exit(f"the inverter at {area} has no poly shape of its own")
for shape in copies:
    top.shapes(poly).erase(shape)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"wrote {target}: li1 and met1 squares at (2, 2) and (2, 6) um, poly {removed} removed ({len(copies)} copies) from the inverter at {area}")
