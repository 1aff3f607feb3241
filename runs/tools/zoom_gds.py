# Draw a small window of a GDS, Metal2 with its vias, for a run's records.
# Usage: klayout -zz -r runs/tools/zoom_gds.py -rd gds=FILE -rd box="x1 y1 x2 y2" (um)
#        -rd png=FILE [-rd marks="x1 y1 x2 y2;..." (um, outlined in white)]
# It wrote runs/signoff_s5/notch_fill.png.

import pya

x1, y1, x2, y2 = (float(value) for value in box.split())
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
# IHP SG13G2 GDS layers: drawing datatype 0, and Metal fill (22) in grey
# (solid), Via1 and Via2 (outlined) and Metal2 fill, datatype 22 (grey)
layers = [("Metal2", 10, 0, "#d03030", 0), ("Metal2 fill", 10, 22, "#808080", 0),
          ("Via1", 19, 0, "#ffff00", 1), ("Via2", 29, 0, "#00ffff", 1)]
for name, layer, datatype, colour, pattern in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
if "marks" in globals() and marks:
    cell = view.cellview(0).layout().top_cell()
    layout = view.cellview(0).layout()
    mark_layer = layout.layer(pya.LayerInfo(255, 0))
    for item in marks.split(";"):
        mx1, my1, mx2, my2 = (float(value) for value in item.split())
        cell.shapes(mark_layer).insert(pya.DBox(mx1, my1, mx2, my2))
    node = pya.LayerPropertiesNode()
    node.source = "255/0@1"
    node.name = "notch fill"
    node.frame_color = 0xffffff
    node.fill_color = 0xffffff
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(png, 800, 800)
print(f"wrote {png}")
