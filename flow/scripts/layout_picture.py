# ============================================================================
# layout_picture.py : PNG of a GDS's routing layers
# ============================================================================
# Usage: klayout -b -r layout_picture.py -rd gds=FILE -rd png=FILE
#          [-rd width=PIXELS] [-rd height=PIXELS] [-rd layers=M1,M2,...]
# Renders the metal layers of the kit's GDS numbering with the cells' own
# layout hidden below the top cell's first level.

import pya

LAYERS = {
    "M1": ("19/0", 0xb0b0b0),
    "M2": ("20/0", 0x3060ff),
    "M3": ("30/0", 0x20a040),
    "M4": ("40/0", 0xe03030),
    "M5": ("50/0", 0xff9900),
    "M6": ("60/0", 0x9040c0),
    "M7": ("70/0", 0x00a0a0),
    "M8": ("80/0", 0x606060),
    "M9": ("90/0", 0x303030),
}

names = layers.split(",") if "layers" in globals() else ["M1", "M2", "M3", "M4", "M5", "M6"]
unknown = [name for name in names if name not in LAYERS]
if unknown:
    raise SystemExit("layout_picture: FAIL unknown layers " + ", ".join(unknown))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name in names:
    source, color = LAYERS[name]
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(globals().get("width", "1200")), int(globals().get("height", "1100")))
print("layout_picture: wrote " + png)
