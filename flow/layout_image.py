# Layout picture of a placed block

import pya

WIDTH = 1200

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.produce_via_geometry = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pins = True
config.produce_obstructions = False
config.produce_blockages = False

print(f"layout_image: reading {def_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, True)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "false"), ("inst-visible", "false")):
    view.set_config(key, value)
view.max_hier()

# Show the cell and macro outlines and the block's pins, without the die's own outline and labels
layout = view.cellview(0).layout()
top = view.cellview(0).cell
for index in layout.layer_indexes():
    if layout.get_info(index).name == "OUTLINE":
        top.shapes(index).clear()
    texts = [shape for shape in top.shapes(index).each() if shape.is_text()]
    for shape in texts:
        top.shapes(index).erase(shape)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    node.visible = name == "OUTLINE" or name in ("Metal2.PIN", "Metal3.PIN")
    color = 0x5a6f8c if name == "OUTLINE" else 0xd02020
    node.fill_color = color
    node.dither_pattern = 0
    node.frame_color = 0x2a3f5c if name == "OUTLINE" else color
    node.transparent = False
    view.set_layer_properties(iterator, node)
    iterator.next()

die = view.cellview(0).cell.dbbox()
frame = die.enlarged(die.width() * 0.01, die.width() * 0.01)
height = int(WIDTH * frame.height() / frame.width())
view.resize(WIDTH, height)
view.zoom_box(frame)
view.save_image(image_file, WIDTH, height)
print(f"layout_image: wrote {image_file} ({WIDTH} x {height})")
