"""A partition's views against the metal that its GDS draws past its outline.

A level above routes against the partition's views alone: the abstract
(LEF), whose obstructions stop at the outline, and the overhang list beside
it (NAME.overhang, a shape a line: layer, x0 y0 x1 y1 in um), which the
level above takes as routing obstructions. Whatever the partition draws
beyond its outline (the first and last rows' supply rails, and the grid's
vias on them) must be in one of the two, or the level above may route closer
to it than the kit allows. For each metal and cut layer from M1 to M7, this
check takes the GDS's shapes outside the outline that the LEF's SIZE gives,
and fails where any part of them lies outside both. Shapes inside the outline
are not compared.

With --config, every hardened partition ([[macro]] with a lef and a gds) of a
sign-off configuration is checked.

Exit 0 when every such shape is covered, 1 when one is not, 2 when the check
could not run.
"""

import argparse
import re
import sys
import tomllib

import klayout.db as db

# LEF layer: GDS layer number, from the flow's platform layer map
LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45,
          "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70}
DRAWN, PIN = 0, 251


def obstructions(text, dbu):
    """The abstract's obstruction rectangles, layer by layer."""
    found = {}
    start = re.search(r"^\s*OBS\s*$", text, re.M)
    if not start:
        raise ValueError("the abstract has no OBS section")
    layer = None
    for line in text[start.end():].splitlines():
        if re.match(r"^\s*END\s*$", line):
            return found
        if match := re.match(r"^\s*LAYER\s+(\S+)\s*;", line):
            layer = match.group(1)
        elif match := re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line):
            found.setdefault(layer, db.Region()).insert(db.DBox(*map(float, match.groups())).to_itype(dbu))
        elif line.strip():
            raise ValueError(f"unread line in the OBS section: {line.strip()}")
    raise ValueError("the OBS section does not end")


def overhang(path, dbu, found):
    """Adds the overhang list's shapes to the obstructions, layer by layer."""
    with open(path) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"unread line in {path}: {line.strip()}")
            found.setdefault(words[0], db.Region()).insert(db.DBox(*map(float, words[1:])).to_itype(dbu))


def check(lef, gds):
    """Prints the comparison of one partition's views with its GDS; returns the exit status."""
    layout = db.Layout()
    try:
        layout.read(gds)
        with open(lef) as source:
            text = source.read()
        macro = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
        width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())
        covered = obstructions(text, layout.dbu)
        overhang(re.sub(r"\.lef$", ".overhang", lef), layout.dbu, covered)
    except (OSError, RuntimeError, ValueError, AttributeError) as error:
        print(f"ERROR cannot read the views {lef} and {gds}: {error}")
        return 2
    top = layout.cell(macro)
    if top is None:
        print(f"ERROR {gds} has no cell {macro}")
        return 2
    outline = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu))
    print(f"views {lef} and its overhang list of {macro} ({width} x {height} um) against {gds}")
    missed = 0
    for name, number in LAYERS.items():
        drawn = db.Region()
        for datatype in (DRAWN, PIN):
            index = layout.find_layer(number, datatype)
            if index is not None:
                drawn += db.Region(top.begin_shapes_rec(index))
        beyond = (drawn - outline).merged()
        bare = beyond - covered.get(name, db.Region())
        area = beyond.area() * layout.dbu ** 2 * 1e6
        if bare.is_empty():
            print(f"PASS {name}: {beyond.count()} shapes past the outline ({area:.0f} nm2), all in the views")
            continue
        missed += bare.count()
        box = bare.bbox().to_dtype(layout.dbu)
        print(f"FAIL {name}: {bare.count()} of the shapes past the outline lie outside the views, "
              f"{bare.area() * layout.dbu ** 2 * 1e6:.0f} of {area:.0f} nm2, "
              f"within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    print(f"{'FAIL' if missed else 'PASS'} views of {macro}: {missed} shapes past the outline outside them")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", nargs="?")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--config", help="a sign-off configuration, whose hardened partitions are checked")
    args = parser.parse_args()
    if args.config:
        with open(args.config, "rb") as config:
            pairs = [(macro["lef"], macro["gds"]) for macro in tomllib.load(config).get("macro", [])
                     if "lef" in macro and "gds" in macro]
        if not pairs:
            print(f"ERROR {args.config} names no partition with a LEF and a GDS")
            return 2
    elif args.lef and args.gds:
        pairs = [(args.lef, args.gds)]
    else:
        parser.error("give a LEF and a GDS, or --config")
    return max(check(lef, gds) for lef, gds in pairs)


if __name__ == "__main__":
    sys.exit(main())
