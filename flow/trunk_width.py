# Core clock trunk at full width
#
# Usage: openroad -python -exit flow/trunk_width.py, once for each pass
# Environment: BUILD_DIR, REPORT_DIR, THREADS, TRUNK_INPUT and TRUNK_OUTPUT
# (stage names), TRUNK_PASS (1, 2, ...), TRUNK_HALO and TRUNK_ZONE (um),
# TRUNK_NUDGE (sites), TRUNK_NOTCH (0, 1 or 2),
# TRUNK_ITERATIONS, MIN_LAYER, MAX_LAYER, GRT_ADJUST_METAL2,
# GRT_ADJUST_METAL3, FINAL_ADJUST_UPPER, FILL_CELLS.
# Exit status 3: the pass left router markers and added their zones or the
# cells to move beside them.
#
# The detailed router draws a net with a non-default rule at the layer's
# minimum width within three tracks of each cell pin (its pin-access taper,
# AUTO_TAPER_NDR_NETS, which this OpenROAD build exposes in neither Tcl nor
# Python). This stage writes each trunk net's wire again with the
# clock_trunk rule on every path, so that the tapers come out at the rule's
# width, and then routes afresh the other nets whose wires come near a
# widened taper. While they route, the trunk is held as special wiring, so
# that the router keeps clear of it and cannot taper it again; afterwards
# the trunk gets its own wires back. Where a pass leaves a router marker
# after TRUNK_ITERATIONS of the router's iterations, the next pass starts
# again from the input with the tapers near each such marker left as the
# router drew them, unless a cell off the trunk has a pin of the marker's
# other net within TRUNK_ZONE of it: then the next pass moves that cell
# away with TRUNK_NUDGE sites of padding on each side, its nets routed
# afresh too, and widens the tapers there again. A marker whose cells were
# moved in an earlier pass, or every marker if TRUNK_NUDGE is 0, gets a
# zone. Before it routes, a pass can look for notches that the widened
# tapers leave within their own nets (TRUNK_NOTCH): 1 keeps such a taper
# narrow, 2 fills the gap with a patch of the net's own metal, as the
# router's own patches are drawn, and keeps a taper narrow only where three
# rounds of patches leave a notch. The Makefile stops after
# TRUNK_PASSES passes. flow/trunk_list.tcl writes the trunk's
# names and the input's DEF, from which the wires' patches are read, since
# the Python binding cannot read a patch from the database
# (dbWireDecoder.getRect takes output arguments).

import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
reports = os.environ["REPORT_DIR"]
source = os.environ["TRUNK_INPUT"]
output = os.environ["TRUNK_OUTPUT"]
halo_um = float(os.environ["TRUNK_HALO"])
pass_number = int(os.environ["TRUNK_PASS"])

names = open(f"{build}/{source}_trunk.txt").read().split()
if not names:
    sys.exit(f"{build}/{source}_trunk.txt lists no trunk net")
trunk_names = set(names)

