# Floorplan and scan check on the placed database

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech
from scan import FIRST_STAGE, clock_domain, driver, scan_flops

env = os.environ
database = sys.argv[1]
size_report = sys.argv[2] if len(sys.argv) > 2 else f"{env['REPORT_DIR']}/floorplan_size.txt"
failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    sys.exit(f"{database} holds no design")
unit = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# Read the sizing that the floorplan recorded
sizing = {}
for line in open(size_report):
    key, value = line.split()
    sizing[key] = float(value)
for key in ("cell_area_um2", "growth", "macro_area_um2"):
    if key not in sizing:
        sys.exit(f"{size_report} has no {key}")

# Utilization with the allowance for scan, tree and repair, as the core was sized
core_area = core.dx() * core.dy() / unit ** 2
macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() != "CORE_SPACER"]
filled = any(inst.getMaster().getType() == "CORE_SPACER" for inst in block.getInsts())
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / unit ** 2
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / unit ** 2
sized = 100 * (sizing["cell_area_um2"] * sizing["growth"] + macro_area) / core_area
placed = 100 * (cell_area + macro_area) / core_area
low, high = (float(value) for value in env["UTIL_RANGE"].split())
check("utilization", low <= sized <= high, f"{sized:.2f}% with the allowance, target {low} to {high}%")
# Hold the placed design to the sizing's allowance, and the filled, routed
# design to the target range, since the allowance is only an estimate
if filled:
    check("final utilization", low <= placed <= high, f"{placed:.2f}% without fill, target {low} to {high}%")
else:
    check("placed utilization", placed <= sized, f"{placed:.2f}% placed, within the allowance of {sized:.2f}%")

# Square core
check("square core", core.dx() == core.dy(), f"{core.dx() / unit:.2f} by {core.dy() / unit:.2f} um")

# Macros: count, keep-outs, overlap, bounds and orientation
check("macro count", len(macros) == 13, f"{len(macros)} macros")
halo = float(env["MACRO_HALO_UM"]) * unit
for inst in macros:
    box = inst.getHalo()
    present = box is not None and min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) >= halo
    check(f"keep-out {inst.getName()}", present, "halo present" if present else "halo missing or too small")
    bounds = inst.getBBox()
    inside = (bounds.xMin() >= core.xMin() and bounds.yMin() >= core.yMin()
              and bounds.xMax() <= core.xMax() and bounds.yMax() <= core.yMax())
    check(f"inside core {inst.getName()}", inside, f"({bounds.xMin() / unit:.2f}, {bounds.yMin() / unit:.2f})")
    orient = inst.getOrient()
    check(f"orientation {inst.getName()}", orient in env["MACRO_ORIENTS"].split(), orient)
    check(f"fixed {inst.getName()}", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), inst.getPlacementStatus())

for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        overlap = a.xMin() < b.xMax() + halo and b.xMin() < a.xMax() + halo and a.yMin() < b.yMax() + halo and b.yMin() < a.yMax() + halo
        if overlap:
            check(f"overlap {first.getName()} {second.getName()}", False, "macros or their keep-outs overlap")
print(f"checked {len(macros) * (len(macros) - 1) // 2} macro pairs for overlap", flush=True)

# Pins facing the logic: band store north, coefficient buffers and FIFO south
for inst in macros:
    master = inst.getMaster()
    signal_y = [box.yMin() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
                for pin in mterm.getMPins() for box in pin.getGeometry()]
    bottom = sum(1 for y in signal_y if y == 0) > len(signal_y) / 2
    facing = ("south" if bottom else "north") if inst.getOrient() == "R0" else ("north" if bottom else "south")
    wanted = "north" if "u_band_store" in inst.getName() else "south"
    check(f"pins {inst.getName()}", facing == wanted, f"facing {facing}")

