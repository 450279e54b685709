"""Layout picture of a placed block, drawn by KLayout from the flow's shape dump.

usage: picture.py SHAPES PICTURE WIDTH
SHAPES has one shape a line: die, macro NAME, cell UNIT or pin LAYER, then x0 y0 x1 y1 in um.
"""

import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = [0x3b6fb6, 0xd9822b, 0x4a9a5a, 0xb8433f, 0x7d5ba6, 0x2a9d9d, 0xa07a3c, 0xc25a99]


def main():
    shapes, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {}
    styles = {}

    def layer(key, color, pattern):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
            styles[key] = (color, pattern)
        return layers[key]

    units = []
    with open(shapes) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "die":
                key, color, pattern = "die", 0x000000, 1
                box = fields[1:5]
            elif kind == "macro":
                key, color, pattern = "macro", 0x606060, 2
                box = fields[2:6]
            elif kind == "cell":
                unit = fields[1]
                if unit not in units:
                    units.append(unit)
                key = "cell " + unit
                color, pattern = PALETTE[units.index(unit) % len(PALETTE)], 0
                box = fields[2:6]
            elif kind == "pin":
                key, color, pattern = "pin", 0xd02020, 0
                box = fields[2:6]
            else:
                raise ValueError("unknown shape: " + line)
            x0, y0, x1, y1 = (float(value) for value in box)
            top.shapes(layer(key, color, pattern)).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for key, layer_index in layers.items():
        color, pattern = styles[key]
        node = lay.LayerProperties()
        node.source_layer_index = layer_index
        node.source_cellview = index
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    box = top.dbbox()
    height = max(int(width * box.height() / box.width()), 64)
    view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
    view.save_image(picture, width, height)
    print("units: " + " ".join(units))


if __name__ == "__main__":
    main()
