"""Writes the metal gap check's bad input: a small GDS with known gaps.

Faults, one place each:
  M2: two long wires 9 nm apart (a supply rail beside a wire)
  M3: two via pads 14 nm apart, with short edges that the deck passes over
  M3: two pads corner to corner, 3 nm and 14 nm apart (14.3 nm)
  M2: two pads corner to corner, 12 nm and 15 nm apart (19.2 nm)
  M4: two wires facing each other 20 nm apart
Gaps that are allowed and must not be counted:
  M2: two long wires 18 nm apart
  M3: two pads corner to corner, 14 nm and 15 nm apart (20.5 nm)
  M4: two wires corner to corner, 12 nm and 16 nm apart (20 nm)
  M5: two wires facing each other 24 nm apart
and one lone shape on each of M1, M6 and M7, so that every layer is drawn.

usage: make_gds.py OUT.gds
"""

import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
SHAPES = [  # layer, box in nm
    # faults
    ("M2", (0, 0, 2000, 18)), ("M2", (0, 27, 2000, 45)),
    ("M3", (0, 1000, 40, 1034)), ("M3", (20, 1048, 38, 1100)),
    ("M3", (1000, 1000, 1090, 1034)), ("M3", (1093, 1048, 1111, 1100)),
    ("M2", (3000, 0, 3050, 36)), ("M2", (3062, 51, 3100, 100)),
    ("M4", (0, 2000, 500, 2024)), ("M4", (0, 2044, 500, 2068)),
    # allowed
    ("M2", (0, 3000, 2000, 3018)), ("M2", (0, 3036, 2000, 3054)),
    ("M3", (2000, 1000, 2090, 1034)), ("M3", (2104, 1049, 2122, 1100)),
    ("M4", (1000, 2000, 1500, 2024)), ("M4", (1512, 2040, 2000, 2064)),
    ("M5", (0, 4000, 24, 4500)), ("M5", (48, 4000, 72, 4500)),
    ("M1", (5000, 0, 5018, 500)), ("M6", (5000, 1000, 5032, 1500)), ("M7", (5000, 2000, 5032, 2500)),
]


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gaps_reject")
    for name, box in SHAPES:
        top.shapes(layout.layer(LAYERS[name], 0)).insert(db.Box(*box))
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
