# Layout picture of the routed block

import pya

WIDTH = 1200

# Metal1 to TopMetal1 by GDS layer, each in its own colour
LAYERS = [
    ((8, 0), 0xb8c4d6),
    ((10, 0), 0x4f86c6),
    ((30, 0), 0x3aa56b),
    ((50, 0), 0xd9a32b),
    ((67, 0), 0xd0542b),
    ((126, 0), 0x8e44ad),
]

print(f"final_image: reading {gds_file}")
view = pya.LayoutView()
view.load_layout(gds_file, True)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "false")):
    view.set_config(key, value)
view.max_hier()

# Show the metal layers only
layout = view.cellview(0).layout()
view.clear_layers()
for (layer, datatype), color in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

box = view.cellview(0).cell.dbbox()
frame = box.enlarged(box.width() * 0.01, box.width() * 0.01)
height = int(WIDTH * frame.height() / frame.width())
view.resize(WIDTH, height)
view.zoom_box(frame)
view.save_image(image_file, WIDTH, height)
print(f"final_image: wrote {image_file} ({WIDTH} x {height})")
