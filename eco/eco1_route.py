import os
import re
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
patch_pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for box in (iterm.getBBox() for name in patch_nets for iterm in block.findNet(name).getITerms())]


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


def hold(net, shapes):
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if len(shape) == 3:
            via, x, y = shape
            origin = via.getBBox()
            odb.dbSBox_create(swire, via, x - origin.xMin(), y - origin.yMin(), "NONE")
        else:
            odb.dbSBox_create(swire, *shape, "NONE")


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy)


# branches
# A released net that gains loads keeps its wiring. Here that wiring is held as a special net of its
# own, except its segments nearest the new loads, which become one pin of the net; the net's own
# cell pins leave it, and the router connects the new loads to that pin. The splice joins the branch
# to the whole released wiring.
branches = 0
with open(f"{build}/branch_nets.txt") as lines:
    for number, line in enumerate(lines):
        net_name, *loads = line.split()
        net = block.findNet(net_name)
        wire = net.getWire() if net else None
        if wire is None:
            sys.exit(f"branch net {net_name} has no released wiring")
        load_pins = []
        for load in loads:
            inst_name, pin_name = load.rsplit("/", 1)
            iterm = block.findInst(inst_name).findITerm(pin_name)
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                sys.exit(f"branch net {net_name}: {load} is not on it")
            load_pins.append(iterm)
        shapes = wire_shapes(wire)
        pin_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (pin.getBBox() for pin in load_pins)]
        near = {i: min(distance(shape[1:], box) for box in pin_boxes)
                for i, shape in enumerate(shapes) if len(shape) == 5 and shape[0].getType() == "ROUTING"}
        closest = min(near.values())
        chosen = {i for i, d in near.items() if d <= closest + 5000}
        held_net = odb.dbNet_create(block, f"eco1_hold_{number}")
        held_net.setSigType("SIGNAL")
        hold(held_net, [shape for i, shape in enumerate(shapes) if i not in chosen])
        held_net.setSpecial()
        odb.dbWire.destroy(wire)
        load_names = {(pin.getInst().getName(), pin.getMTerm().getName()) for pin in load_pins}
        for iterm in list(net.getITerms()):
            if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in load_names:
                iterm.disconnect()
        bterm = odb.dbBTerm.create(net, f"eco1_branch_{number}")
        bterm.setSigType("SIGNAL")
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin.create(bterm)
        for i in sorted(chosen):
            odb.dbBox.create(bpin, *shapes[i])
        bpin.setPlacementStatus("FIRM")
        branches += 1
        print(f"branch {net_name}: {len(chosen)} released segments as its pin, {closest / 1000:.1f} um from the nearest new load")
print(f"branches: {branches}")

# A patch wire beside a clock wire on its layer would add coupling to the clock tree, whose report
# must stay as released, so the patch keeps 1 um from clock wires on met2 to met5, except within
# 3 um of a patch pin, where the keep-out could close the pin's only access.
CLOCK_KEEPOUT = 1000
CLOCK_KEEPOUT_LAYERS = ("met2", "met3", "met4", "met5")
PIN_CLEARANCE = 3000
keepouts = 0


def near_patch_pin(rect):
    return any(rect[0] < pin[2] + PIN_CLEARANCE and pin[0] - PIN_CLEARANCE < rect[2]
               and rect[1] < pin[3] + PIN_CLEARANCE and pin[1] - PIN_CLEARANCE < rect[3] for pin in patch_pins)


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
            if net.getSigType() == "CLOCK" and shape[0].getName() in CLOCK_KEEPOUT_LAYERS:
                layer, x1, y1, x2, y2 = shape
                keepout = (x1 - CLOCK_KEEPOUT, y1 - CLOCK_KEEPOUT, x2 + CLOCK_KEEPOUT, y2 + CLOCK_KEEPOUT)
                if not near_patch_pin(keepout):
                    odb.dbObstruction.create(block, layer, *keepout)
                    keepouts += 1
        held_shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"held as special wiring: {held} nets, {held_shapes} shapes")
