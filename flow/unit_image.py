"""Top cells by unit"""

import argparse
import fnmatch
import pathlib
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Units in order of precedence, matched on the component name without the
# DEF escapes. The first unit whose pattern matches takes the cell.
UNITS = [
    ("dma_in", "DMA input slice", "#0b3d91", ["u_dma_engine.u_in_slice.*"]),
    ("dma_out", "DMA output slice", "#7b3fbf", ["u_dma_engine.u_out_slice.*"]),
    ("dma", "load and unload engine", "#7fb2e5", ["u_dma_engine.*"]),
    ("red_in", "reduction-network input slice", "#d62020", ["u_red_in_slice.*", "red_pending_q*", "red_passed_q*"]),
    ("red_out", "reduction-network output slice", "#ff8c00", ["u_red_out_slice.*"]),
    ("link_w", "west link", "#1a9641", ["u_link_w.*"]),
    ("link_e", "east link", "#a6b800", ["u_link_e.*"]),
    ("link_n", "north links", "#00b3b3", ["u_link_n*"]),
    ("link_s", "south links", "#8c510a", ["u_link_s*"]),
    ("ring", "ring node", "#e7298a", ["u_ring_node.*"]),
    ("reset", "reset synchronizers and pipelines", "#000000",
     ["u_core_reset_sync.*", "u_ring_reset_sync.*", "u_top_reset.*", "u_top_ring_reset.*",
      "u_reduction_reset.*", "u_reduction_ring_reset.*", "g_tile_reset*"]),
    ("clock", "clock tree", "#f0c000", ["clkbuf_*"]),
    ("spare", "spare cells", "#ff00ff", ["spare_*"]),
]
OTHER = ("other", "other cells (repair, port, tie)", "#b4b4b4")

# Cells not drawn
LEFT_OUT_MASTERS = ["FILLER*", "TAPCELL*", "DECAP*"]

# Synthesis leaves most gates without a name of their own (_N_). Each joins
# the unit that holds most of the nets it shares with named cells. Scan and
# clock pins and wide nets are not counted, because they reach every unit.
UNNAMED_GATE = re.compile(r"_\d+_$")
VOTE_SKIPPED_PINS = {"SI", "SE", "CLK"}
VOTE_FANOUT_LIMIT = 32
VOTE_ROUNDS = 20

# Clock tree cells that the tree builder did not name are the buffers and
# inverters that drive a clock net.
CLOCK_DRIVER_PINS = {"Y"}
CLOCK_MASTERS = ["BUF*", "INV*"]

# Outlines, pins and text
BACKGROUND = "#ffffff"
TEXT_COLOR = "#000000"
FRAMES = [("pin", "#505050", False), ("block", "#202020", True), ("die", "#000000", True), ("text", TEXT_COLOR, False)]

# The view's text font and edges are drawn at twice their size at this
# resolution, which also gives every cell an edge of two pixels.
RESOLUTION = 0.5
LINE_PIXELS = 28
EDGE_PIXELS = 12
PIN_PIXELS = 6
DETAIL_SCALE = 2


def fail(text):
    print(f"unit_image: {text}", file=sys.stderr)
    sys.exit(1)


def readable(path):
    if not pathlib.Path(path).is_file():
        fail(f"missing input {path}")
    return path


