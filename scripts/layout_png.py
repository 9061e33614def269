# ----------------------------------------------------------------------------
# layout_png.py    Small PNG of a placed or routed DEF
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_png.py -rd def=DEF -rd lefs=A.lef,B.lef -rd out=OUT.png

import pya

layout = pya.Layout()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
layout.read(def_path if "def_path" in globals() else globals()["def"], options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()

# Optional list of layer names to show, e.g. -rd layers=M2,M3,M4
if "layers" in globals() and layers:
    wanted = set(layers.split(","))
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        props.visible = props.source_name.split(".")[0] in wanted or props.source_name.split("/")[0] in wanted
        view.set_layer_properties(node, props)
        node.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(out, 640, 533)
print("wrote", out)