# Pads on their sides in the order of the pinout
ring = float(env["BONDPAD_UM"]) + float(env["SEALRING_UM"])
pad_length = float(env["PAD_LENGTH_UM"])
all_pads = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")}
listed = set()
for side in ("WEST", "NORTH", "EAST", "SOUTH"):
    names = env[f"PADS_{side}"].split()
    listed.update(names)
    positions = []
    placed_side = True
    for name in names:
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced():
            check(f"pad {name}", False, "missing or not placed")
            placed_side = False
            continue
        box = inst.getBBox()
        edge = {"WEST": box.xMin() - die.xMin(), "EAST": die.xMax() - box.xMax(),
                "SOUTH": box.yMin() - die.yMin(), "NORTH": die.yMax() - box.yMax()}[side]
        on_side = abs(edge / unit - ring) < 1.0 and max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / unit == pad_length
        if not on_side:
            check(f"pad {name}", False, f"not on the {side.lower()} side")
            placed_side = False
        positions.append(box.yMin() if side in ("WEST", "EAST") else box.xMin())
    in_order = positions == sorted(positions) and len(set(positions)) == len(positions)
    check(f"{side.lower()} pads", placed_side and in_order and len(names) == 20,
          f"{len(names)} pads{' in order' if in_order else ' out of order'}")
check("pads listed", all_pads == listed, f"{len(all_pads)} pads in the ring, {len(listed)} in the pinout")

# Routing layers for signals and clocks
allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
layers = [env["MIN_LAYER"], env["MAX_LAYER"]]
check("routing layers", all(layer in allowed for layer in layers) and env["MAX_LAYER"] == "Metal5",
      f"signals and clocks on {layers[0]} to {layers[1]}")
top = block.getDataBase().getTech().findLayer(env["MAX_LAYER"]).getRoutingLevel()


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getRoutingLevel())
    return layers


high_wires = [net.getName() for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK")
              and net.getWire() is not None and max(wire_layers(net.getWire()), default=0) > top]
check("no signal wire above the top layer", not high_wires, f"{len(high_wires)} nets above {env['MAX_LAYER']}")

# Scan chains, each in one clock domain, from scan_in[i] to scan_out[i]
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_")


def loads_beyond_buffers(net):
    """Input pins that a net reaches through repair buffers."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
            if output.getNet() is not None:
                loads.extend(loads_beyond_buffers(output.getNet()))
        else:
            loads.append(iterm)
    return loads


def source_before_buffers(net):
    """The driver of a net, followed back through repair buffers."""
    source = driver(net)
    while source is not None and BUFFER.match(source.getInst().getMaster().getName()):
        source = driver(source.getInst().findITerm("A").getNet())
    return source


domains = env["SCAN_CHAINS"].split()
flops = scan_flops(block)
scan_enable = block.findInst("pad_scan_en").findITerm("p2c").getNet()
covered = 0
for index, domain in enumerate(domains):
    net = block.findInst(f"pad_scan_in_{index}").findITerm("p2c").getNet()
    chain = []
    while net is not None and len(chain) <= len(flops):
        shifts = [iterm for iterm in loads_beyond_buffers(net) if iterm.getMTerm().getName() == "SCD"]
        if len(shifts) != 1:
            break
        chain.append(shifts[0].getInst())
        net = shifts[0].getInst().findITerm("Q").getNet()
    clocks = {clock_domain(flop) for flop in chain}
    gate = source_before_buffers(block.findInst(f"pad_scan_out_{index}").findITerm("c2p").getNet())
    ends = False
    if chain and gate is not None and gate.getInst().getMaster().getName().startswith("sg13g2_and2"):
        inputs = [source_before_buffers(iterm.getNet()) for iterm in gate.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        sources = {(pin.getInst().getName(), pin.getMTerm().getName()) for pin in inputs if pin is not None}
        ends = sources == {(chain[-1].getName(), "Q"), ("pad_scan_en", "p2c")}
    check(f"scan chain {index}", bool(chain) and clocks == {domain} and ends and not FIRST_STAGE.search(chain[-1].getName()),
          f"{len(chain)} flops on {' '.join(sorted(str(clock) for clock in clocks))}, "
          f"ends {'on scan_out through the AND with scan_en' if ends else 'without the scan_out gate'}")
    covered += len(chain)
check("scan coverage", covered == len(flops), f"{covered} of {len(flops)} scan flops on chains")

if failures:
    print(f"floorplan check failed: {len(failures)} of the checks", flush=True)
    sys.exit(1)
print("floorplan check passed", flush=True)
