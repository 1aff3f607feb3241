# Stream the final layout

import collections
import os
import re
import sys

import pya


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


# Read the DEF with every LEF view. A .lyt finds its LEF files from the
# DEF's folder and drops unknown vias with a warning only, so the paths are
# given here in full and the DEF's folder is not searched.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.abspath(map_file)
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")
print(f"read {def_file}", flush=True)

# Find the masters placed in the top cell
masters = {}
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_"):
        masters[cell.name] = cell

# Replace each master's LEF view with its layout from the cell GDS, one
# library at a time. Both SRAM libraries hold cells of the same name, so
# each master's tree is copied on its own rather than read into one layout.
found = collections.Counter()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    for name, cell in masters.items():
        source = library.cell(name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        found[name] += 1
    print(f"read {path}", flush=True)
missing = sorted(name for name in masters if found[name] == 0)
if missing:
    fail(f"{len(missing)} masters have no GDS, first {missing[0]}")
twice = sorted(name for name in masters if found[name] > 1)
if twice:
    fail(f"{len(twice)} masters are in more than one GDS, first {twice[0]}")
empty = sorted(name for name, cell in masters.items() if cell.is_empty())
if empty:
    fail(f"{len(empty)} masters are empty, first {empty[0]}")
print(f"{len(masters)} masters from {len(gds_files.split())} GDS files", flush=True)

# Count the vias that the DEF places, arrays of special vias included. A
# via is the name that follows a point in a route.
keywords = {"(", "+", ";", "NEW", "MASK", "RECT", "VIRTUAL"}
expected = collections.Counter()
text = open(def_file).read()
for section in re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", text, re.S | re.M):
    tokens = section.split()
    for index in range(1, len(tokens)):
        token = tokens[index]
        if tokens[index - 1] != ")" or token in keywords or not re.match(r"[A-Za-z_]", token):
            continue
        count = 1
        if tokens[index + 1:index + 2] == ["DO"]:
            count = int(tokens[index + 2]) * int(tokens[index + 4])
        expected[token] += count

# Check that every via reached the layout
placed = collections.Counter()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        placed[instance.cell.name[4:]] += instance.size()
lost = {name: count - placed[name] for name, count in expected.items() if placed[name] != count}
if lost:
    name = sorted(lost)[0]
    fail(f"{len(lost)} via types differ from the DEF, {name}: {expected[name]} in the DEF, {placed[name]} streamed")
if not expected:
    fail("the DEF places no vias")
print(f"{sum(placed.values())} vias of {len(placed)} types, as in the DEF", flush=True)

# Add the seal ring's shapes to the top cell itself
seal = pya.Layout()
seal.read(sealring)
seal_top = seal.top_cell()
for index in seal.layer_indexes():
    target = layout.layer(seal.get_info(index))
    top.shapes(target).insert(seal_top.begin_shapes_rec(index))
print(f"added the seal ring from {sealring}", flush=True)

# Write the top cell and the cells below it
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
save.write_context_info = False
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"wrote {output}", flush=True)
