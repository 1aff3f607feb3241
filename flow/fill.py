# Metal, active and poly fill

import sys
import time

import pya


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


layout = pya.Layout()
layout.read(input_file)
top = layout.cell(design)
if top is None:
    fail(f"{input_file} has no cell {design}")
dbu = layout.dbu


def micron(value):
    return int(round(value / dbu))


def pieces():
    """An empty region that keeps its shapes apart. Keep-outs are merged
    into row-long polygons otherwise, and checks against them are slow."""
    region = pya.Region()
    region.merged_semantics = False
    return region


def shapes_of(layers, cells=None):
    """Flat shapes of the layers, from the top cell and the given cells only,
    or from the whole tree."""
    result = pieces()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if cells is not None:
            shapes.unselect_all_cells()
            shapes.select_cells([top.cell_index()] + cells)
        result.insert(shapes)
    return result


def grid(area, width, height, step_x, step_y, origin_y=0):
    """Boxes of one size at a fixed pitch over the area's bounding box."""
    box = area.bbox()
    left = box.left - box.left % micron(step_x)
    bottom = box.bottom - (box.bottom - micron(origin_y)) % micron(step_y)
    columns = (box.right - left) // micron(step_x) + 1
    rows = (box.top - bottom) // micron(step_y) + 1
    pattern = pya.Layout()
    pattern.dbu = dbu
    cell = pattern.create_cell("pattern")
    tile = pattern.create_cell("tile")
    tile.shapes(pattern.layer(0, 0)).insert(pya.Box(0, 0, micron(width), micron(height)))
    cell.insert(pya.CellInstArray(tile.cell_index(), pya.Trans(left, bottom), pya.Vector(micron(step_x), 0),
                                  pya.Vector(0, micron(step_y)), columns, rows))
    boxes = pya.Region()
    boxes.insert(cell.begin_shapes_rec(pattern.layer(0, 0)))
    return boxes


start = time.time()

# Find the fill area inside the seal ring
seal = shapes_of([(39, 0)], cells=[]).merged()
inside = seal.holes()
if inside.count() != 1:
    fail(f"expected one seal ring with one opening, found {inside.count()} openings")
print(f"seal ring opening {inside.bbox().to_dtype(dbu)}", flush=True)

# Sort the placed masters. Fill cells hold only supply rails above the
# device layers, so their shapes are kept out rather than their outlines.
fill_masters = set(fill_cells.split())
masters = {}
vias = []
rows = None
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        vias.append(cell.cell_index())
        continue
    masters.setdefault(cell.cell_index(), []).append(instance.bbox())
    if rows is None and cell.name in fill_masters:
        rows = instance.bbox(layout.find_layer(189, 4))
print(f"{sum(len(boxes) for boxes in masters.values())} instances of {len(masters)} masters", flush=True)
if rows is None:
    fail("no fill cell placed, so the rows are unknown")
row_height = rows.height() * dbu
row_origin = rows.bottom * dbu
fill_indexes = [index for index in masters if layout.cell(index).name in fill_masters]


def outlines(layer=None):
    """Outlines of the instances whose master has shapes on the layer."""
    result = pieces()
    index = None if layer is None else layout.find_layer(*layer)
    for master, boxes in masters.items():
        if layer is not None and master in fill_indexes:
            continue
        if index is not None and layout.cell(master).bbox(index).empty():
            continue
        for box in boxes:
            result.insert(box)
    return result


def fill(name, layer, margin, keep_out, patterns):
    """Fill the seal ring's opening, less the margin, with each pattern in
    turn, each around the keep-out and what the ones before it placed, and
    write the shapes on the layer's fill purpose."""
    area = inside.sized(-micron(margin))
    keep_out = keep_out + (pya.Region(area.bbox().enlarged(micron(10), micron(10))) - area)
    target = top.shapes(layout.layer(layer[0], 22))
    total = 0.0
    for width, height, step_x, step_y, origin_y, space in patterns:
        boxes = grid(area, width, height, step_x, step_y, origin_y).not_interacting(keep_out)
        target.insert(boxes)
        total += boxes.area()
        keep_out = keep_out + boxes.sized(micron(space))
    share = 100 * total / inside.area()
    print(f"{name}: {share:.1f}% of the die filled, {time.time() - start:.0f} s", flush=True)


# Keep the device layers off every cell and away from the seal ring
transistors = shapes_of([(26, 0)])
device_keep_out = outlines().sized(micron(1.5)) + transistors.sized(micron(1.1))

# Fill active and poly in one tile, side by side, so that poly fill never
# crosses active fill
fill("Activ", (1, 0), 5.0, device_keep_out + shapes_of([(1, 23)]), [(4.4, 3.2, 5.4, 5.2, 0.0, 0.42)])
fill("GatPoly", (5, 0), 5.0, device_keep_out + shapes_of([(5, 23)]), [(4.4, 1.0, 5.4, 5.2, 3.7, 0.8)])

# Fill Metal1 to Metal5 around the routing and the cells that use each
# layer. Metal1 takes one square a row, between the fill cells' rails.
# Metal3 to Metal5 take a sparser pattern, since the Metal2 pattern took
# Metal5 past the 60% maximum even before routing.
metals = [("Metal1", (8, 0), [(2.0, 2.0, 2.6, row_height, row_origin + (row_height - 2.0) / 2, 0.5)]),
          ("Metal2", (10, 0), [(3.0, 3.0, 4.0, 4.0, 0.0, 0.5), (1.0, 1.0, 1.6, 1.6, 0.0, 0.5)]),
          ("Metal3", (30, 0), [(2.0, 2.0, 3.6, 3.6, 0.0, 0.5)]),
          ("Metal4", (50, 0), [(2.0, 2.0, 3.6, 3.6, 0.0, 0.5)]),
          ("Metal5", (67, 0), [(2.0, 2.0, 3.6, 3.6, 0.0, 0.5)])]
for name, layer, patterns in metals:
    wires = shapes_of([layer, (layer[0], 2)], cells=vias + fill_indexes)
    keep_out = (wires.sized(micron(0.5)) + outlines(layer).sized(micron(0.5)) + transistors.sized(micron(1.0))
                + shapes_of([(layer[0], 23), (layer[0], 24), (160, 0)]))
    fill(name, layer, 1.0, keep_out, patterns)

# Fill the top metals. Their fill is at least 5 um wide and 3 um apart, and
# a space of exactly 3 um gives false markers, so 3.05 is kept.
for name, layer in (("TopMetal1", (126, 0)), ("TopMetal2", (134, 0))):
    wires = shapes_of([layer, (layer[0], 2)], cells=vias)
    keep_out = (wires.sized(micron(3.05)) + outlines(layer).sized(micron(3.05)) + transistors.sized(micron(4.9))
                + shapes_of([(layer[0], 23), (layer[0], 24), (160, 0)]))
    fill(name, layer, 3.05, keep_out, [(5.0, 10.0, 8.05, 13.05, 0.0, 3.05)])

# Write the filled layout
save = pya.SaveLayoutOptions()
save.write_context_info = False
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"wrote {output}", flush=True)
