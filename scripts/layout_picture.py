# =============================================================================
# layout_picture.py          PNG picture of the chip layout
# =============================================================================

import pya

# Set by klayout -rd
GDS_FILE = gds_file      # noqa: F821
LYP_FILE = lyp_file      # noqa: F821
OUT_FILE = out_file      # noqa: F821
WIDTH = int(globals().get("width", 2000))

# Spare groups are drawn as marks 40 um wide, since a group of 19 um is
# under one pixel
MARK_FILE = globals().get("mark_file", "")
MARK_SIZE = 40.0

view = pya.LayoutView()
view.load_layout(GDS_FILE, False)
view.load_layer_props(LYP_FILE)
view.max_hier()

# Fill and the cells' inner layers would hide the floorplan, so only the
# upper metals, the pads and the macro outlines are drawn.
shown = {(50, 0), (67, 0), (126, 0), (134, 0), (189, 4), (9, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layers, properties)
    layers.next()

if MARK_FILE:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marks = layout.layer(pya.LayerInfo(1000, 0, "spare groups"))
    count = 0
    with open(MARK_FILE) as lines:
        for line in lines:
            x0, y0, x1, y1 = (float(value) for value in line.split())
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            half = MARK_SIZE / 2
            top.shapes(marks).insert(pya.DBox(x - half, y - half, x + half, y + half))
            count += 1
    if count == 0:
        raise SystemExit(f"no spare group in {MARK_FILE}")
    mark_properties = pya.LayerPropertiesNode()
    mark_properties.source = "1000/0"
    mark_properties.fill_color = 0xd01060
    mark_properties.frame_color = 0xd01060
    mark_properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), mark_properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(OUT_FILE, WIDTH, WIDTH)
print(f"[INFO] wrote {OUT_FILE}")
