# Layout picture of a placed or routed DEF, drawn by KLayout from the cell outlines
# klayout -zz -r scripts/layout_picture.py -rd def=FILE.def -rd lefs=A.lef,B.lef -rd out=FILE.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# cell outlines only, macros stand out by their size
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = layout.get_info(properties.layer_index())
    outline = info.layer == 200
    properties.visible = outline
    if outline:
        properties.fill_color = 0x4060a0
        properties.frame_color = 0x203050
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
width = int(globals().get("width", "1000"))
height = int(globals().get("height", "560"))
view.save_image(out, width, height)