# Read cell sizes from LEF
def read_lef(path, macros):
    name = None
    count = 0
    for line in open(readable(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            name = words[1]
            macros[name] = {"size": None, "class": ""}
            count += 1
        elif name and words[0] == "CLASS" and len(words) > 1:
            macros[name]["class"] = words[1].rstrip(";")
        elif name and words[0] == "SIZE" and len(words) >= 4:
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    print(f"read {count} macros from {path}")


# Read the DEF sections
def read_def(path):
    design = {"die": None, "units": 1000, "components": [], "pins": [], "nets": []}
    section = None
    buffer = []
    for line in open(readable(path)):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue

        # Drop the routes of nets
        if section == "NETS":
            if stripped.startswith("NEW "):
                if stripped.endswith(";"):
                    design["nets"].append(" ".join(buffer))
                    buffer = []
                continue
            cut = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", stripped)
            if cut:
                stripped = stripped[:cut.start()] + (";" if stripped.endswith(";") else "")
        buffer.append(stripped)
        if stripped.endswith(";"):
            statement = " ".join(buffer)
            buffer = []
            if section == "COMPONENTS":
                design["components"].append(statement)
            elif section == "PINS":
                design["pins"].append(statement)
            else:
                design["nets"].append(statement)
    if design["die"] is None:
        fail(f"no DIEAREA in {path}")
    if not design["components"]:
        fail(f"no COMPONENTS in {path}")
    return design


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def parse_components(design, macros):
    scale = design["units"]
    components = []
    unplaced = 0
    for statement in design["components"]:
        words = statement.split()
        name, master = words[1], words[2]
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF size for master {master} of {name}")
        found = PLACEMENT.search(statement)
        if not found:
            unplaced += 1
            continue
        width, height = macros[master]["size"]
        orientation = found.group(4)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(found.group(2)) / scale
        y = int(found.group(3)) / scale
        components.append({"name": name, "plain": name.replace("\\", ""), "master": master,
                           "class": macros[master]["class"], "box": (x, y, x + width, y + height)})
    if unplaced:
        fail(f"{unplaced} components without placement")
    print(f"read {len(components)} placed components")
    return components


PIN_PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def parse_pins(design):
    scale = design["units"]
    pins = []
    for statement in design["pins"]:
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        found = PIN_PLACEMENT.search(statement)
        if found:
            pins.append((statement.split()[1], int(found.group(2)) / scale, int(found.group(3)) / scale))
    print(f"read {len(pins)} signal pins")
    return pins


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def parse_nets(design):
    nets = []
    for statement in design["nets"]:
        head = statement.split(" + ", 1)
        connections = [(component, pin) for component, pin in CONNECTION.findall(head[0]) if component != "PIN"]
        clock = re.search(r"\+\s*USE\s+CLOCK", statement) is not None
        nets.append((connections, clock))
    print(f"read {len(nets)} nets")
    return nets


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Sort cells into units
def classify(components, nets):
    unit_of = {}
    how = {}
    left_out = {}
    blocks = []
    for component in components:
        if component["class"] == "BLOCK":
            blocks.append(component)
            continue
        if matches(component["master"], LEFT_OUT_MASTERS):
            kind = component["master"].split("_")[0]
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        unit_of[component["name"]] = OTHER[0]
        how[component["name"]] = "other"
        for key, _, _, patterns in UNITS:
            if matches(component["plain"], patterns):
                unit_of[component["name"]] = key
                how[component["name"]] = "name"
                break
    masters = {component["name"]: component["master"] for component in components}

    # Add unnamed clock buffers
    for connections, clock in nets:
        if not clock:
            continue
        for component, pin in connections:
            if pin in CLOCK_DRIVER_PINS and how.get(component) == "other" and matches(masters[component], CLOCK_MASTERS):
                unit_of[component] = "clock"
                how[component] = "clock net"

    # Vote unnamed gates into units
    unnamed = sorted(name for name in unit_of if how[name] == "other" and UNNAMED_GATE.match(name))
    unnamed_nets = {name: [] for name in unnamed}
    for index, (connections, clock) in enumerate(nets):
        if clock or len(connections) > VOTE_FANOUT_LIMIT:
            continue
        for component, pin in connections:
            if component in unnamed_nets and pin not in VOTE_SKIPPED_PINS:
                unnamed_nets[component].append(index)
    order = [key for key, _, _, _ in UNITS]
    for round_number in range(VOTE_ROUNDS):
        decided = {}
        for name in unnamed:
            if how[name] != "other":
                continue
            votes = {}
            for index in unnamed_nets[name]:
                units = set()
                for component, pin in nets[index][0]:
                    if component != name and pin not in VOTE_SKIPPED_PINS and how.get(component) in ("name", "net"):
                        units.add(unit_of[component])
                for unit in units:
                    votes[unit] = votes.get(unit, 0) + 1
            if votes:
                decided[name] = max(votes, key=lambda unit: (votes[unit], -order.index(unit)))
        for name, unit in decided.items():
            unit_of[name] = unit
            how[name] = "net"
        print(f"round {round_number + 1}: {len(decided)} unnamed gates placed in a unit by their nets")
        if not decided:
            break
    return unit_of, how, left_out, blocks


def color(text):
    return int(text.lstrip("#"), 16)


# Write a palette PNG
def write_png(path, width, height, rows, palette):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colors = b"".join(struct.pack(">BBB", (value >> 16) & 255, (value >> 8) & 255, value & 255) for value in palette)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colors) \
        + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(data)


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    return layout, top


def layer_styles():
    return [(OTHER[0], OTHER[2], False)] + [(key, value, False) for key, _, value, _ in UNITS] + FRAMES


def layer_of(layout, key):
    return layout.layer([style[0] for style in layer_styles()].index(key) + 1, 0)


def add_text(layout, top, string, x, y, align=db.DText.HAlignLeft):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.halign = align
    text.valign = db.DText.VAlignCenter
    top.shapes(layer_of(layout, "text")).insert(text)


def add_box(layout, top, key, box):
    top.shapes(layer_of(layout, key)).insert(db.DBox(*box))


# Draw cells, partitions and pins
def draw_level(layout, top, components, unit_of, blocks, pins, die, pin_length):
    for component in components:
        if component["name"] in unit_of:
            add_box(layout, top, unit_of[component["name"]], component["box"])
    for block in blocks:
        add_box(layout, top, "block", block["box"])
    add_box(layout, top, "die", die)

    # Mark pins outside the die
    for _, x, y in pins:
        edges = [(x - die[0], (die[0] - pin_length, y, die[0], y)),
                 (die[2] - x, (die[2], y, die[2] + pin_length, y)),
                 (y - die[1], (x, die[1] - pin_length, x, die[1])),
                 (die[3] - y, (x, die[3], x, die[3] + pin_length))]
        add_box(layout, top, "pin", min(edges)[1])


# Render one panel
def render(layout, box, width, height):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-color", TEXT_COLOR)
    view.show_layout(layout, False)
    view.clear_layers()

    # The view draws a text in its text color and marks its origin with a dot
    # in the layer's frame color, so the text layer's frame is the background.
    for number, (key, value, hollow) in enumerate(layer_styles()):
        properties = lay.LayerProperties()
        properties.source = f"{number + 1}/0@1"
        properties.name = key
        properties.fill_color = color(value)
        properties.frame_color = color(BACKGROUND if key == "text" else value)
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    pixels = view.get_pixels_with_options(width, height, 1, 1, RESOLUTION, box)
    return [[pixels.pixel(column, row) & 0xFFFFFF for column in range(width)] for row in range(height)]


def paste(canvas, rows, left, upper):
    for offset, row in enumerate(rows):
        canvas[upper + offset][left:left + len(row)] = row


def bounds(boxes):
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    upper = max(box[3] for box in boxes)
    center_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    center_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    return f"({left:.2f}, {bottom:.2f}) ({right:.2f}, {upper:.2f})", f"({center_x:.2f}, {center_y:.2f})"


def main():
    parser = argparse.ArgumentParser(description="Draw a routed level's own standard cells colored by unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and partition LEFs")
    parser.add_argument("--image", required=True, help="PNG to write")
    parser.add_argument("--title", default="", help="line above the picture")
    parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
    arguments = parser.parse_args()

    # Read views and layout
    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    print(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    components = parse_components(design, macros)
    pins = parse_pins(design)
    nets = parse_nets(design)
    unit_of, how, left_out, blocks = classify(components, nets)
    if not blocks:
        fail("no partition block in the DEF")
    blocks.sort(key=lambda block: block["box"][0])
    die = tuple(value / design["units"] for value in design["die"])
    cells = {key: [] for key in [key for key, _, _, _ in UNITS] + [OTHER[0]]}
    for component in components:
        if component["name"] in unit_of:
            cells[unit_of[component["name"]]].append(component)

    # Lay out the strip
    width = arguments.width
    pixel = (die[2] - die[0]) / (width - 2 * EDGE_PIXELS)
    strip = db.DBox(die[0] - EDGE_PIXELS * pixel, die[1] - EDGE_PIXELS * pixel,
                    die[2] + EDGE_PIXELS * pixel, die[3] + (EDGE_PIXELS + 2.4 * LINE_PIXELS) * pixel)
    strip_height = int(round(strip.height() / pixel))
    layout, top = new_layout()
    draw_level(layout, top, components, unit_of, blocks, pins, die, PIN_PIXELS * pixel)
    if arguments.title:
        add_text(layout, top, arguments.title, die[0], die[3] + (EDGE_PIXELS + 1.7 * LINE_PIXELS) * pixel)
    for block in blocks:
        center = (block["box"][0] + block["box"][2]) / 2
        add_text(layout, top, block["plain"], center, die[3] + (EDGE_PIXELS + 0.5 * LINE_PIXELS) * pixel, db.DText.HAlignCenter)
    print(f"rendering the strip, {width} x {strip_height} pixels")
    strip_rows = render(layout, strip, width, strip_height)

    # Lay out the west region
    detail_pixel = pixel / DETAIL_SCALE
    west = blocks[0]["box"][0]
    detail = db.DBox(die[0] - EDGE_PIXELS * detail_pixel, die[1] - (EDGE_PIXELS + 2.2 * LINE_PIXELS) * detail_pixel,
                     west + 3.0, die[3] + EDGE_PIXELS * detail_pixel)
    detail_width = int(round(detail.width() / detail_pixel))
    detail_height = int(round(detail.height() / detail_pixel))
    layout, top = new_layout()
    draw_level(layout, top, components, unit_of, blocks, pins, die, PIN_PIXELS * detail_pixel)
    add_text(layout, top, f"west region at {DETAIL_SCALE}x", die[0], die[1] - (EDGE_PIXELS + 0.6 * LINE_PIXELS) * detail_pixel)
    bar = 10.0
    bar_y = die[1] - (EDGE_PIXELS + 1.7 * LINE_PIXELS) * detail_pixel
    add_box(layout, top, "die", (die[0], bar_y, die[0] + bar, bar_y))
    for x in (die[0], die[0] + bar):
        add_box(layout, top, "die", (x, bar_y, x, bar_y + 6 * detail_pixel))
    add_text(layout, top, f"{bar:.0f} um", die[0] + bar + 8 * detail_pixel, bar_y)
    print(f"rendering the west region, {detail_width} x {detail_height} pixels")
    detail_rows = render(layout, detail, detail_width, detail_height)

    # Write the legend
    legend_left = detail_width + 4 * EDGE_PIXELS
    legend_width = width - legend_left
    layout, top = new_layout()
    units = [(key, label, len(cells[key])) for key, label, _, _ in UNITS] + [(OTHER[0], OTHER[1], len(cells[OTHER[0]]))]
    entries = units + [("block", "partition", len(blocks)), ("pin", "signal pin", len(pins))]
    square = 16 * pixel
    for line, (key, label, count) in enumerate(entries):
        y = -(line + 0.5) * LINE_PIXELS * pixel
        add_box(layout, top, key, (0, y - square / 2, square, y + square / 2))
        add_text(layout, top, f"{label} ({count})", square + 10 * pixel, y)
    bar = 50.0
    bar_y = -(len(entries) + 1) * LINE_PIXELS * pixel
    add_box(layout, top, "die", (0, bar_y, bar, bar_y))
    for x in (0, bar):
        add_box(layout, top, "die", (x, bar_y, x, bar_y + 6 * pixel))
    add_text(layout, top, f"{bar:.0f} um", bar + 10 * pixel, bar_y)
    left_out_text = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items()))
    add_text(layout, top, f"not drawn: {left_out_text}", 0, bar_y - LINE_PIXELS * pixel)
    legend_height = int(round((len(entries) + 3) * LINE_PIXELS))
    legend = db.DBox(-EDGE_PIXELS * pixel, -legend_height * pixel, (legend_width - EDGE_PIXELS) * pixel, 0)
    print(f"rendering the legend, {legend_width} x {legend_height} pixels")
    legend_rows = render(layout, legend, legend_width, legend_height)

    # Join panels on one palette
    height = strip_height + max(detail_height, legend_height)
    canvas = [[color(BACKGROUND)] * width for _ in range(height)]
    paste(canvas, strip_rows, 0, 0)
    paste(canvas, detail_rows, 0, strip_height)
    paste(canvas, legend_rows, legend_left, strip_height)
    palette = [color(BACKGROUND)]
    index_of = {color(BACKGROUND): 0}
    for row in canvas:
        for value in row:
            if value not in index_of:
                index_of[value] = len(palette)
                palette.append(value)
    if len(palette) > 256:
        fail(f"{len(palette)} colors do not fit a palette")
    indexed = [[index_of[value] for value in row] for row in canvas]
    pathlib.Path(arguments.image).parent.mkdir(parents=True, exist_ok=True)
    write_png(arguments.image, width, height, indexed, palette)
    print(f"wrote {arguments.image}, {width} x {height} pixels, {len(palette)} colors, "
          f"{pathlib.Path(arguments.image).stat().st_size // 1024} kB")

    # Report what was drawn
    print()
    print(f"{'unit':<36} {'cells':>6} {'named':>6} {'by net':>6}  {'bounding box (um)':<34} centroid (um)")
    for key, label, count in units:
        named = sum(1 for component in cells[key] if how[component["name"]] in ("name", "clock net"))
        by_net = sum(1 for component in cells[key] if how[component["name"]] == "net")
        box, center = bounds([component["box"] for component in cells[key]]) if cells[key] else ("", "")
        print(f"{label:<36} {count:>6} {named:>6} {by_net:>6}  {box:<34} {center}")
    for block in blocks:
        box, _ = bounds([block["box"]])
        print(f"partition {block['plain']} ({block['master']}) at {box}")
    unnamed = sum(1 for component in cells[OTHER[0]] if UNNAMED_GATE.match(component["name"]))
    print(f"unnamed gates left with the other cells: {unnamed}")
    print(f"not drawn: {left_out_text}")


if __name__ == "__main__":
    main()
