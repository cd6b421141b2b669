import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths would count from the DEF's folder, so they are made absolute
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_regions = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# cells, tiles and pins, without the supply mesh and the via stacks over them
for layer in view.each_layer():
    if layer.source_name in ("M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"):
        layer.visible = False

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 2400
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print("saved", png_file)
