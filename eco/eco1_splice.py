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

# splice the patch wiring into the patched database
for name in patch_nets:
    net = block.findNet(name)
    pins, paths = routed[name]
    own_pins = sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
    if [(escape(inst), pin) for inst, pin in own_pins] != [(escape(inst), pin) for inst, pin in pins]:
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
design.evalTclString(f"write_db {build}/final.odb")
design.evalTclString(f"write_def {build}/final.def")
physical = os.environ["PHYSICAL_CELLS"]
design.evalTclString(f"write_verilog -remove_cells {{{physical}}} {build}/final.v")
design.evalTclString(f"write_verilog -include_pwr_gnd -remove_cells {{{physical}}} {build}/final_supplies.v")

# the DEF of the spliced database must give every patch net exactly the routed entry
written = def_nets(f"{build}/final.def", set(patch_nets))
differ = [name for name in patch_nets if written[name] != routed[name]]
if differ:
    sys.exit(f"spliced wiring differs from the routed wiring on {differ}")
print(f"spliced {len(patch_nets)} patch nets, each equal to its routed entry")
