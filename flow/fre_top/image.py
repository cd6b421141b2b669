import re
import sys

import pya

def_file, png_file, *lefs = sys.argv[1:]

# unit colours, by the first part of an instance's name
UNITS = [
    ("u_tile_", "tiles", 0xC8C8C8),
    ("u_monitor/", "monitor", 0xD62728),
    ("u_initial_estimate/", "initial estimate", 0x2CA02C),
    ("u_output/", "output registers", 0x9467BD),
    ("u_passthrough_west/", "pass-through stage 1", 0x1F77B4),
    ("u_passthrough_east/", "pass-through stage 2", 0x17BECF),
    ("u_registers/", "register block", 0xFF7F0E),
    ("u_control_fanout/", "control fan-out", 0x8C564B),
    ("u_reset_sync/", "reset synchroniser", 0xE377C2),
    ("", "port and repair buffers", 0x303030),
]
SKIPPED = re.compile(r"^(TAP|FILL|DECAP)")

sizes = {}
for lef in lefs:
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))

with open(def_file) as text:
    design = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]
components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
placed = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;")

layout = pya.Layout()
layout.dbu = 1.0 / units
cell = layout.create_cell("fre_top")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
cell.shapes(layout.layer(100, 0)).insert(pya.Box(*die))
for name, master, x, y, orient in placed.findall(components):
    if SKIPPED.match(master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            cell.shapes(layers[index]).insert(box)
            break

# legend below the die, one swatch and name a unit
legend = layout.layer(101, 0)
step = (die[2] - die[0]) // 5
size = 3 * units
for index, (_, label, _) in enumerate(UNITS):
    x = die[0] + (index % 5) * step
    y = die[1] - (2 + index // 5) * 2 * size
    cell.shapes(layers[index]).insert(pya.Box(x, y, x + size, y + size))
    cell.shapes(legend).insert(pya.Text(label, pya.Trans(x + 2 * size, y)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2.5")
view.set_config("text-font", "0")
view.clear_layers()
for index, (_, label, colour) in enumerate(UNITS):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.name = label
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "101/0"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
width = 1600
box = cell.bbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print("saved", png_file)
print("colours:", ", ".join(f"{label} #{colour:06x}" for _, label, colour in UNITS))
