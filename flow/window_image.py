"""A small window of a level's GDS, metal by metal, as a PNG

usage: window_image.py GDS X Y HALF_WIDTH OUT.png [--width PIXELS]

Draws M1, M2, M3, V1 and V2 of every cell, flattened, within the square of
half width HALF_WIDTH um around (X, Y) um, with a grid of 0.1 um.
"""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, name, colour, stipple (the flow's platform layer map)
LAYERS = [
    (19, "M1", 0x3060c0, 1),
    (20, "M2", 0xd04040, 2),
    (30, "M3", 0x30a030, 3),
    (21, "V1", 0x000000, 0),
    (25, "V2", 0x804000, 0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("x", type=float)
    parser.add_argument("y", type=float)
    parser.add_argument("half", type=float)
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()
    for number, name, colour, stipple in LAYERS:
        for datatype in (0, 251):
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/{datatype}@{index + 1}"
            props.name = name
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = stipple
            props.transparent = True
            view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "true")
    view.set_config("grid-micron", "0.1")
    view.set_config("text-visible", "false")
    view.zoom_box(db.DBox(args.x - args.half, args.y - args.half, args.x + args.half, args.y + args.half))
    view.save_image(args.out, args.width, args.width)


if __name__ == "__main__":
    main()
