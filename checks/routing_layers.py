# Signal routing layers

import sys

import odb

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PAD_PIN_LAYER = "TopMetal2"


def say(text):
    print(text, flush=True)


def fail(text):
    say(f"routing_layers FAIL: {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: routing_layers.py DATABASE")
database = odb.dbDatabase.create()
try:
    odb.read_db(database, sys.argv[1])
except Exception as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
chip = database.getChip()
if chip is None:
    fail(f"{sys.argv[1]} holds no design")
block = chip.getBlock()
say(f"database {sys.argv[1]}, signal and clock wires allowed on {', '.join(sorted(ALLOWED))}")


def wire_layers(wire):
    """Every routing layer that a net's wire uses, vias' top and bottom included."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())


# Check every signal and clock net's wires and special wires
bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]
nets = 0
routed = 0
above = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    nets += 1
    layers = set()
    wire = net.getWire()
    if wire is not None:
        routed += 1
        layers |= wire_layers(wire)
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
            else:
                layers.add(box.getTechLayer().getName())
    extra = layers - ALLOWED
    if extra:
        above.append(f"{net.getName()} on {', '.join(sorted(extra))}")

# Port pins above Metal5 must be bond-pad terminals
def covers(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


ports_on_pads = 0
for port in block.getBTerms():
    if port.getNet() is None or port.getNet().getSigType() in ("POWER", "GROUND"):
        continue
    for pin in port.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if layer in ALLOWED:
                continue
            on_pad = layer == PAD_PIN_LAYER and any(covers(pad.getBBox(), box) for pad in bond_pads)
            if on_pad:
                ports_on_pads += 1
            else:
                above.append(f"port {port.getName()} pin on {layer} away from a bond pad")

say(f"{nets} signal and clock nets, {routed} with routing, {ports_on_pads} port pins on bond pads")
if routed == 0:
    fail("no net has routing")
if above:
    for line in above[:20]:
        say(f"  {line}")
    fail(f"{len(above)} nets or ports above Metal5")
say("routing_layers PASS")
