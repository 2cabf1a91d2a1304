# Picture of a placed or routed DEF for the README and runs/
# klayout -zz -r scripts/layout_picture.py -rd def_path=PLACED.def -rd out=runs/place.png
import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeregfile_64x64.lef")]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# queue macros copied to a layer of their own, so that they stand out of the cells
layout = view.cellview(0).layout()
top = view.cellview(0).cell
macros = layout.layer(pya.LayerInfo(100, 0, "MACRO"))
size = pya.Box(0, 0, 8360, 28000)
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeregfile"):
        top.shapes(macros).insert(size.transformed(instance.trans))
view.add_missing_layers()

# cells grey, queue macros blue, pin-edge keep-outs orange; supply and reserved tracks hidden
styles = {"OUTLINE": (0xc8c8c8, 0), "MACRO": (0x2050c0, 0), "PLACEMENT_BLK": (0xe08020, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split(" ")[0]
    properties.visible = name in styles
    if name in styles:
        color, pattern = styles[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, 1000, 760)
