# Clock nets with detours

import sys

import odb

database_path, list_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

# List the clock nets whose wire is over twice their pins' span plus 200 um
detours = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" and not net.getName().startswith("clknet_"):
        continue
    wire = net.getWire()
    if wire is None or len(net.getITerms()) < 2:
        continue
    points = [iterm.getInst().getLocation() for iterm in net.getITerms()]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
    length = wire.getLength() / 1000
    if length > 2 * span + 200:
        detours.append(net.getName())
        print(f"detour: {net.getName()} {length:.0f} um of wire over a span of {span:.0f} um", flush=True)

with open(list_path, "w") as output:
    output.write("".join(f"{name}\n" for name in detours))
print(f"{len(detours)} clock nets with detours written to {list_path}", flush=True)
