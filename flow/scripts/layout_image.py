import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# power straps hide the placement, so only cell and macro outlines and the lower layers are drawn
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.dither_pattern = 1
    if props.source.startswith(("TopMetal", "TopVia", "Metal5", "Via4")):
        props.visible = False
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.save_image(png, 600, 760)
