# picture of the routed layout from the final GDS: signal and supply metals M2 to M9, one color each
# usage: klayout -b -r scripts/picture_routed.py -rd gds_file=GDS -rd out_file=PNG
import pya

metals = [
    ("M2", 20, 0xb0b0b0),
    ("M3", 30, 0x8fb3d9),
    ("M4", 40, 0x2ca02c),
    ("M5", 50, 0xd62728),
    ("M6", 60, 0x1f77b4),
    ("M7", 70, 0xff7f0e),
    ("M8", 80, 0x9467bd),
    ("M9", 90, 0x8c564b),
]

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, number, color in metals:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if number < 80 else 5
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 900, 960)
print("picture:", out_file)
