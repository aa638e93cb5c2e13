import collections
import re
import sys

import klayout.db as db

views = sys.argv[1]
failed = False


def judge(passed, text):
    global failed
    print(("PASS " if passed else "FAIL ") + text)
    failed = failed or not passed


# abstract: size and pin shapes in um
size = None
pins = collections.defaultdict(list)
with open(f"{views}/flu.lef") as lef:
    pin = layer = None
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin].append((layer, *map(float, words[1:5])))
        elif words[0] == "OBS":
            pin = None

# netlists: ports and cells
def read_netlist(path):
    ports = {}
    cells = collections.Counter()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = instance.match(line)
            if match:
                cells[match.group(1)] += 1
    return ports, cells


ports, cells = read_netlist(f"{views}/flu.v")
supply_ports, supply_cells = read_netlist(f"{views}/flu_supplies.v")

lef_signals = {name for name in pins if name not in ("VDD", "VSS")}
judge(set(ports) == lef_signals and len(ports) > 0,
      f"netlist {len(ports)} ports, abstract {len(lef_signals)} signal pins, "
      f"not in the abstract {sorted(set(ports) - lef_signals)[:5]}, "
      f"not in the netlist {sorted(lef_signals - set(ports))[:5]}")
extra = {name: direction for name, direction in supply_ports.items() if name not in ports}
judge(cells == supply_cells and extra == {"VDD": "inout", "VSS": "inout"}
      and all(supply_ports.get(name) == direction for name, direction in ports.items()),
      f"netlist with supplies: {sum(supply_cells.values())} cells against {sum(cells.values())}, "
      f"added ports {sorted(extra.items())}")

# layout
layout = db.Layout()
layout.read(f"{views}/flu.gds")
tops = layout.top_cells()
judge(len(tops) == 1 and tops[0].name == "flu", f"gds top cells {[cell.name for cell in tops]}")
top = layout.cell("flu")
if top is None:
    print("gds read-back: FAIL")
    sys.exit(1)

box = top.bbox().to_dtype(layout.dbu)
judge(size is not None and abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3
      and box.left == 0 and box.bottom == 0,
      f"gds outline {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
      f"abstract {size}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
judge(not empty, f"gds {layout.cells()} cells, {len(empty)} without shapes {empty[:5]}")

placed = collections.Counter()
for inst in top.each_inst():
    placed[inst.cell.name] += inst.size() if inst.is_regular_array() else 1
wrong = {name: (count, placed.get(name, 0)) for name, count in cells.items() if placed.get(name, 0) != count}
physical = sorted(name for name in placed if name not in cells)
judge(not wrong and sum(cells.values()) > 0,
      f"gds {sum(placed.values())} placed cells, {sum(cells.values())} of them the netlist's {len(cells)} masters, "
      f"count differs for {list(wrong.items())[:5]}, physical only {len(physical)} masters")
macros = {name: placed.get(name, 0) for name in placed if "sram" in name}
judge(sum(macros.values()) == 10, f"gds macros {macros}")

# Labels sit on the datatype 5 of each metal in the kit's layer map.
label_layers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
labels = collections.defaultdict(list)
for metal, number in label_layers.items():
    index = layout.find_layer(number, 5)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        labels[(text.string, metal)].append((text.x, text.y))


def labelled(name, shape):
    metal, x1, y1, x2, y2 = shape
    return any(x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3 for x, y in labels.get((name, metal), []))


unlabelled = [name for name in sorted(lef_signals) if not any(labelled(name, shape) for shape in pins[name])]
judge(not unlabelled, f"gds labels on {len(lef_signals) - len(unlabelled)} of {len(lef_signals)} signal pins, "
      f"missing {unlabelled[:5]}")
for net in ("VDD", "VSS"):
    found = {metal for metal in ("met4", "met5")
             if any(labelled(net, shape) for shape in pins.get(net, []) if shape[0] == metal)}
    judge(found == {"met4", "met5"}, f"gds {net} labelled on {sorted(found)} within its abstract pins")

print(f"gds read-back: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
