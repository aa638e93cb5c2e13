import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["ECO_BUILD"]


def escape(name):
    return name.replace("\\", "")


def def_nets(path, names):
    """routing of the named nets from a DEF's NETS section, as paths of points, vias and rects"""
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        tokens = entry[2:].split()
        name = tokens[0]
        if name not in names:
            continue
        if "+ ROUTED" not in entry:
            sys.exit(f"{path}: patch net {name} is not routed")
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+ USE")[0]))
        routing = entry.split("+ ROUTED", 1)[1]
        paths = []
        for part in re.split(r"\bNEW\b", routing):
            items = re.findall(r"\(([^)]*)\)|([A-Za-z_][A-Za-z0-9_]*)", part)
            layer = None
            path = []
            x = y = None
            previous_rect = False
            for group, word in items:
                if word:
                    if layer is None:
                        layer = word
                    elif word == "RECT":
                        previous_rect = True
                    else:
                        path.append(("via", word))
                    continue
                values = group.split()
                if previous_rect:
                    path.append(("rect", tuple(int(value) for value in values)))
                    previous_rect = False
                    continue
                if len(values) not in (2, 3):
                    sys.exit(f"{path}: unparsed point ({group}) in {name}")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                path.append(("point", (x, y) + ((int(values[2]),) if len(values) == 3 else ())))
            if layer is None or not path:
                sys.exit(f"unparsed routing of {name}: {part.strip()[:80]}")
            paths.append((layer, path))
        nets[name] = (pins, paths)
    missing = sorted(set(names) - set(nets))
    if missing:
        sys.exit(f"{path}: patch nets missing: {missing}")
    return nets


with open(f"{build}/patch_nets.txt") as lines:
    patch_nets = [line.strip() for line in lines if line.strip()]

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {build}/1_patched.odb")
block = design.getBlock()
db_tech = block.getDb().getTech()
routed = def_nets(f"{build}/2_patch_routed.def", set(patch_nets))

# The routing session gave each kept pin via's met1 a pin of its own, eco1_kept_N in the order of
# kept_vias.txt. Those pins become the cell pins again, and the released vias join the wiring.
kept_pins = {}
kept_paths = {name: [] for name in patch_nets}
numbers = {}
with open(f"{build}/kept_vias.txt") as lines:
    for line in lines:
        net_name, inst_name, pin_name, via_name, x, y, x1, y1, x2, y2 = line.split()
        number = numbers.setdefault((net_name, inst_name, pin_name), len(numbers))
        kept_pins[f"eco1_kept_{number}"] = (inst_name, pin_name)
        kept_paths[net_name].append(("li1", [("point", (int(x), int(y))), ("via", via_name)]))
# A branch net's pin eco1_branch_N stands for its released cell pins, and its released wiring,
# which the patched database still holds, joins the branch.
branch_nets = {}
with open(f"{build}/branch_nets.txt") as lines:
    for number, line in enumerate(lines):
        branch_nets[line.split()[0]] = number
released = def_nets(f"{build}/1_patched.def", set(branch_nets))
for name, number in branch_nets.items():
    net = block.findNet(name)
    pins, paths = routed[name]
    loads = {(inst, pin) for inst, pin in pins if inst != "PIN"}
    if [pin for inst, pin in pins if inst == "PIN"] != [f"eco1_branch_{number}"]:
        sys.exit(f"{name}: the routed branch has other pins than eco1_branch_{number}")
    own = sorted(pin for pin in released[name][0] if pin not in loads)
    routed[name] = (sorted(own + sorted(loads)), released[name][1] + paths)
    odb.dbWire.destroy(net.getWire())

for name in patch_nets:
    pins, paths = routed[name]
    if name in branch_nets:
        continue
    pins = sorted(kept_pins[pin] if inst == "PIN" else (inst, pin) for inst, pin in pins)
    if any(inst == "PIN" for inst, _ in pins):
        sys.exit(f"{name}: a routed pin is not a kept via")
    routed[name] = (pins, paths + kept_paths[name])

# minimum met1 area at the kept vias
# A kept via whose met1, with the routing that touches it, stays below the minimum area gets back
# its stub of released met1 (kept_vias.txt), where no other patch net comes within met1 spacing.
met1_layer = db_tech.findLayer("met1")
MIN_AREA = round(met1_layer.getArea() * 1e6)
SPACING = met1_layer.getSpacing()
HALF = met1_layer.getWidth() // 2


def via_met1(via_name, x, y):
    via = db_tech.findVia(via_name)
    return [(b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y) for b in via.getBoxes()
            if b.getTechLayer().getName() == "met1"]


