import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["ECO_BUILD"]
release = os.environ["FLU_BUILD"]
gates_file = os.environ["ECO_GATES"]

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {release}/final.odb")
block = design.getBlock()


def find_net(name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    return net


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    return inst


# read the gates
# Every used spare keeps its cell, place and orientation. Only its pins change nets.
patch = []
with open(gates_file) as lines:
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].split()
        if not line:
            continue
        name, cell, *pins = line
        inst = find_inst(name)
        if inst is None:
            sys.exit(f"{gates_file}:{number}: no instance {name}")
        if inst.getMaster().getName() != cell:
            sys.exit(f"{gates_file}:{number}: {name} is a {inst.getMaster().getName()}, not a {cell}")
        connections = []
        for pin in pins:
            if "=" not in pin:
                sys.exit(f"{gates_file}:{number}: unparsed pin {pin}")
            pin_name, net_name = pin.split("=", 1)
            iterm = inst.findITerm(pin_name)
            if iterm is None:
                sys.exit(f"{gates_file}:{number}: {cell} has no pin {pin_name}")
            connections.append((iterm, net_name))
        patch.append((inst, connections))

# reconnect
patch_nets = set()
new_nets = set()
lost_pins = set()
gained = {}
for inst, connections in patch:
    # the spare gates are dont_touch in the release, and stay so
    dont_touch = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    for iterm, net_name in connections:
        old = iterm.getNet()
        if old is not None:
            if old.isSpecial():
                sys.exit(f"{inst.getName()}/{iterm.getMTerm().getName()} is on the supply net {old.getName()}")
            patch_nets.add(old.getName())
            lost_pins.add(old.getName())
            net_dont_touch = old.isDoNotTouch()
            old.setDoNotTouch(False)
            iterm.disconnect()
            old.setDoNotTouch(net_dont_touch)
        net = find_net(net_name)
        if net is None:
            if not net_name.startswith("eco1_"):
                sys.exit(f"no net {net_name} in the release, and only eco1_* nets are new")
            net = odb.dbNet_create(block, net_name)
            net.setSigType("SIGNAL")
            new_nets.add(net_name)
        elif net_name.startswith("eco1_") and net_name not in new_nets:
            sys.exit(f"net {net_name} exists in the release")
        iterm.connect(net)
        patch_nets.add(net.getName())
        gained.setdefault(net.getName(), []).append((inst.getName(), iterm.getMTerm().getName()))
    inst.setDoNotTouch(dont_touch)

# every used input leaves its tie net, and no new net floats
for name in sorted(patch_nets):
    net = block.findNet(name)
    drivers = [i for i in net.getITerms() if i.isOutputSignal()] + [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    if len(drivers) != 1 or not loads:
        sys.exit(f"patch net {name}: {len(drivers)} drivers, {len(loads)} loads")

# The released pin vias stay. Each pin that a patch net keeps keeps its li1-to-met1 via, so that li1
# and the contacts stay as released there (finding W); the patch routing starts from the vias' met1.
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_boxes(iterm, layer_name):
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for layer, box in iterm.getGeometries() if layer.getName() == layer_name]


# A released net that keeps every pin and gains loads keeps its wiring whole and gets a branch to
# each new load. The other released patch nets, which lose a pin, are routed again from their kept vias.
branch_nets = sorted(name for name in patch_nets
                     if block.findNet(name).getWire() is not None and name not in lost_pins)

# A via's met1 alone is below the minimum met1 area, so each kept via also keeps up to 0.3 um of the
# released met1 wire that it sat on, along the wire's longer side.
STUB = 300


def met1_stub(segments, x, y):
    best = None
    for x1, y1, x2, y2 in segments:
        if not (x1 <= x <= x2 and y1 <= y <= y2):
            continue
        half = min(x2 - x1, y2 - y1) // 2
        if x2 - x1 >= y2 - y1:
            ends = [(x2 - half, y), (x1 + half, y)]
        else:
            ends = [(x, y2 - half), (x, y1 + half)]
        for end_x, end_y in ends:
            room = abs(end_x - x) + abs(end_y - y)
            length = min(STUB, room)
            if length > 0 and (best is None or length > best[0]):
                step_x = (end_x > x) - (end_x < x)
                step_y = (end_y > y) - (end_y < y)
                best = (length, (x + step_x * length, y + step_y * length))
    return (x, y) + best[1] if best else (x, y, x, y)


kept_vias = []
for name in sorted(patch_nets):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None or name in branch_nets:
        continue
    vias = []
    met1 = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia() and shape.getTechLayer().getName() == "met1":
                box = shape.getBox()
                met1.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = shape.getTechVia() if shape.isVia() else None
            if via is None or via.getBottomLayer().getName() != "li1":
                continue
            box = shape.getBox()
            x = box.xMin() - via.getBBox().xMin()
            y = box.yMin() - via.getBBox().yMin()
            li1 = [(b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)
                   for b in via.getBoxes() if b.getTechLayer().getName() == "li1"]
            vias.append((via.getName(), x, y, li1))
    for iterm in sorted(net.getITerms(), key=lambda i: (i.getInst().getName(), i.getMTerm().getName())):
        pins = pin_boxes(iterm, "li1")
        own = [v for v in vias if any(overlaps(p, b) for p in pins for b in v[3])]
        if not own:
            continue
        for via_name, x, y, _ in own:
            stub = met1_stub(met1, x, y)
            kept_vias.append((name, iterm.getInst().getName(), iterm.getMTerm().getName(), via_name, x, y) + stub)
    # A pin of the net without a li1 via of its own is a new load, which the patch connects, or a pin
    # with met1 of its own (RESET_B of the flops), which the routing reaches on met1 as before.
    old_pins = [i for i in net.getITerms() if not any(overlaps(p, b) for p in pin_boxes(i, "li1") for v in vias for b in v[3])]
    for iterm in old_pins:
        if any(iterm.getInst().getName() == inst.getName() for inst, _ in patch) or pin_boxes(iterm, "met1"):
            continue
        sys.exit(f"patch net {name}: released pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no li1 via")

# the patch nets that lose a pin are routed again from the kept vias, every other net keeps its wires
for name in sorted(patch_nets):
    wire = block.findNet(name).getWire()
    if wire is not None and name not in branch_nets:
        odb.dbWire.destroy(wire)

with open(f"{build}/branch_nets.txt", "w") as out:
    for name in branch_nets:
        out.write(name + "".join(f" {inst}/{pin}" for inst, pin in sorted(gained[name])) + "\n")

with open(f"{build}/kept_vias.txt", "w") as out:
    for row in kept_vias:
        out.write("%s %s %s %s %d %d %d %d %d %d\n" % row)

with open(f"{build}/patch_nets.txt", "w") as out:
    for name in sorted(patch_nets):
        out.write(f"{name}\n")
design.evalTclString(f"write_db {build}/1_patched.odb")
design.evalTclString(f"write_def {build}/1_patched.def")
print(f"patch: {len(patch)} cells reconnected, {len(patch_nets)} patch nets, {len(new_nets)} of them new, "
      f"{len(kept_vias)} released pin vias kept, {len(branch_nets)} released nets kept whole with a branch")