# Patches of the trunk's nets from the DEF, in the wire's order: relative
# to the routing point before them (for the rewrite), and absolute with
# their layer (for the special wiring)
patch_offsets = {}
patch_boxes = {}
current = None
in_nets = False
point_patch = re.compile(r"(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
for line in open(f"{build}/{source}.def"):
    if line.startswith("NETS "):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    if line.startswith("    - "):
        current = line.split()[1]
        if current in trunk_names:
            patch_offsets[current] = []
            patch_boxes[current] = []
        continue
    if current not in trunk_names or "RECT" not in line:
        continue
    match = point_patch.search(line)
    if match is None:
        sys.exit(f"{current}: patch not understood: {line.strip()}")
    layer = match.group(1)
    x, y, dx1, dy1, dx2, dy2 = (int(value) for value in match.groups()[1:])
    patch_offsets[current].append((dx1, dy1, dx2, dy2))
    patch_boxes[current].append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
missing = trunk_names - set(patch_offsets)
if missing:
    sys.exit(f"{len(missing)} trunk nets not in the DEF, {sorted(missing)[0]} first")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/{source}.odb")
block = design.getBlock()
db_tech = block.getDataBase().getTech()
rule = block.findNonDefaultRule("clock_trunk")
if rule is None:
    sys.exit("no clock_trunk rule in the database")
halo = int(round(halo_um * block.getDbUnitsPerMicron()))
D = odb.dbWireDecoder


def wire_shapes(wire):
    """Segments as (layer, box) and vias as (via, x, y, bottom, top, box)."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, piece.point.x(), piece.point.y(),
                               via.getBottomLayer().getName(), via.getTopLayer().getName(), box))
            else:
                shapes.append(("wire", shape.getTechLayer().getName(), box))
    return shapes


def decode(net):
    """The net's wire as encoder steps. A path that the router drew without
    the rule (a taper) has no RULE opcode after it."""
    wire = net.getWire()
    name = net.getName()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    patches = 0
    opcode = decoder.next()
    while opcode != D.END_DECODE:
        index = decoder.getJunctionId()
        if opcode == D.PATH:
            steps.append(["path", index, decoder.getLayer(), decoder.getWireType(), True])
        elif opcode == D.JUNCTION:
            steps.append(["junction", index, decoder.getJunctionValue(), decoder.getWireType(), decoder.getLayer(), True])
        elif opcode == D.SHORT:
            steps.append(["short", index, decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()])
        elif opcode == D.VWIRE:
            steps.append(["vwire", index, decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()])
        elif opcode == D.POINT:
            steps.append(["point", index, decoder.getPoint()])
        elif opcode == D.POINT_EXT:
            steps.append(["point", index, decoder.getPoint_ext()])
        elif opcode == D.VIA:
            steps.append(["via", index, decoder.getVia()])
        elif opcode == D.TECH_VIA:
            steps.append(["tech_via", index, decoder.getTechVia()])
        elif opcode == D.RECT:
            if patches >= len(patch_offsets[name]):
                sys.exit(f"{name}: more patches in the wire than in the DEF")
            steps.append(["rect", index, patch_offsets[name][patches]])
            patches += 1
        elif opcode == D.ITERM:
            steps.append(["iterm", index, decoder.getITerm()])
        elif opcode == D.BTERM:
            steps.append(["bterm", index, decoder.getBTerm()])
        elif opcode == D.RULE:
            if not steps or steps[-1][0] not in ("path", "junction"):
                sys.exit(f"{name}: a rule that follows no path")
            steps[-1][-1] = False
        else:
            sys.exit(f"{name}: opcode {opcode} not handled")
        opcode = decoder.next()
    if patches != len(patch_offsets[name]):
        sys.exit(f"{name}: {patches} patches in the wire, {len(patch_offsets[name])} in the DEF")
    # The points of each path, for its place
    path_points = None
    for step in steps:
        if step[0] in ("path", "junction"):
            path_points = []
            step.append(path_points)
        elif step[0] == "point" and path_points is not None:
            path_points.append(step[2][:2])
    return steps


def near_zone(points, zones):
    if not points:
        return False
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    for zone in zones:
        if min(xs) <= zone[2] and zone[0] <= max(xs) and min(ys) <= zone[3] and zone[1] <= max(ys):
            return True
    return False


def encode(net, steps, zones, fills=()):
    """Write the wire again with the rule on every path, but for the tapers
    that come near one of the zones, which stay as the router drew them,
    and add each fill (layer, box) as a patch on a path of its own.
    Returns the number of tapers kept."""
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    junctions = {}
    kept = 0
    for step in steps:
        kind = step[0]
        if kind in ("path", "junction"):
            layer = step[2] if kind == "path" else step[4]
            layer_rule = rule.getLayerRule(layer)
            taper = step[-2]
            if taper and near_zone(step[-1], zones):
                layer_rule = None
                kept += 1
            start = step[2] if kind == "path" else junctions[step[2]]
            if layer_rule is None:
                encoder.newPath(start, step[3])
            else:
                encoder.newPath(start, step[3], layer_rule)
        elif kind == "short":
            encoder.newPathShort(junctions[step[2]], step[3], step[4])
        elif kind == "vwire":
            encoder.newPathVirtualWire(junctions[step[2]], step[3], step[4])
        elif kind == "point":
            junctions[step[1]] = encoder.addPoint(*step[2])
        elif kind == "via":
            junctions[step[1]] = encoder.addVia(step[2])
        elif kind == "tech_via":
            junctions[step[1]] = encoder.addTechVia(step[2])
        elif kind == "rect":
            encoder.addRect(*step[2])
        elif kind == "iterm":
            encoder.addITerm(step[2])
        elif kind == "bterm":
            encoder.addBTerm(step[2])
    wire_type = next(step[3] for step in steps if step[0] == "path")
    for layer, box in fills:
        encoder.newPath(db_tech.findLayer(layer), wire_type)
        encoder.addPoint(box[0], box[1])
        encoder.addRect(0, 0, box[2] - box[0], box[3] - box[1])
    encoder.end()
    return kept


def grown_segments(zones):
    """Write every trunk wire again and list the segments that grew."""
    grown = []
    kept = 0
    for net in trunk:
        name = net.getName()
        kept += encode(net, trunk_steps[name], zones)
        after = wire_shapes(net.getWire())
        before = drawn_shapes[name]
        if len(before) != len(after):
            sys.exit(f"{name}: {len(before)} shapes before the rewrite, {len(after)} after")
        for old, new in zip(before, after):
            if old[0] != new[0] or old[1] != new[1]:
                sys.exit(f"{name}: the rewrite changed a shape's layer or via")
            if new[0] == "wire" and new[2] != old[2]:
                grown.append((name, new[1], new[2]))
        widened_shapes[name] = after
    return grown, kept


def add_fills(fills):
    """Write the wires of the nets with notch fills again, the fills added
    as patches after the wire's paths."""
    for net in trunk:
        name = net.getName()
        if fills.get(name):
            encode(net, trunk_steps[name], zones, fills[name])
            widened_shapes[name] = wire_shapes(net.getWire())


def write_grown(grown, kept, path):
    with open(path, "w") as listing:
        listing.write(f"# Trunk segments widened from a pin-access taper: net, layer, box in DBU; {kept} tapers kept\n")
        for name, layer, box in grown:
            listing.write(f"{name} {layer} {box[0]} {box[1]} {box[2]} {box[3]}\n")


# Read the trunk as the router drew it
trunk = []
trunk_steps = {}
drawn_shapes = {}
widened_shapes = {}
for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"{name}: no routed net")
    if net.getNonDefaultRule() is None or net.getNonDefaultRule().getName() != "clock_trunk":
        sys.exit(f"{name}: trunk net without the clock_trunk rule")
    trunk.append(net)
    trunk_steps[name] = decode(net)
    drawn_shapes[name] = wire_shapes(net.getWire())
