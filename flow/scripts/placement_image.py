import re
import sys

import pya

# cells by kind, drawn in this order
KINDS = [
    ("logic", "#b0b0b0", None),
    ("flop", "#3060c0", re.compile(r"^(SDF|DFF|DHL|DLL)")),
    ("clock gate", "#d02020", re.compile(r"^ICG")),
    ("tap", "#30a030", re.compile(r"^TAPCELL")),
    ("block", "#e0a030", None),
]


def read_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
    return sizes, blocks


def kind_of(master, blocks):
    if master in blocks:
        return len(KINDS) - 1
    for index, (_, _, pattern) in enumerate(KINDS):
        if pattern and pattern.match(master):
            return index
    return 0


def main(def_file, png_file, lef_files, width=1200):
    sizes, blocks = read_sizes(lef_files)
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = [layout.layer(index + 1, 0) for index in range(len(KINDS))]
    outline = layout.layer(100, 0)

    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000
    in_components = False
    missing = set()
    with open(def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                x0, y0, x1, y1 = numbers[0], numbers[1], numbers[-2], numbers[-1]
                scale = 1000 / units
                top.shapes(outline).insert(pya.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                master = match.group(2)
                if master not in sizes:
                    missing.add(master)
                    continue
                x = int(match.group(3)) * 1000 // units
                y = int(match.group(4)) * 1000 // units
                cell_width, cell_height = sizes[master]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    cell_width, cell_height = cell_height, cell_width
                box = pya.Box(x, y, x + round(cell_width * 1000), y + round(cell_height * 1000))
                top.shapes(layers[kind_of(master, blocks)]).insert(box)
    if missing:
        sys.exit("no LEF size for " + " ".join(sorted(missing)))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placement"
    for position, (name, color, _) in enumerate(KINDS):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{position + 1}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    properties = pya.LayerPropertiesNode()
    properties.source = "100/0@1"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png_file, width, height)
    print("saved", png_file)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
