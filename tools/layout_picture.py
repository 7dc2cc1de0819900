#!/usr/bin/env python3
# Picture of a DEF: cell outlines, blockages, M5 straps and pins, and the signal wires of the layers named
# with --wires, no text. --highlight draws the wires of a second DEF on top in strong colours, and --zoom
# takes a window in um.
import argparse
import os

import klayout.db as db
import klayout.lay as lay

STYLE = {"OUTLINE": (0x3060C0, 1), "PLACEMENT_BLK": (0xE08020, 1), "M5": (0x40A040, 0), "M5.PIN": (0xD02020, 0)}
WIRES = {"M1": 0xB0B0B0, "M2": 0x8080E0, "M3": 0xF0C080, "M4": 0x5090D0, "M5": 0x40A040}
HIGHLIGHT = {"M2": 0xD00000, "M3": 0xE000E0, "M4": 0x000000, "M5": 0x008000}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--wires", nargs="*", default=[], choices=sorted(WIRES))
    parser.add_argument("--highlight", help="DEF whose wires are drawn on top")
    parser.add_argument("--zoom", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()
    style = dict(STYLE)
    for layer in args.wires:
        style[layer] = (WIRES[layer], 0)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.produce_cell_outlines = True
    # Take every macro from its LEF, or it is drawn as an empty box with its name.
    config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.clear_layers()

    layout = view.active_cellview().layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in style:
            continue
        color, pattern = style[info.name]
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)

    if args.highlight:
        view.load_layout(args.highlight, options, True)
        second = view.cellview(1).layout()
        for index in second.layer_indexes():
            info = second.get_info(index)
            if info.name not in HIGHLIGHT:
                continue
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@2"
            props.fill_color = HIGHLIGHT[info.name]
            props.frame_color = HIGHLIGHT[info.name]
            props.dither_pattern = 0
            props.width = 3
            view.insert_layer(view.end_layers(), props)

    view.max_hier()
    box = layout.top_cell().dbbox()
    if args.zoom:
        box = db.DBox(*args.zoom)
        view.zoom_box(box)
    else:
        view.zoom_fit()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
