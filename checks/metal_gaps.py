"""Metal gaps over the whole die of a GDS.

The sign-off's DRC runs the kit's deck on a draw of 10 um windows of a large
die, and the deck's spacing rules drop a pair of shapes where one of them has
a short edge (36 nm or less), as at a via's pad. This check reads every shape
of the die and measures the gaps that no rule of the kit allows, whatever the
lengths of the edges:

  M1, M2, M3  any gap under 18 nm, the smallest of Mn.S.1 to Mn.S.5,
              measured corner to corner too
  M2, M3      a corner-to-corner gap under 20 nm (Mn.S.6)
  M4, M5      facing edges under 24 nm apart (M4.S.1, M5.S.1; the
              horizontal rules ask 40 nm)
  M6, M7      facing edges under 32 nm apart (M6.S.1, M7.S.1)

It does not measure the wider gaps that Mn.S.2 to Mn.S.5 ask at short
edges (25 to 31 nm on M1 to M3), tip-to-tip and parallel-run rules, M1's
corner rule (which the kit's own cells break), widths, areas, cuts or layers
above M7. Pin shapes count as metal. A level that draws no M4 to M7 (the
partitions route up to M6) passes those layers with a line that says so.
The layer numbers are those of the kit's layer map in the flow's platform.

Exit 0 with no fault, 1 with faults, 2 when the check could not run.
"""

import argparse
import sys
import time
import tomllib

import klayout.db as db

# name: (GDS layer, smallest gap in nm, how it is measured, the rules it stands for)
GAPS = [
    ("M1", 19, 18, "any", "M1.S.1-5"),
    ("M2", 20, 18, "any", "M2.S.1-5"),
    ("M3", 30, 18, "any", "M3.S.1-5"),
    ("M2", 20, 20, "corner", "M2.S.6"),
    ("M3", 30, 20, "corner", "M3.S.6"),
    ("M4", 40, 24, "facing", "M4.S.1"),
    ("M5", 50, 24, "facing", "M5.S.1"),
    ("M6", 60, 32, "facing", "M6.S.1"),
    ("M7", 70, 32, "facing", "M7.S.1"),
]
DRAWN, PIN = 0, 251
METRICS = {"any": db.Metrics.Euclidian, "corner": db.Metrics.Euclidian, "facing": db.Metrics.Projection}


def facing(pair):
    """True where the two edges of a pair overlap when projected onto each other."""
    a, b = pair.first, pair.second
    if a.dx() == 0 and b.dx() == 0:
        spans = [sorted((a.p1.y, a.p2.y)), sorted((b.p1.y, b.p2.y))]
    elif a.dy() == 0 and b.dy() == 0:
        spans = [sorted((a.p1.x, a.p2.x)), sorted((b.p1.x, b.p2.x))]
    else:
        return False
    return min(spans[0][1], spans[1][1]) - max(spans[0][0], spans[1][0]) > 0


def gap(pair):
    """The least distance between the two edges of a pair (both are axis-parallel), in database units."""
    a, b = pair.first.bbox(), pair.second.bbox()
    dx = max(0, a.left - b.right, b.left - a.right)
    dy = max(0, a.bottom - b.top, b.bottom - a.top)
    return (dx * dx + dy * dy) ** 0.5


def metal(layout, top, number, store):
    region = db.Region()
    for datatype in (DRAWN, PIN):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?", help="the GDS, or --config")
    parser.add_argument("--config", help="a sign-off configuration, whose [files] gds is read")
    parser.add_argument("--top", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--places", type=int, default=10, help="places printed for each rule")
    args = parser.parse_args()
    if args.config:
        with open(args.config, "rb") as config:
            args.gds = tomllib.load(config).get("files", {}).get("gds")
    if not args.gds:
        print("ERROR no GDS named")
        return 2

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"ERROR cannot read {args.gds}: {error}")
        return 2
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        print(f"ERROR {args.gds} has {len(tops)} top cells named {args.top or '(any)'}")
        return 2
    top = tops[0]
    store = db.DeepShapeStore()
    store.threads = args.threads
    nm = 1e-3 / layout.dbu
    faults = 0
    regions = {}
    print(f"metal gaps in {args.gds}, cell {top.name}, die {top.dbbox()}")
    for name, number, gap_nm, kind, rules in GAPS:
        started = time.time()
        if name not in regions:
            regions[name] = metal(layout, top, number, store)
        region = regions[name]
        if region.is_empty():
            # Every level draws M1 to M3; none there means a wrong layer map.
            if name in ("M1", "M2", "M3"):
                print(f"ERROR no {name} shapes (GDS layer {number}) in {top.name}")
                return 2
            print(f"PASS {name} {kind} gaps under {gap_nm} nm ({rules}): no {name} shapes")
            continue
        pairs = region.space_check(round(gap_nm * nm), False, METRICS[kind])
        found = []
        for pair in pairs.each():
            if (kind == "corner" and facing(pair)) or (kind == "facing" and not facing(pair)):
                continue
            found.append(pair)
        # A gap comes once from each side, and a corner as several pairs:
        # pairs whose boxes touch make one place.
        places = db.Region()
        for pair in found:
            places.insert(pair.bbox().enlarged(1))
        places.merge()
        verdict = "FAIL" if places.count() else "PASS"
        print(f"{verdict} {name} {kind} gaps under {gap_nm} nm ({rules}): {places.count()} places "
              f"in {time.time() - started:.0f} s")
        for place in sorted(places.each(), key=lambda place: (place.bbox().left, place.bbox().bottom))[:args.places]:
            inside = [gap(pair) for pair in found if place.bbox().contains(pair.bbox().center())]
            box = place.bbox().enlarged(-1).to_dtype(layout.dbu)
            print(f"  {min(inside) / nm:.1f} nm across ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        faults += places.count()
    print(f"{'FAIL' if faults else 'PASS'} metal gaps: {faults} places in {top.name}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
