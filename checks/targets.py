#!/usr/bin/env python3
"""Targets beyond the sign-off command"""

import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(?!TAPCELL|FILLER|DECAP)(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
TOLERANCE_UM = 0.001

failures = 0


def result(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures += 1


def readable(path):
    if not pathlib.Path(path).is_file():
        result(False, f"missing input {path}")
        return False
    return True


# SLVT share of a level's standard cells, from its netlist
def vt_counts(netlist):
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for match in CELL.finditer(pathlib.Path(netlist).read_text()):
        counts[match.group(2)] += 1
    return counts


def check_slvt(entries, limit):
    total = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for entry in entries:
        level, _, rest = entry.partition("=")
        netlist, _, copies = rest.partition(":")
        if not readable(netlist):
            continue
        counts = vt_counts(netlist)
        cells = sum(counts.values())
        if cells == 0:
            result(False, f"SLVT {level}: no standard cell in {netlist}")
            continue
        share = 100.0 * counts["SL"] / cells
        result(share <= limit, f"SLVT {level}: {share:.1f}% of {cells} cells (RVT {counts['R']}, LVT {counts['L']}, "
                               f"SLVT {counts['SL']}), limit {limit:.0f}%")
        for vt in total:
            total[vt] += int(copies or 1) * counts[vt]
    cells = sum(total.values())
    if len(entries) > 1 and cells > 0:
        share = 100.0 * total["SL"] / cells
        result(share <= limit, f"SLVT of every copy together: {share:.1f}% of {cells} cells, limit {limit:.0f}%")


# Pins and components of a DEF, in um, pin centers in die coordinates
def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not layer or not placed:
            continue
        x0, y0, x1, y1 = (int(value) for value in layer.group(2, 3, 4, 5))
        turn = ORIENTATIONS[placed.group(3)]
        corners = [turn(x0, y0), turn(x1, y1)]
        origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
        low_x = min(x for x, _ in corners) + origin_x
        high_x = max(x for x, _ in corners) + origin_x
        low_y = min(y for _, y in corners) + origin_y
        high_y = max(y for _, y in corners) + origin_y
        pins[name] = {"layer": layer.group(1), "x": (low_x + high_x) / 2 / scale, "y": (low_y + high_y) / 2 / scale,
                      "x_span": (low_x / scale, high_x / scale)}
    components = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        components[match.group(1)] = {"master": match.group(2), "x": int(match.group(3)) / scale,
                                      "y": int(match.group(4)) / scale, "orientation": match.group(5)}
    return pins, components


def pin_pairs(pins, renames):
    for name in sorted(pins):
        for source, target in renames:
            if name.startswith(source):
                yield name, target + name[len(source):]


def same_height(label, left, left_origin, right, right_origin, renames):
    pairs = 0
    apart = []
    for name, partner in pin_pairs(left, renames):
        pairs += 1
        if partner not in right:
            apart.append(f"{partner} missing")
            continue
        height = left[name]["y"] + left_origin["y"]
        partner_height = right[partner]["y"] + right_origin["y"]
        if abs(height - partner_height) > TOLERANCE_UM or left[name]["layer"] != right[partner]["layer"]:
            apart.append(f"{name} at {height:.3f} {left[name]['layer']}, {partner} at {partner_height:.3f} {right[partner]['layer']}")
    detail = f", {len(apart)} apart: {'; '.join(apart[:3])}" if apart else ", all level"
    result(pairs > 0 and not apart, f"pins {label}: {pairs} pairs{detail}")


def check_pins(tile_def, reduction_def, cluster_def):
    try:
        tile, _ = read_def(tile_def)
        reduction, _ = read_def(reduction_def)
        cluster, components = read_def(cluster_def)
    except (OSError, ValueError) as error:
        result(False, f"pins: {error}")
        return
    tiles = sorted((name, place) for name, place in components.items() if place["master"] == "pe_tile")
    reductions = [place for place in components.values() if place["master"] == "reduction"]
    if len(tiles) != 4 or len(reductions) != 1:
        result(False, f"pins: {len(tiles)} tiles and {len(reductions)} reduction partitions placed in {cluster_def}")
        return
    tiles.sort(key=lambda entry: entry[1]["x"])
    for name, place in tiles + [("u_reduction", reductions[0])]:
        if place["orientation"] != "N":
            result(False, f"pins: {name} is placed {place['orientation']}, and this check takes N (R0) only")
            return
    top = {"x": 0.0, "y": 0.0}

    # neighbors in the row: each east output level with the next west input
    tile_east = [("link_e_tx_", "link_w_rx_"), ("link_e_rx_", "link_w_tx_"), ("load_out_", "load_in_"),
                 ("unload_in_", "unload_out_"), ("ring_out_", "ring_in_")]
    for index in range(3):
        same_height(f"{tiles[index][0]} east to {tiles[index + 1][0]} west", tile, tiles[index][1],
                    tile, tiles[index + 1][1], tile_east)
    same_height(f"{tiles[3][0]} east to u_reduction west", tile, tiles[3][1], reduction, reductions[0],
                [("ring_out_", "ring_in_")])

    # the ring at one height from the cluster's west edge to its east edge
    same_height(f"cluster west to {tiles[0][0]} west", cluster, top, tile, tiles[0][1], [("ring_in_", "ring_in_")])
    same_height("u_reduction east to cluster east", reduction, reductions[0], cluster, top, [("ring_out_", "ring_out_")])

    # Each cluster north and south link pin lies on its tile's own pin.
    for index, (name, place) in enumerate(tiles):
        for edge in "ns":
            checked = 0
            off = []
            for pin, shape in tile.items():
                if not pin.startswith(f"link_{edge}_"):
                    continue
                checked += 1
                outer = f"link_{edge}{index}_" + pin[len(f"link_{edge}_"):]
                low, high = (place["x"] + bound for bound in shape["x_span"])
                if outer not in cluster:
                    off.append(f"{outer} missing")
                elif not low - TOLERANCE_UM <= cluster[outer]["x"] <= high + TOLERANCE_UM or cluster[outer]["layer"] != shape["layer"]:
                    off.append(f"{outer} at {cluster[outer]['x']:.3f}, tile pin {low:.3f} to {high:.3f}")
            side = "north" if edge == "n" else "south"
            detail = f", {len(off)} off: {'; '.join(off[:3])}" if off else ", all on their tile's pins"
            result(checked > 0 and not off, f"pins cluster {side} over {name}: {checked} pins{detail}")


# clock latency and skew from the flat timing sessions
def check_clocks(reports):
    for report in reports:
        if not readable(report):
            continue
        lines = pathlib.Path(report).read_text().splitlines()
        verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
        for line in lines:
            if line.startswith("FIGURE "):
                print(line)
        if not verdicts:
            result(False, f"clocks: {report} holds no result")
        for line in verdicts:
            result(line.startswith("PASS "), f"clocks: {line[5:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slvt", nargs="*", default=[], help="LEVEL=NETLIST:COPIES")
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    parser.add_argument("--pins", nargs=3, metavar=("TILE_DEF", "REDUCTION_DEF", "CLUSTER_DEF"))
    parser.add_argument("--clock-reports", nargs="*", default=[])
    arguments = parser.parse_args()

    if arguments.slvt:
        check_slvt(arguments.slvt, arguments.slvt_limit)
    if arguments.pins:
        if all(readable(path) for path in arguments.pins):
            check_pins(*arguments.pins)
    if arguments.clock_reports:
        check_clocks(arguments.clock_reports)
    if not (arguments.slvt or arguments.pins or arguments.clock_reports):
        result(False, "nothing to check")
    print(f"Targets: {'PASS' if failures == 0 else f'FAIL, {failures} failed'}")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
