import sys

import klayout.db as db
import klayout.lay as lay

# signal routing by layer, drawn bottom up
LAYERS = [
    ("M2", "20/0", "#3060c0"),
    ("M3", "30/0", "#30a030"),
    ("M4", "40/0", "#e08020"),
    ("M5", "50/0", "#c02060"),
]


def main(def_file, png_file, tech_file, lef_files, width=800):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # Rails and straps are left out, so that the picture shows the signal wiring.
    options.lefdef_config.produce_special_routing = False
    design = db.Layout()
    design.read(def_file, options)

    # Wires of the top cell only, copied flat, so that no cell frame is drawn.
    layout = db.Layout()
    layout.dbu = design.dbu
    top = layout.create_cell(design.top_cell().name)
    for name, source, color in LAYERS:
        number, datatype = (int(value) for value in source.split("/"))
        wires = design.top_cell().shapes(design.layer(number, datatype))
        top.shapes(layout.layer(number, datatype)).insert(wires)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = top.name
    for name, source, color in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png_file, width, height)
    print("saved", png_file)


if __name__ == "__main__":
    views = sys.argv[3:]
    main(sys.argv[1], sys.argv[2], views[0], views[1:views.index("--gds")])
