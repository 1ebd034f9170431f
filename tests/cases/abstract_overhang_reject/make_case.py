"""Writes the views check's bad input: a 1 um block whose GDS draws past its
outline, an abstract whose obstructions stop at the outline, and an overhang
list that names one of the two shapes past it.

  M2: a rail half past the south edge (9 nm), in the overhang list
  M3: a via pad 17 nm past the north edge, in neither
  V2: a cut inside the outline, which the check does not compare

usage: make_case.py OUT.lef OUT.gds (the list goes beside the LEF, as OUT.overhang)
"""

import sys

import klayout.db as db

NAME = "overhang_reject"
LEF = f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO {NAME}
  FOREIGN {NAME} 0 0 ;
  CLASS BLOCK ;
  SIZE 1.000 BY 1.000 ;
  OBS
    LAYER M2 ;
     RECT  0.000 0.000 1.000 1.000 ;
    LAYER M3 ;
     RECT  0.000 0.000 1.000 1.000 ;
  END
END {NAME}

END LIBRARY
"""
OVERHANG = """# overhang_reject: supply metal and cuts past the die
M2 0.000 -0.009 1.000 0.000
"""
SHAPES = [  # GDS layer, box in nm
    (20, (0, -9, 1000, 9)),
    (30, (400, 966, 490, 1017)),
    (25, (600, 500, 618, 518)),
]


def main(lef_path, gds_path):
    with open(lef_path, "w") as lef:
        lef.write(LEF)
    with open(lef_path.removesuffix(".lef") + ".overhang", "w") as overhang:
        overhang.write(OVERHANG)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(NAME)
    for number, box in SHAPES:
        top.shapes(layout.layer(number, 0)).insert(db.Box(*box))
    layout.write(gds_path)


if __name__ == "__main__":
    main(*sys.argv[1:3])
