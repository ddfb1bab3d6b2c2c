#!/usr/bin/env python3
"""Draw a box list from flow/picture.tcl as a PNG picture."""

import argparse

import klayout.db as kdb
import klayout.lay as klay

STYLE = {
    "die": (0x000000, 0, 1),
    "core": (0x808080, 0, 1),
    "blockage": (0xffd0d0, 1, 1),
    "cell": (0x6a9fd8, 1, 0),
    "flop": (0x2e7d32, 1, 0),
    "tap": (0xb0b0b0, 1, 0),
    "macro": (0xd08030, 1, 1),
    "pin": (0xd01010, 1, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(STYLE)}
    extent = None
    with open(args.boxes) as boxes:
        for line in boxes:
            kind, *numbers = line.split()
            box = kdb.DBox(*map(float, numbers))
            top.shapes(layers[kind]).insert(box)
            if kind == "die":
                extent = box

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for kind, (color, filled, frame) in STYLE.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{list(STYLE).index(kind)}/0"
        node.fill_color = color
        node.frame_color = color if frame or not filled else color
        node.dither_pattern = 0 if filled else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(extent.enlarged(2, 2))
    height = int(args.width * (extent.height() + 4) / (extent.width() + 4))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
