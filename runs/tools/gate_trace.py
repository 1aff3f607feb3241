# Trace one gate's connections in a GDS, layer by layer from its poly up to
# Metal2, inside a clip box, and print what joins it at each level: the
# metal and via area, the diffusion that its contacts reach, and the Metal2
# shapes. Used for the stricter antenna deck's marker (runs/route.rst).
# Usage: $PYTHON_EXE runs/tools/gate_trace.py GDS GATE_X1,Y1,X2,Y2 CLIP_X1,Y1,X2,Y2  (um)
# IHP SG13G2 layers: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Via1 19/0, Metal2 10/0.

import sys

import klayout.db as db

gds, gate_text, clip_text = sys.argv[1:4]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
clip = db.DBox(*[float(v) for v in clip_text.split(",")])
gate = db.Region(db.DBox(*[float(v) for v in gate_text.split(",")]).to_itype(layout.dbu))


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"layer {layer}/{datatype} is not in {gds}")
    return db.Region(top.begin_shapes_rec_touching(index, clip))


shapes = {name: region(*ld) for name, ld in
          (("activ", (1, 0)), ("poly", (5, 0)), ("cont", (6, 0)), ("metal1", (8, 0)),
           ("via1", (19, 0)), ("metal2", (10, 0)))}
order = ["poly", "cont", "metal1", "via1", "metal2"]
if shapes["poly"].interacting(gate).is_empty():
    sys.exit("no poly at the gate box")


def grow(last):
    """Shapes joined to the gate through the layers up to and including last."""
    levels = order[:order.index(last) + 1]
    joined = {name: db.Region() for name in levels}
    joined["poly"] = shapes["poly"].interacting(gate)
    changed = True
    while changed:
        changed = False
        for i, name in enumerate(levels):
            grown = joined[name].dup()
            for j in (i - 1, i + 1):
                if 0 <= j < len(levels):
                    grown += shapes[name].interacting(joined[levels[j]])
            grown.merge()
            if grown.area() != joined[name].area():
                joined[name] = grown
                changed = True
    return joined


um2 = layout.dbu ** 2
for last in ("metal1", "metal2"):
    joined = grow(last)
    diffusion = (shapes["activ"] - shapes["poly"]).interacting(joined["cont"])
    areas = ", ".join(f"{name} {joined[name].area() * um2:.3f}" for name in joined)
    print(f"up to {last}: {areas} um2; diffusion on its contacts {diffusion.area() * um2:.3f} um2")
for polygon in grow("metal2")["metal2"].each():
    print(f"Metal2 shape {polygon.bbox().to_dtype(layout.dbu)}, {polygon.area() * um2:.3f} um2")
