# Count the routed nets that detour: wire length over twice the span of the
# pins plus 200 um. Run with: openroad -python -exit runs/tools/detours.py DB
# It wrote the detour counts of runs k and p in runs/route.rst.

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
rows = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None or len(net.getITerms()) < 2:
        continue
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    xs = [(box.xMin() + box.xMax()) // 2 for box in boxes]
    ys = [(box.yMin() + box.yMax()) // 2 for box in boxes]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
    length = wire.getLength() / 1000
    if length > 2 * span + 200:
        rows.append((length, span, net.getName(), net.getSigType()))
if not rows and not block.getNets():
    sys.exit("no nets read")
rows.sort(reverse=True)
signal = sum(1 for row in rows if row[3] != "CLOCK")
print(f"{sys.argv[1]}: {len(rows)} nets detour, {signal} signal and {len(rows) - signal} clock")
for length, span, name, kind in rows[:10]:
    print(f"  {name} ({kind.lower()}): {length:.0f} um of wire over a span of {span:.0f} um")
