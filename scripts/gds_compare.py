# ----------------------------------------------------------------------------
# gds_compare.py
# Layer-by-layer comparison of two releases' GDS
# ----------------------------------------------------------------------------

"""Usage: gds_compare.py [--may-change LAYERS] LAYER_MAP START FINAL

LAYERS is a comma-separated list of routing layer names (Metal1,Via1,...)
that the change may touch. Every other layer must be equal."""

import sys
from collections import Counter, defaultdict

import klayout.db as db


def fail(message):
    print(f"GDS COMPARE FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

arguments = sys.argv[1:]
may_change = set()
if arguments[:1] == ["--may-change"]:
    may_change = set(arguments[1].split(","))
    arguments = arguments[2:]
if len(arguments) != 3:
    fail(__doc__)
map_file, start_file, final_file = arguments

# Routing layers by GDS layer number, from the kit's stream map. A number
# that the map gives no routing layer belongs to the base layers.
routing = {}
with open(map_file) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit():
            name = fields[0]
            if name.startswith(("Metal", "Via", "TopMetal", "TopVia")):
                routing[int(fields[2])] = name
if not routing:
    fail(f"no routing layer in {map_file}")
unknown = may_change - set(routing.values())
if unknown:
    fail(f"unknown layers {sorted(unknown)}")


def layer_name(layer, datatype):
    return f"{routing.get(layer, 'base')} {layer}/{datatype}"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

layouts = []
for path in (start_file, final_file):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    layouts.append(layout)
start, final = layouts
if start.dbu != final.dbu:
    fail(f"database units differ: {start.dbu} and {final.dbu}")


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


start_layers = layer_keys(start)
final_layers = layer_keys(final)
all_layers = sorted(set(start_layers) | set(final_layers))


def shapes(layout, cell, layers, key):
    """The cell's own shapes on one layer, as comparable tuples"""
    if key not in layers:
        return Counter()
    found = Counter()
    for shape in cell.shapes(layers[key]).each():
        if shape.is_text():
            found[("text", shape.text.string, str(shape.text.trans))] += 1
        else:
            found[("polygon", str(shape.polygon))] += 1
    return found


def texts(cell, layers, key):
    if key not in layers:
        return Counter()
    return Counter((shape.text.string, str(shape.text.trans))
                   for shape in cell.shapes(layers[key]).each(db.Shapes.STexts))


def instance_key(instance):
    array = instance.cell_inst
    return (instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))


def instances(cell):
    return Counter(instance_key(instance) for instance in cell.each_inst())


# ----------------------------------------------------------------------------
# Cells below the top
# ----------------------------------------------------------------------------

# The library cells and macros must be the same in both files
changed = defaultdict(list)
start_cells = {cell.name: cell for cell in start.each_cell()}
final_cells = {cell.name: cell for cell in final.each_cell()}
start_top = start.top_cells()[0]
final_top = final.top_cells()[0]
if start_top.name != final_top.name:
    fail(f"top cells differ: {start_top.name} and {final_top.name}")

for name in sorted(set(start_cells) | set(final_cells)):
    if name == start_top.name:
        continue
    if name not in start_cells or name not in final_cells:
        changed["cells"].append(f"cell {name} only in {'the final' if name in final_cells else 'the start'}")
        continue
    if instances(start_cells[name]) != instances(final_cells[name]):
        changed["cells"].append(f"cell {name} has other instances")
    for key in all_layers:
        if shapes(start, start_cells[name], start_layers, key) != shapes(final, final_cells[name], final_layers, key):
            changed[key].append(f"cell {name}")


# ----------------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------------

# Instances that both files hold at the same place cancel. Those left over
# on either side join the top cell's own shapes, the routing, in each
# layer's XOR.
start_instances = instances(start_top)
final_instances = instances(final_top)
only_start = start_instances - final_instances
only_final = final_instances - start_instances
print(f"top cell {start_top.name}: {sum(start_instances.values())} instances in the start, "
      f"{sum(final_instances.values())} in the final, {sum(only_start.values())} and "
      f"{sum(only_final.values())} of them without a match")


def unmatched(cell, missing):
    left = Counter(missing)
    found = []
    for instance in cell.each_inst():
        key = instance_key(instance)
        if left[key] > 0:
            left[key] -= 1
            found.append(instance)
    return found


def layer_region(layout, top, layers, key, extra):
    region = db.Region()
    if key not in layers:
        return region
    region.insert(top.shapes(layers[key]))
    for instance in extra:
        for trans in (instance.cell_inst.each_trans() if instance.is_regular_array() else [instance.trans]):
            region.insert(db.Region(instance.cell.begin_shapes_rec(layers[key])).transformed(trans))
    return region


start_extra = unmatched(start_top, only_start)
final_extra = unmatched(final_top, only_final)
for side, extra in (("start", start_extra), ("final", final_extra)):
    names = Counter(instance.cell.name for instance in extra)
    if names:
        print(f"  only in the {side}: " + ", ".join(f"{count} {name}" for name, count in names.most_common(8)))

print()
print(f"{'layer':<22} {'xor shapes':>10} {'xor area um2':>14}  result")
for key in all_layers:
    start_region = layer_region(start, start_top, start_layers, key, start_extra)
    final_region = layer_region(final, final_top, final_layers, key, final_extra)
    difference = start_region ^ final_region
    area = difference.area() * start.dbu * start.dbu
    if not difference.is_empty():
        changed[key].append(f"xor of {difference.count()} shapes, {area:.3f} um2")
    if texts(start_top, start_layers, key) != texts(final_top, final_layers, key):
        changed[key].append("top-cell texts differ")
    result = "changed" if changed.get(key) else "equal"
    print(f"{layer_name(*key):<22} {difference.count():>10} {area:>14.3f}  {result}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

problems = list(changed["cells"])
print()
for key in all_layers:
    if not changed.get(key):
        continue
    name = routing.get(key[0])
    print(f"changed {layer_name(*key)}: {len(changed[key])} differences, first {changed[key][0]}")
    if name is None:
        problems.append(f"base layer {key[0]}/{key[1]} changed ({changed[key][0]})")
    elif name not in may_change:
        problems.append(f"{name} {key[0]}/{key[1]} changed, which the change may not touch")

if problems:
    for problem in problems[:20]:
        print(f"  {problem}")
    fail(f"{len(problems)} differences outside the layers that may change")
touched = sorted({routing[key[0]] for key in changed if key != "cells" and changed[key]})
print(f"GDS COMPARE PASS: every base layer equal; changed routing layers: {', '.join(touched) or 'none'}")
