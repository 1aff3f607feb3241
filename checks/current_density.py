# Supply current density

import argparse
import collections
import csv
import math
import os
import re
import sys
import traceback

parser = argparse.ArgumentParser(description="Check the current density of every supply segment and cut")
parser.add_argument("database", help="routed database (.odb) that the currents were computed on")
parser.add_argument("ir", help="folder with NET.current.csv for each supply net")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets to check")
parser.add_argument("--scale", type=float, default=1.25, help="factor on the currents of the files")
parser.add_argument("--derate", type=float, default=0.6, help="share of the LEF limit allowed")
parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"), help="technology LEF with DCCURRENTDENSITY")
arguments = parser.parse_args()

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 20.0
MARGIN = 0.0005
VIA_REACH_UM = 10.0


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{what} not found or empty: {path}")
    return path


def read_limits(path):
    """Layers in LEF order, each one's DC limit in mA/um or mA per cut, and the wires' minimum width."""
    text = re.sub(r"#[^\n]*", "", open(need_file(path, "technology LEF")).read())
    layers, kinds, limits, widths = [], {}, {}, {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append(name)
        kinds[name] = kind.group(1)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE)
        if width:
            widths[name] = float(width.group(1))
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density is None:
            continue
        try:
            limits[name] = float(density.group(1))
        except ValueError:
            raise CheckError(f"{path}: {name} gives DCCURRENTDENSITY as a table, which is not read")
    return layers, kinds, limits, widths