print(f"clock keep-outs: {keepouts} wires")

# kept pin vias
# In this session a pin that keeps its released via leaves its net, which takes the via's met1 as a
# pin of its own; the via's li1 and contact stay as blockages. The splice puts the vias back.
db_tech = block.getDb().getTech()
kept = 0
pins = {}
with open(f"{build}/kept_vias.txt") as lines:
    for line in lines:
        net_name, inst_name, pin_name, via_name, *numbers = line.split()
        pins.setdefault((net_name, inst_name, pin_name), []).append((via_name, *map(int, numbers)))
# one pin for each cell pin, with the met1 of each of its kept vias
for number, ((net_name, inst_name, pin_name), vias) in enumerate(pins.items()):
    net = block.findNet(net_name)
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(pin_name) if inst else None
    if net is None or iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net.getName():
        sys.exit(f"kept via pin not found on its net: {net_name} {inst_name} {pin_name}")
    iterm.disconnect()
    bterm = odb.dbBTerm.create(net, f"eco1_kept_{number}")
    bterm.setSigType("SIGNAL")
    bterm.setIoType("INOUT")
    bpin = odb.dbBPin.create(bterm)
    for via_name, x, y, *_ in vias:
        via = db_tech.findVia(via_name)
        if via is None:
            sys.exit(f"no via {via_name}")
        for box in via.getBoxes():
            layer = box.getTechLayer()
            rect = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            if layer.getName() == "met1":
                odb.dbBox.create(bpin, layer, *rect)
            else:
                odb.dbObstruction.create(block, layer, *rect)
        kept += 1
    bpin.setPlacementStatus("FIRM")
print(f"kept pin vias: {kept}")

unrouted = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is None
            and net.getName() not in patch_nets and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    sys.exit(f"nets outside the patch without wires: {unrouted[:5]}")

# route the patch
design.evalTclString("source flow/route_layers.tcl")
design.evalTclString(f"global_route -guide_file {build}/2_patch.guide -verbose")
design.evalTclString(f"detailed_route -output_drc {build}/reports/patch_drc.rpt -droute_end_iter {os.environ['DRT_END_ITERATION']} -verbose 1")

# A branch touching its own released wiring is a contact within one net, which this session reports
# as a short against the special net that holds that wiring. Such entries go to a report of their
# own; every other entry stays in patch_drc.rpt, which must be empty.
branch_holds = {}
with open(f"{build}/branch_nets.txt") as lines:
    for number, line in enumerate(lines):
        branch_holds[f"eco1_hold_{number}"] = line.split()[0]
with open(f"{build}/reports/patch_drc.rpt") as report:
    entries = [entry for entry in re.split(r"(?=^violation type:)", report.read(), flags=re.M) if entry.strip()]
same_net = []
others = []
for entry in entries:
    sources = re.search(r"srcs: (.*)", entry)
    if sources is None:
        sys.exit(f"unparsed routing report entry: {entry.strip()[:80]}")
    nets = sorted(source.split(":", 1)[1].replace("\\", "") for source in sources.group(1).split())
    kind = entry.split("\n")[0]
    held_pair = [(a, b) for a, b in (nets, nets[::-1]) if a in branch_holds] if len(nets) == 2 else []
    if kind == "violation type: Short" and held_pair and branch_holds[held_pair[0][0]].replace("\\", "") == held_pair[0][1]:
        same_net.append(entry)
    else:
        others.append(entry)
with open(f"{build}/reports/patch_drc_same_net.rpt", "w") as report:
    report.write("".join(same_net))
with open(f"{build}/reports/patch_drc.rpt", "w") as report:
    report.write("".join(others))
print(f"routing report: {len(others)} violations, {len(same_net)} contacts of a branch with its own released wiring")
design.evalTclString(f"check_antennas -report_file {build}/reports/patch_antenna.rpt")
unrouted = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    sys.exit(f"patch nets without wires after routing: {unrouted[:5]}")
design.evalTclString(f"write_def {build}/2_patch_routed.def")
