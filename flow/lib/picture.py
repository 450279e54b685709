"""Layout picture of a placed block, drawn by KLayout from its DEF."""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lef_files = sys.argv[4:]

    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    options.lefdef_config = config

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()

    # Cells as outlines, supplies and pins by layer
    styles = {
        "OUTLINE": (0x7080a0, 0x7080a0, 1),
        "M5": (0xc08020, 0xc08020, 5),
        "M6": (0x30a040, 0x30a040, 5),
        "M3": (0xc03030, 0xc03030, 5),
        "M4": (0x8030c0, 0x8030c0, 5),
        "M7": (0x208080, 0x208080, 5),
    }
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = node.source.split("/")[0].split(".")[0].split("@")[0]
        layer_info = view.cellview(0).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
        label = layer_info.name if layer_info is not None and layer_info.name else name
        base = label.split(".")[0]
        if base in styles:
            fill, frame, pattern = styles[base]
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.visible = True
        else:
            node.visible = False
        iterator.next()

    box = view.cellview(0).cell.dbbox()
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(picture, width, max(height, 64))


if __name__ == "__main__":
    main()