tapers = sum(1 for name in names for step in trunk_steps[name] if step[0] in ("path", "junction") and step[-2])
print(f"{len(trunk)} trunk nets with {tapers} tapered paths")

# Zones in DBU where the tapers stay as the router drew them. The first
# are a macro's pins on the trunk: a widened taper there comes within the
# spacing rule of the macro's next pins, which the router does not judge
# between a held wire and a macro (sign-off's routing check found 20 such
# markers when they were widened). The others are from the markers of
# earlier passes.
zone = int(round(float(os.environ["TRUNK_ZONE"]) * block.getDbUnitsPerMicron()))
zones = []
for net in trunk:
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            box = iterm.getBBox()
            zones.append((box.xMin() - zone, box.yMin() - zone, box.xMax() + zone, box.yMax() + zone))
print(f"{len(zones)} macro pins on the trunk")
zone_file = f"{reports}/{output}_zones.txt"
nudges = []
if pass_number > 1:
    if not os.path.exists(zone_file):
        sys.exit(f"pass {pass_number} without {zone_file}")
    for line in open(zone_file):
        if line.startswith("nudge "):
            nudges.append(line.split()[1])
        elif not line.startswith("#"):
            zones.append(tuple(int(value) for value in line.split()[:4]))
elif os.path.exists(zone_file):
    os.remove(zone_file)
grown, kept = grown_segments(zones)


