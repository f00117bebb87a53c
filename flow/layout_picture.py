"""Draw a placed or routed DEF as a PNG, cells coloured by the unit they belong to.

Usage: python layout_picture.py DESIGN.def OUT.png [LEF ...]
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
UNITS = [
    ("macros", None, 0x404040),
    ("ports", r"^port_lane", 0x3b7dd8),
    ("staging", r"^u_host\.u_staging", 0x2aa198),
    ("walker", r"^u_host\.u_prp", 0x859900),
    ("axi", r"^u_host\.u_axi", 0xb58900),
    ("arbiter", r"^u_arbiter", 0xdc322f),
    ("completion", r"^u_completion", 0xd33682),
    ("translator", r"^u_translator", 0x6c71c4),
    ("intake and pointers", r"^u_(intake|qptr|clocks)", 0xcb4b16),
    ("other", r".", 0xa0a0a0),
]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lef_paths)
    text = open(def_path).read()

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nsb")
    layers = {}
    for index, (name, _, _) in enumerate(UNITS):
        layers[name] = layout.layer(index + 1, 0)
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

    # COMPONENTS
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for instance, master, x, y, orient in pattern.findall(section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = float(x) / units
        bottom = float(y) / units
        name = instance.replace("\\", "")
        if master.startswith("fake"):
            unit = "macros"
        else:
            unit = next(label for label, rule, _ in UNITS[1:] if re.search(rule, name))
        top.shapes(layers[unit]).insert(db.DBox(left, bottom, left + width, bottom + height))

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "nsb"
    for (name, _, colour), layer_index in zip(UNITS, range(1, len(UNITS) + 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_index}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = "100/0@1"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_fit()
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    view.save_image(png_path, 1200, int(1200 * aspect))


if __name__ == "__main__":
    main()