class Shapes:
    """Rectangles of one net on one layer, in um, binned by tile."""

    def __init__(self):
        self.tiles = collections.defaultdict(list)

    def add(self, box, item=None):
        x0, y0, x1, y1 = box
        for column in range(int(x0 // TILE_UM), int(x1 // TILE_UM) + 1):
            for row in range(int(y0 // TILE_UM), int(y1 // TILE_UM) + 1):
                self.tiles[(column, row)].append(box if item is None else item)

    def near(self, x0, y0, x1, y1):
        found = {}
        for column in range(int(min(x0, x1) // TILE_UM), int(max(x0, x1) // TILE_UM) + 1):
            for row in range(int(min(y0, y1) // TILE_UM), int(max(y0, y1) // TILE_UM) + 1):
                for item in self.tiles.get((column, row), ()):
                    found[id(item)] = item
        return found.values()


def inside(box, x, y):
    return box[0] - MARGIN <= x <= box[2] + MARGIN and box[1] - MARGIN <= y <= box[3] + MARGIN


def um_box(rect, unit):
    return (rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit)


def read_net(block, net, unit):
    """Metal shapes by layer, and the vias with their cut count, of one supply net."""
    metal = collections.defaultdict(Shapes)
    vias = collections.defaultdict(Shapes)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                metal[sbox.getTechLayer().getName()].add(um_box(sbox, unit))
                continue
            via = sbox.getBlockVia() or sbox.getTechVia()
            x, y = sbox.getViaXY()
            cuts, layers = 0, {}
            for box in via.getBoxes():
                layer = box.getTechLayer()
                placed = ((box.xMin() + x) / unit, (box.yMin() + y) / unit, (box.xMax() + x) / unit, (box.yMax() + y) / unit)
                if layer.getType() == "CUT":
                    cuts += 1
                else:
                    metal[layer.getName()].add(placed)
                    layers[layer.getName()] = placed
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            entry = {"name": via.getName(), "cuts": cuts, "bottom": layers[bottom], "top": layers[top],
                     "center": (x / unit, y / unit), "rows": 0}
            vias[(bottom, top)].add(um_box(sbox, unit), entry)
    pins = 0
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                metal[layer.getName()].add(um_box(rect, unit))
                pins += 1
    return metal, vias, pins


def segment_width(shapes, x0, y0, x1, y1):
    """Narrowest cross-section of the net's metal along a segment, in um.

    The cross-section at a point is taken as the widest rectangle there. A
    segment that leaves the metal is judged on the part that lies on it, and
    is counted.
    """
    found = shapes.near(x0, y0, x1, y1)
    if x0 != x1 and y0 != y1:
        for x, y in (((x0 + x1) / 2, (y0 + y1) / 2), (x0, y0), (x1, y1)):
            widths = [min(box[2] - box[0], box[3] - box[1]) for box in found if inside(box, x, y)]
            if widths:
                return max(widths), (x, y) != ((x0 + x1) / 2, (y0 + y1) / 2)
        return None, True
    horizontal = y0 == y1
    low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
    line = y0 if horizontal else x0
    spans = []
    for box in found:
        along = (box[0], box[2]) if horizontal else (box[1], box[3])
        across = (box[1], box[3]) if horizontal else (box[0], box[2])
        if across[0] - MARGIN <= line <= across[1] + MARGIN and along[0] <= high + MARGIN and along[1] >= low - MARGIN:
            spans.append((along[0] - MARGIN, along[1] + MARGIN, across[1] - across[0]))
    if low == high:
        widths = [width for start, end, width in spans if start <= low <= end]
        return (max(widths), False) if widths else (None, True)
    points = sorted({low, high} | {value for start, end, _ in spans for value in (start, end) if low < value < high})
    narrowest, off = None, False
    for start, end in zip(points, points[1:]):
        middle = (start + end) / 2
        widths = [width for first, last, width in spans if first <= middle <= last]
        if not widths:
            off = True
            continue
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest, off


def distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def find_via(vias, bottom, top, bottom_point, top_point):
    """The via under a row joining two layers.

    The grid model joins a via to the nearest node of the wire on each of
    its layers, which can lie a few um beyond the via's own metal. The via
    nearest to both nodes is taken.
    """
    if (bottom, top) not in vias:
        return None
    (x0, y0), (x1, y1) = bottom_point, top_point
    candidates = []
    for via in vias[(bottom, top)].near(min(x0, x1) - VIA_REACH_UM, min(y0, y1) - VIA_REACH_UM,
                                        max(x0, x1) + VIA_REACH_UM, max(y0, y1) + VIA_REACH_UM):
        gap = distance(via["bottom"], x0, y0) + distance(via["top"], x1, y1)
        if gap <= VIA_REACH_UM:
            candidates.append((gap, id(via), via))
    return min(candidates)[2] if candidates else None


def check_net(block, unit, net_name, path, layers, kinds, limits, widths):
    need_file(path, f"current file of {net_name}")
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"{net_name} is not a net of the database")

    # Collect the net's metal and vias
    metal, vias, pins = read_net(block, net, unit)
    count = sum(len({id(item) for items in index.tiles.values() for item in items}) for index in vias.values())
    say(f"{net_name}: {len(metal)} metal layers, {count} vias, {pins} pin shapes")

    # Read the rows
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if header != HEADER:
            raise CheckError(f"{path}: header {header} is not {HEADER}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(HEADER):
                    raise ValueError(f"{len(fields)} fields")
                first, second = fields[0].strip(), fields[3].strip()
                x0, y0, x1, y1, current = (float(fields[index]) for index in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                    raise ValueError("a value is not a finite number")
                current = abs(current)
            except ValueError as error:
                raise CheckError(f"{path}:{number}: unreadable row ({error}): {','.join(fields)}")
            rows.append((number, first, x0, y0, second, x1, y1, current))
    if not rows:
        raise CheckError(f"{path} has no rows")
    say(f"{net_name}: {len(rows)} rows in {path}")

    # Place each row on a wire or a via
    placed = []
    leaving = stray = 0
    for number, first, x0, y0, second, x1, y1, current in rows:
        for layer in (first, second):
            if layer not in kinds:
                raise CheckError(f"{path}:{number}: {layer} is not a layer of the technology LEF")
        if first == second:
            width, off = segment_width(metal[first], x0, y0, x1, y1) if first in metal else (None, True)
            leaving += off
            if not width:
                # Judge a segment that lies off the net's metal at the
                # layer's minimum width, which can only overstate it.
                if first not in widths:
                    raise CheckError(f"{path}:{number}: no {net_name} metal on {first} at ({x0}, {y0}), and no minimum width")
                width = widths[first]
                stray += 1
            placed.append((number, first, current, width, (x0, y0)))
            continue
        low, high = sorted((first, second), key=layers.index)
        if layers.index(high) - layers.index(low) != 2 or kinds[layers[layers.index(low) + 1]] != "CUT":
            raise CheckError(f"{path}:{number}: {first} and {second} are not joined by one cut layer")
        low_point, high_point = ((x0, y0), (x1, y1)) if low == first else ((x1, y1), (x0, y0))
        via = find_via(vias, low, high, low_point, high_point)
        if via is None:
            raise CheckError(f"{path}:{number}: no {net_name} via from {low} at {low_point} to {high} at {high_point}")
        via["rows"] += 1
        placed.append((number, layers[layers.index(low) + 1], current, via, low_point))

    if leaving:
        say(f"{net_name}: {leaving} segments leave the net's metal, {stray} of them wholly, "
            f"judged on the metal they touch or else at the layer's minimum width")

    # Judge each segment and cut against the derated limit
    worst = {}
    over = 0
    for number, layer, current, size, point in placed:
        if layer not in limits:
            raise CheckError(f"{path}:{number}: {layer} has no DCCURRENTDENSITY in the technology LEF")
        allowed = arguments.derate * limits[layer]
        milliamperes = current * 1000.0 * arguments.scale
        if kinds[layer] == "CUT":
            # A via array that the grid model joins at several nodes gives
            # each of them an equal share of its cuts.
            density = milliamperes * size["rows"] / size["cuts"]
            group = (layer, size["name"])
            unit_text = "mA/cut"
        else:
            density = milliamperes / size
            group = (layer, "wires")
            unit_text = "mA/um"
        utilization = density / allowed
        if utilization > 1.0:
            over += 1
        if group not in worst or utilization > worst[group][0]:
            worst[group] = (utilization, density, allowed, unit_text, point, number)

    # Report the worst of each layer and via type
    say(f"{net_name}: worst segment of each layer and via type, at {arguments.scale:g} times the currents, "
        f"against {100 * arguments.derate:g}% of the LEF limits")
    say(f"  {'layer':<10} {'type':<34} {'density':>12} {'allowed':>12} {'use':>7}  location (row)")
    for (layer, kind), (utilization, density, allowed, unit_text, point, number) in sorted(
            worst.items(), key=lambda item: (layers.index(item[0][0]), item[0][1])):
        verdict = "OVER" if utilization > 1.0 else ""
        say(f"  {layer:<10} {kind:<34} {density:>8.4f} {unit_text:<6} {allowed:>5.2f} {unit_text:<6} "
            f"{100 * utilization:>6.1f}%  ({point[0]:.3f}, {point[1]:.3f}) ({number}) {verdict}")
    return over, len(placed)


def main():
    try:
        from openroad import Design, Tech
    except ImportError:
        raise CheckError("the OpenROAD Python modules are missing: run the script with openroad -python")

    # Read the DC limits
    layers, kinds, limits, widths = read_limits(arguments.tech_lef)
    say(f"DC limits of {arguments.tech_lef}: " + ", ".join(f"{layer} {limits[layer]:g}" for layer in layers if layer in limits))

    # Read the database
    need_file(arguments.database, "database")
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{arguments.database} holds no design")
    unit = block.getDbUnitsPerMicron()

    # Check each supply net
    failed = []
    for net_name in arguments.nets:
        path = os.path.join(arguments.ir, f"{net_name}.current.csv")
        over, total = check_net(block, unit, net_name, path, layers, kinds, limits, widths)
        say(f"{net_name}: {over} of {total} segments and vias over the derated limit")
        if over:
            failed.append(net_name)
    if failed:
        raise CheckError(f"over the derated limit on {', '.join(failed)}")


try:
    main()
except CheckError as error:
    say(f"current_density FAIL: {error}")
    sys.exit(1)
except Exception as error:
    traceback.print_exc()
    say(f"current_density FAIL: {type(error).__name__}: {error}")
    sys.exit(1)
say("current_density PASS")
