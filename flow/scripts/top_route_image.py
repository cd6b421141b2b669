import re
import sys

import klayout.db as db
import klayout.lay as lay

import route_image

# the top's cells by instance name or master, first match wins; units as in flow/fre_top/image.py
GROUPS = [
    ("monitor", 0xD62728, r"u_monitor/", None),
    ("initial estimate", 0x2CA02C, r"u_initial_estimate/", None),
    ("output registers", 0x9467BD, r"u_output/", None),
    ("pass-through stage 1", 0x1F77B4, r"u_passthrough_west/", None),
    ("pass-through stage 2", 0x17BECF, r"u_passthrough_east/", None),
    ("register block", 0xFF7F0E, r"u_registers/", None),
    ("control fan-out", 0x8C564B, r"u_control_fanout/", None),
    ("reset synchroniser", 0xE377C2, r"u_reset_sync/", None),
    ("bus repeater banks", 0xBCBD22, r"bus_bank\d", None),
    ("clock tree", 0x000080, r"clk", None),
    ("scan enable and reset trees", 0xFF00FF, r"(scan_en|core_rst_n)_", None),
    ("hold buffers", 0x7F7F7F, r"hold\d", None),
    ("port, repair and tie cells", 0x303030, r"(input|output|wire|load_slew|clone)\d+$", r"TIE"),
    ("other cells", 0x000000, r"", None),
]
SKIPPED = re.compile(r"TAP|FILL|DECAP")

# signal routing, the tile's layers and the top's M6 and M7
WIRES = [(name, source) for name, source, _ in route_image.LAYERS]
WIRES += [("M6", "60/0"), ("M7", "70/0")]

WIRE_COLOUR = 0xDCDCDC
TILE_FILL = 0xF2F2F2
TILE_FRAME = 0x505050

WIDTH = 1200


def read_macros(lef_files):
    sizes = {}
    blocks = set()
    for lef in lef_files:
        master = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(master)
    return sizes, blocks


def read_components(def_file):
    with open(def_file) as text:
        design = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    die = [int(value) for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]
    components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
    placed = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)"
                        r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;")
    return units, die, placed.findall(components)


def read_wires(def_file, tech_file, lef_files, cell, layer):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_special_routing = False
    design = db.Layout()
    design.read(def_file, options)

    # the technology reads at a finer grid than the DEF units
    scale = db.ICplxTrans(design.dbu / cell.layout().dbu)
    for _, source in WIRES:
        number, datatype = (int(value) for value in source.split("/"))
        wires = design.top_cell().shapes(design.layer(number, datatype))
        cell.shapes(layer).insert(wires, scale)


def group_of(name, master):
    for index, (_, _, name_pattern, master_pattern) in enumerate(GROUPS):
        if master_pattern and re.match(master_pattern, master):
            return index
        if re.match(name_pattern, name):
            return index


def main(def_file, png_file, tech_file, lef_files):
    sizes, blocks = read_macros(lef_files)
    units, die, components = read_components(def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("fre_top")
    die_layer = layout.layer(100, 0)
    tile_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    wire_layer = layout.layer(200, 0)
    group_layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    top.shapes(die_layer).insert(db.Box(*die))

    # cells and tiles
    counts = [0] * len(GROUPS)
    tiles = []
    for name, master, x, y, orient in components:
        if SKIPPED.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if master in blocks:
            tiles.append((name, box))
            continue
        index = group_of(name, master)
        counts[index] += 1
        top.shapes(group_layers[index]).insert(box)
    for name, box in tiles:
        top.shapes(tile_layer).insert(box)
        label = db.Text(name, db.Trans(box.center().x, box.center().y))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    # wires
    read_wires(def_file, tech_file, lef_files, top, wire_layer)

    # legend
    entries = [(group_layers[index], f"{label} ({counts[index]:,})")
               for index, (label, _, _, _) in enumerate(GROUPS) if counts[index]]
    entries += [(tile_layer, f"tiles ({len(tiles)})")]
    entries += [(wire_layer, f"signal wires, {WIRES[0][0]} to {WIRES[-1][0]}")]
    columns = 3
    step = (die[2] - die[0]) // columns
    size = 4 * units
    for index, (layer, label) in enumerate(entries):
        x = die[0] + (index % columns) * step
        y = die[1] - (2 + index // columns) * 2 * size
        top.shapes(layer).insert(db.Box(x, y, x + size, y + size))
        text = db.Text(label, db.Trans(x + 2 * size, y + size // 2))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = top.name

    # drawn bottom up
    layers = [("tile areas", "101/0", TILE_FILL, TILE_FILL, 0)]
    layers += [("wires", "200/0", WIRE_COLOUR, WIRE_COLOUR, 0)]
    layers += [(label, f"{index + 1}/0", colour, colour, 0)
               for index, (label, colour, _, _) in enumerate(GROUPS)]
    layers += [("tiles", "101/0", TILE_FRAME, TILE_FRAME, 1)]
    layers += [("die", "100/0", 0x000000, 0x000000, 1)]
    for name, source, fill, frame, dither in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    # Labels go on a layer of no line width, as klayout otherwise marks each text's origin
    # with a dot.
    properties = lay.LayerPropertiesNode()
    properties.source = "102/0@1"
    properties.frame_color = 0x000000
    properties.width = 0
    properties.name = "labels"
    view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image(png_file, WIDTH, height)
    print("saved", png_file)


if __name__ == "__main__":
    views = sys.argv[3:]
    main(sys.argv[1], sys.argv[2], views[0], views[1:views.index("--gds")])