def met1_rects(paths):
    rects = []
    for layer, path in paths:
        point = None
        for kind, value in path:
            if kind == "point":
                if point is not None and layer == "met1":
                    begin = HALF if len(point) == 2 else point[2]
                    end = HALF if len(value) == 2 else value[2]
                    (x1, y1), (x2, y2) = sorted([point[:2], value[:2]])
                    if y1 == y2:
                        rects.append((x1 - begin, y1 - HALF, x2 + end, y2 + HALF))
                    else:
                        rects.append((x1 - HALF, y1 - begin, x2 + HALF, y2 + end))
                point = value
            elif kind == "via":
                via = db_tech.findVia(value)
                if layer == "met1" or "met1" in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                    rects += via_met1(value, *point[:2])
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                layer = top if layer == bottom else bottom
            elif kind == "rect" and layer == "met1":
                dx1, dy1, dx2, dy2 = value
                rects.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
    return rects


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def island_area(rects, start):
    island = [start]
    rest = list(rects)
    grown = True
    while grown:
        grown = False
        for rect in list(rest):
            if any(touching(rect, member) for member in island):
                island.append(rect)
                rest.remove(rect)
                grown = True
    xs = sorted({v for r in island for v in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in island if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clear_of(rect, others):
    return all(max(o[0] - rect[2], rect[0] - o[2]) >= SPACING or max(o[1] - rect[3], rect[1] - o[3]) >= SPACING
               for o in others)


stubs_added = []
vias_dropped = []
small = []
vias_of_pin = {}
with open(f"{build}/kept_vias.txt") as lines:
    for line in lines:
        key = tuple(line.split()[:3])
        vias_of_pin[key] = vias_of_pin.get(key, 0) + 1
net_rects = {name: met1_rects(routed[name][1]) for name in patch_nets}
with open(f"{build}/kept_vias.txt") as lines:
    for line in lines:
        net_name, inst_name, pin_name, via_name, x, y, x1, y1, x2, y2 = line.split()
        x, y, x1, y1, x2, y2 = map(int, (x, y, x1, y1, x2, y2))
        pad = via_met1(via_name, x, y)[0]
        if island_area(net_rects[net_name], pad) >= MIN_AREA:
            continue
        stub = (min(x1, x2) - HALF, min(y1, y2) - HALF, max(x1, x2) + HALF, max(y1, y2) + HALF)
        others = [rect for name in patch_nets if name != net_name for rect in net_rects[name]]
        if (x1, y1) != (x2, y2) and clear_of(stub, others):
            path = ("met1", [("point", (x1, y1)), ("point", (x2, y2))])
            routed[net_name] = (routed[net_name][0], routed[net_name][1] + [path])
            net_rects[net_name].append(stub)
            stubs_added.append(f"{inst_name}/{pin_name}")
        if island_area(net_rects[net_name], pad) >= MIN_AREA:
            continue
        # A second via on the same pin that the routing left alone is taken out, where its li1 lies
        # inside the pin, so that li1 stays as released.
        inst = block.findInst(inst_name)
        li1_pin = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for layer, b in inst.findITerm(pin_name).getGeometries()
                   if layer.getName() == "li1"]
        via = db_tech.findVia(via_name)
        li1_via = [(b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y) for b in via.getBoxes()
                   if b.getTechLayer().getName() == "li1"]
        path = ("li1", [("point", (x, y)), ("via", via_name)])
        inside = all(any(p[0] <= v[0] and p[1] <= v[1] and v[2] <= p[2] and v[3] <= p[3] for p in li1_pin) for v in li1_via)
        if vias_of_pin[(net_name, inst_name, pin_name)] > 1 and inside and path in routed[net_name][1]:
            routed[net_name][1].remove(path)
            vias_of_pin[(net_name, inst_name, pin_name)] -= 1
            net_rects[net_name] = met1_rects(routed[net_name][1])
            vias_dropped.append(f"{inst_name}/{pin_name}")
            continue
        small.append(f"{net_name} at {inst_name}/{pin_name} ({x / 1000:.3f}, {y / 1000:.3f})")
print(f"met1 stubs added at kept vias: {len(stubs_added)} {' '.join(stubs_added)}")
print(f"second vias taken out of kept pins: {len(vias_dropped)} {' '.join(vias_dropped)}")
if small:
    sys.exit("met1 below the minimum area at kept vias: " + "; ".join(small))

# splice the patch wiring into the patched database
for name in patch_nets:
    net = block.findNet(name)
    pins, paths = routed[name]
    own_pins = sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
    if sorted((escape(inst), pin) for inst, pin in own_pins) != sorted((escape(inst), pin) for inst, pin in pins):
        sys.exit(f"{name}: the routed net has other pins than the patched database")
    if net.getWire() is not None:
        sys.exit(f"{name} still has wires in the patched database")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, path in paths:
        layer = db_tech.findLayer(layer_name)
        if layer is None:
            sys.exit(f"{name}: no layer {layer_name}")
        encoder.newPath(layer, "ROUTED")
        for kind, value in path:
            if kind == "point":
                encoder.addPoint(*value)
            elif kind == "rect":
                encoder.addRect(*value)
            else:
                via = db_tech.findVia(value)
                if via is None:
                    sys.exit(f"{name}: no technology via {value}")
                encoder.addTechVia(via)
    encoder.end()

design.evalTclString("global_connect")
# antennas of the spliced layout, where each branch joins its released wiring
design.evalTclString(f"check_antennas -report_file {build}/reports/eco1_antenna.rpt")
with open(f"{build}/reports/eco1_antenna.rpt") as report:
    antenna = report.read()
if "VIOLATED" in antenna:
    sys.exit(f"antenna violations in the spliced layout: {build}/reports/eco1_antenna.rpt")
design.evalTclString(f"write_db {build}/final.odb")
design.evalTclString(f"write_def {build}/final.def")
physical = os.environ["PHYSICAL_CELLS"]
design.evalTclString(f"write_verilog -remove_cells {{{physical}}} {build}/final.v")
design.evalTclString(f"write_verilog -include_pwr_gnd -remove_cells {{{physical}}} {build}/final_supplies.v")

# the DEF of the spliced database must give every patch net exactly the routed entry
written = def_nets(f"{build}/final.def", set(patch_nets))
def same(a, b):
    return a[0] == b[0] and sorted(map(repr, a[1])) == sorted(map(repr, b[1]))


differ = [name for name in patch_nets if not same(written[name], routed[name])]
if differ:
    sys.exit(f"spliced wiring differs from the routed wiring on {differ}")
print(f"spliced {len(patch_nets)} patch nets, each equal to its routed entry with the released vias of {len(kept_pins)} pins")
