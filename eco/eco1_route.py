import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["ECO_BUILD"]
release = os.environ["FLU_BUILD"]
threads = os.environ["FLOW_THREADS"]

tech = Tech()
design = Design(tech)
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["SRAM_LEFS"].split():
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_def {build}/1_patched.def")
design.evalTclString(f"set_thread_count {threads}")
block = design.getBlock()

with open(f"{build}/patch_nets.txt") as lines:
    patch_nets = {line.strip() for line in lines if line.strip()}


# held nets
# OpenROAD's router moves the wires of routed neighbours, fixed or not, so every net outside the
# patch becomes a special net whose shapes are special wires, which the routers only avoid.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                shapes.append((shape.getTechVia() or shape.getVia(), box.xMin(), box.yMin()))
            else:
                shapes.append((shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


held = 0
held_shapes = 0
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.isSpecial() or net.getName() in patch_nets:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = wire_shapes(wire)
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if len(shape) == 3:
            via, x, y = shape
            origin = via.getBBox()
            odb.dbSBox_create(swire, via, x - origin.xMin(), y - origin.yMin(), "NONE")
        else:
            odb.dbSBox_create(swire, *shape, "NONE")
        held_shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"held as special wiring: {held} nets, {held_shapes} shapes")

unrouted = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is None
            and net.getName() not in patch_nets and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    sys.exit(f"nets outside the patch without wires: {unrouted[:5]}")

# route the patch
design.evalTclString("source flow/route_layers.tcl")
design.evalTclString(f"global_route -guide_file {build}/2_patch.guide -verbose")
design.evalTclString(f"detailed_route -output_drc {build}/reports/patch_drc.rpt -droute_end_iter {os.environ['DRT_END_ITERATION']} -verbose 1")
design.evalTclString(f"check_antennas -report_file {build}/reports/patch_antenna.rpt")
design.evalTclString(f"write_def {build}/2_patch_routed.def")
