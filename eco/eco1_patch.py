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
    inst.setDoNotTouch(dont_touch)

# every used input leaves its tie net, and no new net floats
for name in sorted(patch_nets):
    net = block.findNet(name)
    drivers = [i for i in net.getITerms() if i.isOutputSignal()] + [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    if len(drivers) != 1 or not loads:
        sys.exit(f"patch net {name}: {len(drivers)} drivers, {len(loads)} loads")

# the patch nets are routed again, every other net keeps its wires
for name in sorted(patch_nets):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)

with open(f"{build}/patch_nets.txt", "w") as out:
    for name in sorted(patch_nets):
        out.write(f"{name}\n")
design.evalTclString(f"write_db {build}/1_patched.odb")
design.evalTclString(f"write_def {build}/1_patched.def")
print(f"patch: {len(patch)} cells reconnected, {len(patch_nets)} patch nets, {len(new_nets)} of them new")
