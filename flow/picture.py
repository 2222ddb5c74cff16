"""Placement picture of a DEF: macros, rows' cells coloured by unit, pins, rendered by KLayout."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_quad_input/", "#e6194b"),
    ("u_depth_range/", "#f58231"),
    ("u_block_test/", "#ffe119"),
    ("u_summary_store/", "#bfef45"),
    ("u_quad_queue/", "#3cb44b"),
    ("u_depth_lanes/", "#42d4f4"),
    ("u_depth_banks/", "#4363d8"),
    ("u_tile_streamer/", "#911eb4"),
    ("u_result_output/", "#f032e6"),
    ("u_apb_registers/", "#a9a9a9"),
]
OTHER = "#808080"
MACRO = "#ffffff"
PIN = "#fabed4"


def master_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        current = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and current:
                sizes[current] = (float(words[1]), float(words[3]))
    return sizes


def main(def_file, png_file, lef_files):
    sizes = master_sizes(lef_files)
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {}

    def shape(colour, box):
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[colour]).insert(db.DBox(*box))

    shape("#202020", die)
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orientation in re.findall(pattern, components):
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        if master.startswith("fake"):
            colour = MACRO
        else:
            clean = name.replace("\\", "")
            colour = next((c for prefix, c in UNITS if clean.startswith(prefix)), OTHER)
        shape(colour, (x0, y0, x0 + width, y0 + height))

    pins = text[text.index("PINS"):text.index("END PINS")]
    for x, y in re.findall(r"PLACED \( (-?\d+) (-?\d+) \)", pins):
        x0, y0 = int(x) / units, int(y) / units
        shape(PIN, (x0 - 0.3, y0 - 0.3, x0 + 0.3, y0 + 0.3))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)
    for colour, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 860)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