def metal_rects(name):
    """The widened net's metal shapes by layer: segments, patches and the
    metal of its vias, in DBU."""
    rects = {}
    for shape in widened_shapes[name]:
        if shape[0] == "wire":
            rects.setdefault(shape[1], []).append(shape[2])
        else:
            via, x, y = shape[1], shape[2], shape[3]
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                rects.setdefault(layer.getName(), []).append(
                    (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    for layer, x1, y1, x2, y2 in patch_boxes[name]:
        rects.setdefault(layer, []).append((x1, y1, x2, y2))
    for layer, box in fills.get(name, ()):
        rects.setdefault(layer, []).append(box)
    return rects


def find_notches(grown):
    """The grown segments (and notch fills) that come closer than the
    layer's spacing to another shape of its own net without touching it,
    where no third shape of the net fills the gap: a notch, which the
    router does not judge within a held net. A parallel run over 1 um is
    held to the wide-line spacing of 0.24 um. Returns (net, layer, segment,
    other shape)."""
    unit = block.getDbUnitsPerMicron()
    wide = int(round(0.24 * unit))
    found = []
    by_net = {}
    for name, layer, box in grown:
        by_net.setdefault(name, []).append((layer, box))
    for name, segments in by_net.items():
        rects = metal_rects(name)
        for layer, g in segments:
            others = rects.get(layer, [])
            spacing = db_tech.findLayer(layer).getSpacing()
            for r in others:
                dx = max(r[0] - g[2], g[0] - r[2])
                dy = max(r[1] - g[3], g[1] - r[3])
                if dx <= 0 and dy <= 0:
                    continue
                if dx > 0 and dy > 0:
                    if dx * dx + dy * dy >= spacing * spacing:
                        continue
                else:
                    gap = dx if dx > 0 else dy
                    run = (min(g[3], r[3]) - max(g[1], r[1])) if dx > 0 else (min(g[2], r[2]) - max(g[0], r[0]))
                    if gap >= (max(spacing, wide) if run > unit else spacing):
                        continue
                xlo, xhi = (min(g[2], r[2]), max(g[0], r[0])) if dx > 0 else (max(g[0], r[0]), min(g[2], r[2]))
                ylo, yhi = (min(g[3], r[3]), max(g[1], r[1])) if dy > 0 else (max(g[1], r[1]), min(g[3], r[3]))
                if any(o[0] <= xlo and o[2] >= xhi and o[1] <= ylo and o[3] >= yhi
                       for o in others if o is not g and o is not r):
                    continue
                if (name, layer, g, r) not in found:
                    found.append((name, layer, g, r))
    return found


def fill_box(g, r, width):
    """The patch that closes the gap between two shapes of a net: across a
    facing gap, the gap over the shapes' common run, at least the layer's
    minimum width long; across a corner, a box that overlaps each shape by
    the minimum width both ways."""
    dx = max(r[0] - g[2], g[0] - r[2])
    dy = max(r[1] - g[3], g[1] - r[3])
    left, right = (g, r) if g[0] <= r[0] else (r, g)
    low, high = (g, r) if g[1] <= r[1] else (r, g)
    if dx > 0 and dy > 0:
        return (left[2] - width, low[3] - width, right[0] + width, high[1] + width)
    if dx > 0:
        x1, x2 = left[2], right[0]
        y1, y2 = max(g[1], r[1]), min(g[3], r[3])
        if y2 - y1 < width:
            middle = (y1 + y2) // 2
            y1, y2 = middle - width // 2, middle - width // 2 + width
        return (x1, y1, x2, y2)
    y1, y2 = low[3], high[1]
    x1, x2 = max(g[0], r[0]), min(g[2], r[2])
    if x2 - x1 < width:
        middle = (x1 + x2) // 2
        x1, x2 = middle - width // 2, middle - width // 2 + width
    return (x1, y1, x2, y2)


# Fill the notches (TRUNK_NOTCH 2) for up to three rounds, each fill
# judged too in the next; then keep the tapers at a notch left narrow,
# without fills, and widen the rest again
notch_mode = int(os.environ["TRUNK_NOTCH"])
fills = {}


def fill_segments():
    return [(name, layer, box) for name, boxes in fills.items() for layer, box in boxes]


if notch_mode > 0:
    fill_rounds = 3 if notch_mode == 2 else 0
    for round_number in range(1, fill_rounds + 4):
        notches = find_notches(grown + fill_segments())
        print(f"pass {pass_number}: {len(notches)} notches within widened trunk nets")
        if not notches:
            break
        if round_number <= fill_rounds:
            for name, layer, g, r in notches:
                box = fill_box(g, r, db_tech.findLayer(layer).getMinWidth())
                print(f"  notch on {name} {layer} between {g} and {r}: fill {box}")
                if (layer, box) not in fills.setdefault(name, []):
                    fills[name].append((layer, box))
            add_fills(fills)
            continue
        if fills:
            print(f"pass {pass_number}: notches left after {fill_rounds} rounds of fills; fills dropped")
            fills = {}
        # The zone is the segment itself, so that only its own taper
        # stays narrow
        for name, layer, g, r in notches:
            if g not in zones:
                print(f"  notch on {name} {layer} near {g}")
                zones.append(g)
        grown, kept = grown_segments(zones)
    else:
        sys.exit(f"pass {pass_number}: notches left after {fill_rounds + 3} rounds")
fill_count = len(fill_segments())
print(f"pass {pass_number}: {len(zones)} zones, {len(grown)} segments grown, {kept} tapers kept, {fill_count} notch fills")
write_grown(grown, kept, f"{reports}/{output}_grown.txt")
with open(f"{reports}/{output}_grown.txt", "a") as listing:
    listing.write(f"# Notch fills, patches of the trunk net's own metal: fill, net, layer, box in DBU; {fill_count} fills\n")
    for name, layer, box in fill_segments():
        listing.write(f"fill {name} {layer} {box[0]} {box[1]} {box[2]} {box[3]}\n")

# Other nets with a wire or via on a grown segment's layer within the halo
TILE = 20000


def neighbours_of(grown):
    tiles = {}
    for name, layer, box in grown:
        bloated = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for tx in range(bloated[0] // TILE, bloated[2] // TILE + 1):
            for ty in range(bloated[1] // TILE, bloated[3] // TILE + 1):
                tiles.setdefault((layer, tx, ty), []).append(bloated)

    def near_grown(layer, box):
        for tx in range(box[0] // TILE, box[2] // TILE + 1):
            for ty in range(box[1] // TILE, box[3] // TILE + 1):
                for zone in tiles.get((layer, tx, ty), ()):
                    if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                        return True
        return False

    near_layers = {layer for name, layer, box in grown}
    found = []
    for net in block.getNets():
        if net.getName() in trunk_names or net.isSpecial() or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            if shape[0] == "wire":
                hit = shape[1] in near_layers and near_grown(shape[1], shape[2])
            else:
                hit = any(layer in near_layers and near_grown(layer, shape[6]) for layer in shape[4:6])
            if hit:
                found.append(net)
                break
    return found


neighbours = neighbours_of(grown + fill_segments())
print(f"{len(neighbours)} nets within {halo_um} um of a grown segment")
with open(f"{reports}/{output}_neighbours.txt", "w") as listing:
    listing.write(f"# Nets routed afresh around the widened trunk (within {halo_um} um of a grown segment)\n")
    for net in neighbours:
        listing.write(net.getName() + "\n")

# Hold the trunk as special wiring: its wires leave the nets, and their
# shapes, patches included, stand as special wires of the same nets
other_rules = {}
for net in block.getNets():
    if net.getName() not in trunk_names and net.getNonDefaultRule() is not None:
        other_rules[net.getName()] = net.getNonDefaultRule()
        net.setNonDefaultRule(None)
held = {}


def hold():
    for net in trunk:
        name = net.getName()
        wire = net.getWire()
        wire.detach()
        net.setNonDefaultRule(None)
        # The router reads the guides of a held net and stops on them
        # (DRT-0218), and no later stage routes the trunk
        net.clearGuides()
        net.setSpecial()
        special = odb.dbSWire.create(net, "ROUTED")
        for shape in widened_shapes[name]:
            if shape[0] == "wire":
                box = shape[2]
                odb.dbSBox.create(special, db_tech.findLayer(shape[1]), box[0], box[1], box[2], box[3], "NONE")
            else:
                odb.dbSBox.create(special, shape[1], shape[2], shape[3], "NONE")
        for layer, x1, y1, x2, y2 in patch_boxes[name]:
            odb.dbSBox.create(special, db_tech.findLayer(layer), x1, y1, x2, y2, "NONE")
        for layer, box in fills.get(name, ()):
            odb.dbSBox.create(special, db_tech.findLayer(layer), box[0], box[1], box[2], box[3], "NONE")
        held[name] = (wire, special)


def release():
    for net in trunk:
        name = net.getName()
        wire, special = held.pop(name)
        odb.dbSWire.destroy(special)
        net.clearSpecial()
        wire.attach(net)
        net.setNonDefaultRule(rule)
        if wire_shapes(net.getWire()) != widened_shapes[name]:
            sys.exit(f"{name}: the trunk wire changed while held")


def tcl(command):
    """Run a Tcl command and stop on its error, which the Python session
    would only print."""
    design.evalTclString(f"set ::trunk_status [catch {{{command}}} ::trunk_result]")
    result = design.evalTclString("set ::trunk_result")
    if design.evalTclString("set ::trunk_status") != "0":
        sys.exit(f"Tcl command failed: {command}: {result}")
    return result


def route(nets, tag, end_iteration):
    """Route the nets afresh over every other kept wire, the trunk held, and
    return the router's markers as (kind, sources, box in DBU)."""
    tcl("global_route -start_incremental")
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    tcl(f"global_route -end_incremental -congestion_report_file {reports}/{output}_{tag}_congestion.rpt -verbose")
    report = f"{reports}/{output}_{tag}_drc.rpt"
    if os.path.exists(report):
        os.remove(report)
    tcl(f"detailed_route -output_drc {report} -verbose 1 -droute_end_iter {end_iteration}")
    markers = []
    if os.path.exists(report):
        text = open(report).read()
        found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
        if len(found) != text.count("violation type"):
            sys.exit(f"{report}: a marker not understood")
        unit = block.getDbUnitsPerMicron()
        for kind, sources, x1, y1, x2, y2, layer in found:
            box = tuple(int(round(float(value) * unit)) for value in (x1, y1, x2, y2))
            markers.append((kind, sources.split(), box))
    unrouted = [net.getName() for net in nets if net.getWire() is None]
    if unrouted:
        sys.exit(f"{tag}: {len(unrouted)} nets left unrouted, {unrouted[0]} first")
    return markers


# The Python session leaves the router on one thread unless told
tcl(f"set_thread_count {os.environ['THREADS']}")
tcl(f"set_routing_layers -signal {os.environ['MIN_LAYER']}-{os.environ['MAX_LAYER']} "
    f"-clock {os.environ['MIN_LAYER']}-{os.environ['MAX_LAYER']}")
tcl(f"set_global_routing_layer_adjustment Metal2 {os.environ['GRT_ADJUST_METAL2']}")
tcl(f"set_global_routing_layer_adjustment Metal3 {os.environ['GRT_ADJUST_METAL3']}")
tcl(f"set_global_routing_layer_adjustment Metal4-Metal5 {os.environ['FINAL_ADJUST_UPPER']}")
tcl("remove_fillers")

# Move the cells named by earlier passes away from the trunk, every other
# cell locked, and route their nets afresh too
if nudges:
    sites = int(os.environ["TRUNK_NUDGE"])
    moved = [block.findInst(name) for name in nudges]
    if None in moved:
        sys.exit(f"nudge: {nudges[moved.index(None)]} is no cell")
    before = {inst.getName(): inst.getLocation() for inst in moved}
    locked = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED" and inst not in moved]
    for inst in locked:
        inst.setPlacementStatus("LOCKED")
    for name in nudges:
        tcl(f"dpl::set_padding_inst [[ord::get_db_block] findInst {{{name}}}] {sites} {sites}")
    tcl("detailed_placement")
    for name in nudges:
        tcl(f"dpl::set_padding_inst [[ord::get_db_block] findInst {{{name}}}] 0 0")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    rerouted = {net.getName() for net in neighbours}
    for inst in moved:
        x, y = inst.getLocation()
        print(f"pass {pass_number}: nudged {inst.getName()} from {before[inst.getName()]} to ({x}, {y})")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getName() in trunk_names:
                sys.exit(f"nudge: {inst.getName()} is on the trunk")
            if net.getName() not in rerouted:
                rerouted.add(net.getName())
                neighbours.append(net)
    print(f"pass {pass_number}: {len(nudges)} cells nudged, {len(neighbours)} nets to route")

hold()
markers = route(neighbours, f"pass{pass_number}", os.environ["TRUNK_ITERATIONS"])
print(f"pass {pass_number}: {len(markers)} router markers")
release()



def nudge_cells(sources, box):
    """Cells off the trunk with a pin of one of the marker's other nets
    within the zone of its box."""
    found = []
    for source in sources:
        if not source.startswith("net:") or source[4:] in trunk_names:
            continue
        net = block.findNet(source[4:])
        if net is None:
            sys.exit(f"marker names {source}, which is no net")
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or master.isPad() or inst.getPlacementStatus() != "PLACED":
                continue
            if any(other.getNet() is not None and other.getNet().getName() in trunk_names for other in inst.getITerms()):
                continue
            pin = iterm.getBBox()
            if (pin.xMin() < box[2] + zone and box[0] - zone < pin.xMax()
                    and pin.yMin() < box[3] + zone and box[1] - zone < pin.yMax()):
                if inst.getName() not in found:
                    found.append(inst.getName())
    return found


if markers:
    # The next pass starts again from the input database. It moves the
    # cells beside a marker away from the trunk, or where that was tried
    # in an earlier pass or no such cell is there, keeps the tapers near
    # the marker as the router drew them.
    with open(zone_file, "a") as listing:
        if pass_number == 1:
            listing.write(f"# Zones around the router's markers (box in DBU, marker), {os.environ['TRUNK_ZONE']} um beyond each, and cells to move\n")
        for kind, sources, box in markers:
            cells = nudge_cells(sources, box) if int(os.environ["TRUNK_NUDGE"]) > 0 else []
            if cells and not any(name in nudges for name in cells):
                for name in cells:
                    listing.write(f"nudge {name} pass {pass_number}: {kind} {' '.join(sources)}\n")
                    nudges.append(name)
            else:
                listing.write(f"{box[0] - zone} {box[1] - zone} {box[2] + zone} {box[3] + zone} pass {pass_number}: {kind} {' '.join(sources)}\n")
    odb.write_db(block.getDataBase(), f"{build}/{output}_failed.odb")
    print(f"pass {pass_number}: {len(markers)} router markers, zones added")
    sys.exit(3)
for name, other in other_rules.items():
    block.findNet(name).setNonDefaultRule(other)
# Antennas on the new wires: diodes where the rule is broken, placed with
# every other cell locked, and routed with the trunk held
def antenna_nets():
    return int(tcl(f"check_antennas -report_file {reports}/{output}_antenna.rpt"))


violations = antenna_nets()
for round_number in range(1, 5):
    if violations == 0:
        break
    print(f"antenna round {round_number}: {violations} nets over the rule")
    hold()
    placed = {inst.getName() for inst in block.getInsts()}
    tcl(f"repair_antennas -iterations 5 -ratio_margin {20 if round_number == 1 else 50}")
    locked = [inst for inst in block.getInsts()
              if inst.getName() in placed and inst.getPlacementStatus() == "PLACED"]
    for inst in locked:
        inst.setPlacementStatus("LOCKED")
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    report = f"{reports}/{output}_antenna_drc.rpt"
    tcl(f"detailed_route -output_drc {report} -verbose 1")
    if os.path.exists(report) and "violation type" in open(report).read():
        markers.append(("antenna round", [report], (0, 0, 0, 0)))
    release()
    violations = antenna_nets()

# Fill the rows, without decap cells
tcl(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
tcl("global_connect")
tcl("check_placement -verbose")

print(f"router markers {len(markers)}, antenna nets {violations}")
if markers or violations:
    odb.write_db(block.getDataBase(), f"{build}/{output}_failed.odb")
    sys.exit(f"{output}: not clean, written as {output}_failed.odb")
odb.write_db(block.getDataBase(), f"{build}/{output}.odb")
