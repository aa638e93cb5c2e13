import argparse
import collections
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_MASKS = {"mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"}

parser = argparse.ArgumentParser()
parser.add_argument("release")
parser.add_argument("eco")
parser.add_argument("--layer-properties", required=True)
args = parser.parse_args()
start = time.monotonic()


def kit_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        if " - " not in name or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names.setdefault((int(layer), int(datatype)), name.split(" - ")[0].strip())
    for wanted in ("li1.drawing", "mcon.drawing", "met1.drawing", "via4.drawing", "poly.drawing"):
        if wanted not in names.values():
            sys.exit(f"{path}: no layer {wanted}")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, one expected")
    return layout, tops[0]


names = kit_names(args.layer_properties)
release, release_top = read(args.release)
eco, eco_top = read(args.eco)
if release_top.name != eco_top.name or release.dbu != eco.dbu:
    sys.exit(f"top cells {release_top.name} and {eco_top.name}, database units {release.dbu} and {eco.dbu}")
read_time = time.monotonic() - start

# cells whose own content or subtree differs, by name
differing = set()
current = [None]
diff = db.LayoutDiff()


def mark(*_):
    differing.add(current[0])


def begin_cell(cell_a, cell_b):
    current[0] = (cell_a or cell_b).name


def only_one(cell):
    differing.add(cell.name)


diff.on_begin_cell = begin_cell
for event in ("on_begin_polygon_differences", "on_begin_box_differences", "on_begin_path_differences",
              "on_begin_text_differences", "on_begin_edge_differences", "on_begin_edge_pair_differences",
              "on_begin_inst_differences", "on_bbox_differs", "on_per_layer_bbox_differs"):
    setattr(diff, event, mark)
diff.on_cell_in_a_only = only_one
diff.on_cell_in_b_only = only_one
diff.compare(release, eco, db.LayoutDiff.NoProperties | db.LayoutDiff.DontSummarizeMissingLayers)
for layout in (release, eco):
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(layout.cell(child).name in differing for child in cell.each_child_cell()):
            differing.add(cell.name)
differing.add(release_top.name)


def instance_key(instance):
    array = instance.cell_inst
    placement = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        placement += f" {array.a} {array.b} {array.na} {array.nb}"
    return instance.cell.name, placement


# top-level instances that both layouts place alike
# Flattening the whole die takes minutes. A matched instance of an unchanged cell adds the same
# shapes to both sides, so only the top cell's own shapes and the unmatched instances are
# flattened, and the exact XOR is then taken on the full flattened layouts inside the windows
# where those two parts differ, which hold every difference.
eco_keys = collections.Counter(instance_key(instance) for instance in eco_top.each_inst()
                               if instance.cell.name not in differing)
unmatched = {"release": [], "eco": []}
for instance in release_top.each_inst():
    key = instance_key(instance)
    if instance.cell.name not in differing and eco_keys[key] > 0:
        eco_keys[key] -= 1
    else:
        unmatched["release"].append(instance.cell_inst)
for instance in eco_top.each_inst():
    key = instance_key(instance)
    if instance.cell.name in differing:
        unmatched["eco"].append(instance.cell_inst)
    elif eco_keys[key] > 0:
        eco_keys[key] -= 1
        unmatched["eco"].append(instance.cell_inst)


def remainder(layout, top, instances):
    cell = layout.create_cell("mask_compare_remainder")
    for index in layout.layer_indexes():
        cell.shapes(index).insert(top.shapes(index))
    for array in instances:
        cell.insert(array)
    return cell


release_rest = remainder(release, release_top, unmatched["release"])
eco_rest = remainder(eco, eco_top, unmatched["eco"])
hierarchy_time = time.monotonic() - start - read_time


# flat shape counts from the instance counts of each cell
def flat_counts(layout, top):
    multiplicity = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not multiplicity[index]:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            multiplicity[instance.cell_index] += multiplicity[index] * size
    counts = collections.Counter()
    for index, times in multiplicity.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += times * cell.shapes(layer).size()
    return counts


release_counts = flat_counts(release, release_top)
eco_counts = flat_counts(eco, eco_top)


def texts(layout, cell, layer):
    found = collections.Counter()
    if layer is None:
        return found
    iterator = cell.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def region(layout, cell, layer, windows=None):
    if layer is None:
        return db.Region()
    if windows is None:
        return db.Region(cell.begin_shapes_rec(layer))
    return db.Region(db.RecursiveShapeIterator(layout, cell, layer, windows, True)) & windows


numbers = sorted({(info.layer, info.datatype) for layout in (release, eco) for info in layout.layer_infos()})
print(f"mask comparison: {args.release} against {args.eco}, top cell {release_top.name}, {len(numbers)} layers")
print(f"cells differing in content: {len(differing)}, unmatched top instances: "
      f"{len(unmatched['release'])} release, {len(unmatched['eco'])} ECO")
print()
print(f"{'layer':8} {'kit name':18} {'release shapes':>15} {'ECO shapes':>15} {'XOR polygons':>13} "
      f"{'XOR area um2':>14} {'texts':>6}  state")

changed = []
square = release.dbu * release.dbu
for number in numbers:
    release_layer = release.find_layer(*number)
    eco_layer = eco.find_layer(*number)
    name = names.get(number, "unknown")
    candidates = region(release, release_rest, release_layer) ^ region(eco, eco_rest, eco_layer)
    result = db.Region()
    if not candidates.is_empty():
        windows = candidates.extents().merged()
        result = (region(release, release_top, release_layer, windows) ^ region(eco, eco_top, eco_layer, windows)).merged()
    release_texts = texts(release, release_rest, release_layer)
    eco_texts = texts(eco, eco_rest, eco_layer)
    text_changes = sum(((release_texts - eco_texts) + (eco_texts - release_texts)).values())
    release_shapes = release_counts[release_layer] if release_layer is not None else 0
    eco_shapes = eco_counts[eco_layer] if eco_layer is not None else 0
    differs = not result.is_empty() or text_changes or release_shapes != eco_shapes
    if differs:
        changed.append((number, name))
    print(f"{number[0]:>3}/{number[1]:<4} {name:18} {release_shapes:>15} {eco_shapes:>15} {result.count():>13} "
          f"{result.area() * square:>14.4f} {text_changes:>6}  {'changed' if differs else 'equal'}")

compare_time = time.monotonic() - start - read_time - hierarchy_time
print()
masks = sorted({name.split(".")[0] for _, name in changed})
print(f"changed layers: {' '.join(f'{name} ({n[0]}/{n[1]})' for n, name in changed) or 'none'}")
print(f"changed masks: {' '.join(masks) or 'none'}")
print(f"run time {time.monotonic() - start:.1f} s (read {read_time:.1f} s, hierarchy {hierarchy_time:.1f} s, "
      f"layers {compare_time:.1f} s)")

outside = [(number, name) for number, name in changed if name.split(".")[0] not in METAL_MASKS]
if outside:
    print("FAIL layers outside mcon, met1 to met5 and their vias changed: " +
          ", ".join(f"{name} ({number[0]}/{number[1]})" for number, name in outside))
    print("mask comparison: FAIL")
    sys.exit(1)
print("PASS only mcon, met1 to met5 and their vias changed")
print("mask comparison: PASS")
