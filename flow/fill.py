# Metal, active and poly fill

import sys
import time

import pya


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


# Read the coverage limits in percent
window_min = float(globals().get("window_min", 28.0))
window_max = float(globals().get("window_max", 70.0))
global_max = float(globals().get("global_max", 55.0))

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

# Find the chip outline the density windows start from
chip = shapes_of([(189, 0)]).bbox()
if chip.empty():
    chip = shapes_of([(39, 4)]).bbox()
if chip.empty():
    chip = top.bbox()

# Step the 800 um windows by 400 um from the lower left corner. Where the
# steps stop short of the top or right edge, the density deck adds a row or
# column flush with that edge, and so does this.
window_size = micron(800)
window_step = micron(400)


def window_starts(low, high):
    """Lower or left edges of the windows between the chip's edges."""
    count = max(1 + (high - low - window_size) // window_step, 1)
    result = [low + number * window_step for number in range(count)]
    if high > result[-1] + window_size:
        result.append(high - window_size)
    return result


windows = [pya.Box(x, y, x + window_size, y + window_size) & chip
           for x in window_starts(chip.left, chip.right) for y in window_starts(chip.bottom, chip.top)]
print(f"chip {chip.to_dtype(dbu)}, {len(windows)} density windows", flush=True)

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


def place(area, keep_out, patterns):
    """Boxes of each pattern in turn over the area, each around the keep-out
    and what the ones before it placed. Returns the boxes and the keep-out
    grown by them."""
    keep_out = keep_out + (pya.Region(area.bbox().enlarged(micron(10), micron(10))) - area)
    placed = pieces()
    for width, height, step_x, step_y, origin_y, space in patterns:
        boxes = grid(area, width, height, step_x, step_y, origin_y).not_interacting(keep_out)
        placed.insert(boxes)
        keep_out = keep_out + boxes.sized(micron(space))
    return placed, keep_out


def gaps(area, keep_out, pitch, space):
    """Polygons over what the keep-out leaves of the area, cut into squares
    of the pitch less the space and opened to the 1 um fill width."""
    half = micron(0.5)
    free = (area - keep_out).sized(-half).sized(half)
    cells = grid(area, pitch - space, pitch - space, pitch, pitch)
    result = (free & cells).sized(-half).sized(half)

    # Drop the pieces that still break a rule. Opening a staircase leaves
    # diagonal necks under 1 um, and opening a thin bridge leaves two
    # pieces closer than 0.42 um.
    errors = result.width_check(micron(1.0)).polygons(1) + result.space_check(micron(0.42)).polygons(1)
    return result.not_interacting(errors)


def write(name, layer, boxes):
    """Write the shapes on the layer's fill purpose."""
    top.shapes(layout.layer(layer[0], 22)).insert(boxes)
    share = 100 * boxes.area() / inside.area()
    print(f"{name}: {share:.1f}% of the die filled, {time.time() - start:.0f} s", flush=True)


def fill(name, layer, margin, keep_out, patterns):
    """Fill the seal ring's opening, less the margin, with the patterns."""
    boxes, _ = place(inside.sized(-micron(margin)), keep_out, patterns)
    write(name, layer, boxes)


class TileAreas(pya.TileOutputReceiver):
    """Collects the area of each tile, split at the cut lines."""

    def __init__(self, quarters):
        self.quarters = quarters
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        for quarter, area in zip(self.quarters, obj):
            piece = tile & quarter
            if not piece.empty() and piece.area() > 0:
                self.areas[(piece.left, piece.bottom, piece.right, piece.top)] = area


def tile_areas(expression, **inputs):
    """Area of the expression in each tile of the window step, with the
    tiles split where the last row and column of windows begin, so that
    every window is made of whole pieces. Inputs are regions, or layer
    indexes read from the whole tree."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 4
    processor.frame = chip.to_dtype(dbu)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    processor.tile_size(window_step * dbu, window_step * dbu)
    for variable, source in inputs.items():
        if source is None:
            processor.input(variable, pya.Region())
        elif isinstance(source, pya.Region):
            processor.input(variable, source)
        else:
            processor.input(variable, layout, top.cell_index(), source)

    # Split the tiles where the last row and column of windows begin
    cut_x = windows[-1].left
    cut_y = windows[-1].bottom
    quarters = [pya.Box(chip.left, chip.bottom, cut_x, cut_y), pya.Box(cut_x, chip.bottom, chip.right, cut_y),
                pya.Box(chip.left, cut_y, cut_x, chip.top), pya.Box(cut_x, cut_y, chip.right, chip.top)]
    for number, quarter in enumerate(quarters):
        processor.var(f"quarter{number}", quarter)
    receiver = TileAreas(quarters)
    processor.output("areas", receiver)
    processor.queue(f"var covered = ({expression}) & _tile; "
                    "_output(areas, [covered.area(quarter0), covered.area(quarter1), "
                    "covered.area(quarter2), covered.area(quarter3)])")
    processor.execute("tile areas")
    return receiver.areas


def coverage(drawn, boxes):
    """Share of the chip and of each density window that the drawn pieces'
    areas and the fill boxes cover. Fill keeps clear of the drawn shapes,
    so the two areas add."""
    covered = tile_areas("fill", fill=boxes)
    for piece, area in drawn.items():
        covered[piece] = covered.get(piece, 0) + area
    total = sum(covered.values()) / chip.area()
    shares = []
    for window in windows:
        area = sum(area for piece, area in covered.items() if pya.Box(*piece).inside(window))
        shares.append((window, area / window.area()))
    return total, shares


def show(window):
    """The window's corners in whole microns."""
    box = window.to_dtype(dbu)
    return f"({box.left:.0f},{box.bottom:.0f};{box.right:.0f},{box.top:.0f})"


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
dense_patterns = [(3.0, 3.0, 4.0, 4.0, 0.0, 0.5)]
for name, layer, patterns in metals:
    wires = shapes_of([layer, (layer[0], 2)], cells=vias + fill_indexes)
    keep_out = (wires.sized(micron(0.5)) + outlines(layer).sized(micron(0.5)) + transistors.sized(micron(1.0))
                + shapes_of([(layer[0], 23), (layer[0], 24), (160, 0)]))
    area = inside.sized(-micron(1.0))
    boxes, _ = place(area, keep_out, patterns)

    # Measure the windows with the normal pattern
    drawn = tile_areas("drawn - slits", drawn=layout.find_layer(*layer), slits=layout.find_layer(layer[0], 24))
    total, shares = coverage(drawn, boxes)
    low = [window for window, share in shares if 100 * share < window_min]
    print(f"{name}: {len(low)} of {len(windows)} windows under {window_min:g}%, {time.time() - start:.0f} s", flush=True)

    # Refill the tiles of the sparse windows densely. Their wires leave
    # few gaps wide enough for a square, so the squares are followed by
    # polygons that take the shape of the gaps.
    if low:
        dense = pya.Region([pya.Polygon(window) for window in low]).merged() & area
        boxes = boxes.not_interacting(dense)
        dense_boxes, dense_keep_out = place(dense, keep_out + boxes.sized(micron(0.5)), dense_patterns)
        boxes.insert(dense_boxes)
        boxes.insert(gaps(dense, dense_keep_out, 5.0, 0.5))
        total, shares = coverage(drawn, boxes)
        print(f"{name}: dense fill over {dense.area() * dbu * dbu / 1e6:.2f} mm2, {time.time() - start:.0f} s", flush=True)

    # Check the density limits
    lowest = min(shares, key=lambda item: item[1])
    highest = max(shares, key=lambda item: item[1])
    print(f"{name}: {100 * total:.1f}% of the chip, windows {100 * lowest[1]:.1f}% at {show(lowest[0])} "
          f"to {100 * highest[1]:.1f}% at {show(highest[0])}", flush=True)
    problems = [f"{name} window {show(window)} at {100 * share:.1f}%, under {window_min:g}%"
                for window, share in shares if 100 * share < window_min]
    problems += [f"{name} window {show(window)} at {100 * share:.1f}%, over {window_max:g}%"
                 for window, share in shares if 100 * share > window_max]
    if 100 * total > global_max:
        problems.append(f"{name} at {100 * total:.1f}% of the chip, over {global_max:g}%")
    for problem in problems:
        print(f"ERROR: {problem}", flush=True)
    if problems:
        fail(f"{name} fill misses {len(problems)} density limits")
    write(name, layer, boxes)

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
