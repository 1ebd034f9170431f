#!/usr/bin/env python3
# Power split of the tile and the top

import argparse
import gzip
import json
import pathlib
import re
import sys
import tomllib
from collections import Counter, defaultdict

ROOT = pathlib.Path(__file__).resolve().parents[2]
PLATFORM_LIB = pathlib.Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
TOLERANCE_MW = 0.1

BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|CKINVDC)")
FILL_TAP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"cannot find {path}")
    return path


def progress(message):
    print(f"power_split: {message}", flush=True)


class Run:
    def __init__(self, root, name):
        self.name = name
        self.path = root / name
        self.read = []

    def file(self, relative):
        path = need(self.path / relative)
        self.read.append(str(path))
        return path

    def figures(self):
        report = json.loads(self.file("report.json").read_text())
        if "figures" not in report:
            fail(f"{self.name}: report.json has no figures")
        return report["figures"]

    def figure(self, key):
        figures = self.figures()
        if key not in figures or figures[key] is None:
            fail(f"{self.name}: report.json has no {key}")
        return float(figures[key])


# Sign-off run files

def read_instances(run):
    rows = []
    with run.file("power/instances.tsv").open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        missing = [column for column in wanted if column not in header]
        if missing:
            fail(f"{run.name}: instances.tsv lacks the columns {missing}")
        index = [header.index(column) for column in wanted]
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, cell, internal, switching, leakage, total = (fields[i] for i in index)
            rows.append((name, cell, float(internal), float(switching), float(leakage), float(total)))
    if not rows:
        fail(f"{run.name}: instances.tsv has no rows")
    return rows


def read_activity(run):
    activity = {}
    with run.file("activity/activity.tcl").open() as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{run.name}: activity.tcl sets no activity")
    return activity


def power_libraries(run):
    text = run.file("power/power.tcl").read_text()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        fail(f"{run.name}: power.tcl does not list its Liberty files")
    paths = [need(pathlib.Path(path)) for path in re.findall(r'"([^"]+)"', match.group(1))]
    run.read.append(f"the {len(paths)} Liberty files that {run.name}'s power.tcl lists")
    return paths


# Liberty views

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = GROUP.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = None
                        if name in wanted:
                            cell = {"pins": {}, "sequential": False, "gate": False}
                            cells[name] = cell
                        pin = None
                    elif cell is not None:
                        pin = cell["pins"].setdefault(name.split("[")[0], {"direction": None, "clock": False})
                    continue
                if cell is None:
                    continue
                text = line.strip()
                if text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                elif re.match(r"(ff|latch)\s*\(", text):
                    cell["sequential"] = True
                elif pin is not None and text.startswith("direction"):
                    direction = text.split(":")[1].strip(" ;")
                    if pin["direction"] is None:
                        pin["direction"] = direction
                elif pin is not None and re.match(r"clock\s*:\s*true", text):
                    pin["clock"] = True
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty view of {missing}")
    return cells


def macro_energy(path):
    # Energy unit of the tables is the load unit times the voltage unit squared.
    text = need(path).read_text()
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not load or load.group(1).lower() != "pf" or not volt:
        fail(f"{path}: energy unit is not 1 pJ (load unit pF, voltage unit 1V)")
    clock = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not clock:
        fail(f"{path}: no clk pin")
    energies = []
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\([^)]*\)\s*\{.*?values\s*\(\"([^\"]+)\"\)", clock.group(1), re.S)
        if not table:
            fail(f"{path}: clk pin has no {edge}")
        values = [float(value) for value in table.group(1).split(",")]
        if max(values) != min(values):
            fail(f"{path}: clk {edge} depends on slew, which this script does not read")
        energies.append(values[0])
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.]+)", text)
    return sum(energies) / 2 * 1e-12, float(leakage.group(1)) if leakage else None


# Final netlist

def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not read")
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if msb is None:
                    ports[name] = direction
                    continue
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read the statement {statement.strip()[:80]!r}")
        cell, name, body = match.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            pin, expression = connection.groups()
            pins[pin] = [clean(net) for net in expression.strip("{}").split(",") if net.strip()]
        instances[clean(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances


class Netlist:
    def __init__(self, path, liberty_paths):
        progress(f"reading {path}")
        self.ports, self.instances = read_netlist(path)
        progress(f"reading {len(liberty_paths)} Liberty files")
        self.cells = read_liberty(liberty_paths, {cell for cell, _ in self.instances.values()})
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, (cell, pins) in self.instances.items():
            library = self.cells[cell]["pins"]
            for pin, nets in pins.items():
                if pin not in library or library[pin]["direction"] is None:
                    fail(f"{cell} has no direction for pin {pin}")
                for net in nets:
                    if library[pin]["direction"] == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.trace_clocks()

    def cell(self, name):
        return self.instances[name][0]

    def is_repeater(self, name):
        cell = self.cell(name)
        return bool(BUFFER.match(cell) or INVERTER.match(cell))

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None

    # A clock net is one that reaches a clock pin through buffers, inverters and
    # clock gates only, so the walk starts at every clock pin and goes upstream.
    def trace_clocks(self):
        self.clock_nets = set()
        self.clock_cells = set()
        self.clock_roots = Counter()
        pending = []
        for name, (cell, pins) in self.instances.items():
            library = self.cells[cell]["pins"]
            for pin, nets in pins.items():
                if library[pin]["clock"] and library[pin]["direction"] == "input":
                    pending.extend(nets)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            source = self.driver.get(net)
            if source is None:
                self.clock_roots["undriven"] += 1
                continue
            name, pin = source
            if name is None:
                self.clock_roots[f"port {pin}"] += 1
            elif self.is_repeater(name):
                self.clock_cells.add(name)
                pending.append(self.net(name, "A"))
            elif self.cells[self.cell(name)]["gate"]:
                self.clock_cells.add(name)
                pending.append(self.net(name, "CLK"))
            else:
                self.clock_roots[f"{self.cell(name)} pin {pin}"] += 1

    def root(self, net):
        while True:
            source = self.driver.get(net)
            if source is None or source[0] is None or not self.is_repeater(source[0]):
                return net, source
            net = self.net(source[0], "A")

    def leaves(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name is not None and self.is_repeater(name):
                    pending.append(self.net(name, "Y"))
                else:
                    found.append((name, pin))
        return found


# Rest-of-design classes

def kind_of(cell, library):
    if FILL_TAP.match(cell):
        return "physical"
    if TIE.match(cell):
        return "tie"
    if library is None:
        return None
    if library["gate"]:
        return "gate"
    if library["sequential"]:
        return "register"
    if BUFFER.match(cell):
        return "buffer"
    if INVERTER.match(cell):
        return "inverter"
    return "logic"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        cells = []
        for value, width in zip(row, widths):
            text = str(value)
            cells.append(text.rjust(width) if re.match(r"^-?[\d.]+%?$", text) else text.ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


# Tile

UNITS = [
    ("u_cmem", "control store SRAMs, gates and added figure"),
    ("u_omem", "operand bank SRAMs, gates and added figure"),
    ("u_fp_unit", "multiply-add (u_fp_unit)"),
    ("u_sequencer", "sequencer (u_sequencer)"),
    ("u_issue", "issue and holds (u_issue)"),
    ("u_operands", "operand store (u_operands)"),
    ("u_writeback", "writeback and partial sums (u_writeback)"),
    ("g_link", "neighbor link FIFOs and credits (g_link)"),
    ("u_bcast", "broadcast FIFO and credit (u_bcast)"),
    ("u_load", "load node (u_load)"),
    ("u_unload", "unload node (u_unload)"),
    ("u_ring_node", "ring node (u_ring_node)"),
    ("u_counters", "performance counters (u_counters)"),
    ("clkbuf", "clock tree buffers"),
]


def unit_rows(rows, added):
    sums = Counter()
    cells = Counter()
    for name, cell, internal, switching, leakage, total in rows:
        if FILL_TAP.match(cell) or TIE.match(cell):
            continue
        label = "logic and buffers without a unit name"
        for prefix, unit in UNITS:
            if name.startswith(prefix):
                label = unit
                break
        sums[label] += total
        cells[label] += 1
        if cell in added:
            sums[label] += added[cell] * 1e-3
    order = [unit for _, unit in UNITS] + ["logic and buffers without a unit name"]
    result = [[label, cells[label], milliwatts(sums[label])] for label in order if cells[label]]
    result.append(["tile", sum(cells.values()), milliwatts(sum(sums.values()))])
    return result


def tile_split(run, limits, output):
    power_mw = run.figure("power_mw")
    macro_mw = run.figure("macro_power_mw")
    rows = read_instances(run)
    activity = read_activity(run)
    libraries = power_libraries(run)
    netlist = Netlist(run.file("layout/final.v"), libraries)

    # Macros and their added figure
    added = tomllib.loads(need(limits).read_text()).get("power", {}).get("macro_mw")
    if not added:
        fail(f"{limits}: no [power] macro_mw")
    macros = [row for row in rows if row[1] in added]
    if len(macros) != 6:
        fail(f"{run.name}: expected 6 macros, found {len(macros)}")
    energy = {cell: macro_energy(PLATFORM_LIB / f"{cell}.lib") for cell in added}
    run.read.extend(str(PLATFORM_LIB / f"{cell}.lib") for cell in added)

    # Core clock edges, against which a gated macro clock is read
    if "clk" not in activity:
        fail(f"{run.name}: activity.tcl has no clk port")
    core_rate = activity["clk"][0]

    macro_rows = []
    sums = Counter()
    gated_macros = 0
    for name, cell, internal, switching, leakage, total in sorted(macros):
        clock_key = f"{name}.clk"
        enable_key = f"{name}.ce_in"
        for key in (clock_key, enable_key):
            if key not in activity:
                fail(f"{run.name}: activity.tcl has no {key}")
        clock_w = energy[cell][0] * activity[clock_key][0]
        if clock_w > internal:
            fail(f"{name}: clock pin {clock_w:.6f} W exceeds the internal power {internal:.6f} W")
        duty = activity[enable_key][1]
        clocked = activity[clock_key][0] / core_rate
        extra_w = added[cell] * 1e-3

        # A macro clocked in fewer cycles than the core is already gated.
        if clocked > 0.995:
            gated_w = clock_w * duty
        else:
            gated_w = clock_w
            gated_macros += 1
        whole_w = total + extra_w
        accessed_w = whole_w - clock_w + gated_w
        macro_rows.append([name, cell, milliwatts(clock_w), milliwatts(internal - clock_w), milliwatts(switching),
                           milliwatts(leakage), milliwatts(total), milliwatts(extra_w), milliwatts(whole_w),
                           f"{clocked:.3f}", f"{duty:.3f}", milliwatts(gated_w), milliwatts(accessed_w)])
        sums.update(clock=clock_w, other=internal - clock_w, switching=switching, leakage=leakage, row=total,
                    extra=extra_w, whole=whole_w, gated=gated_w, accessed=accessed_w)
    macro_rows.append(["total", "", milliwatts(sums["clock"]), milliwatts(sums["other"]), milliwatts(sums["switching"]),
                       milliwatts(sums["leakage"]), milliwatts(sums["row"]), milliwatts(sums["extra"]),
                       milliwatts(sums["whole"]), "", "", milliwatts(sums["gated"]), milliwatts(sums["accessed"])])
    if abs((sums["row"] + sums["extra"]) * 1e3 - macro_mw) > TOLERANCE_MW:
        fail(f"{run.name}: macro rows {sums['row'] * 1e3:.3f} mW and added {sums['extra'] * 1e3:.3f} mW "
             f"do not give macro_power_mw {macro_mw:.3f}")

    # Rest of the tile by class
    classes = {label: Counter() for label in ("registers", "clock tree", "logic", "fill, tap and tie")}
    for name, cell, internal, switching, leakage, total in rows:
        if cell in added:
            continue
        kind = kind_of(cell, netlist.cells.get(cell))
        if kind in ("physical", "tie"):
            label = "fill, tap and tie"
        elif name not in netlist.instances:
            fail(f"{run.name}: {name} is in instances.tsv but not in final.v")
        elif kind == "gate" or name in netlist.clock_cells:
            label = "clock tree"
        elif kind == "register":
            label = "registers"
        else:
            label = "logic"
        classes[label].update(cells=1, internal=internal, switching=switching, leakage=leakage, total=total)
    class_rows = [[label, counts["cells"], milliwatts(counts["internal"]), milliwatts(counts["switching"]),
                   milliwatts(counts["leakage"]), milliwatts(counts["total"])] for label, counts in classes.items()]
    rest_w = sum(counts["total"] for counts in classes.values())
    class_rows.append(["macros, instance rows", len(macros), milliwatts(sums["clock"] + sums["other"]),
                       milliwatts(sums["switching"]), milliwatts(sums["leakage"]), milliwatts(sums["row"])])
    class_rows.append(["macros, added figure", "", "", "", "", milliwatts(sums["extra"])])
    sum_mw = (rest_w + sums["whole"]) * 1e3
    class_rows.append(["sum", sum(c["cells"] for c in classes.values()) + len(macros), "", "", "", f"{sum_mw:.3f}"])
    difference = sum_mw - power_mw
    progress(f"{run.name}: classes sum to {sum_mw:.3f} mW, power_mw is {power_mw:.3f} mW, difference {difference:+.4f} mW")
    if abs(difference) > TOLERANCE_MW:
        fail(f"{run.name}: classes differ from power_mw by {difference:+.4f} mW")

    # Ideal power with access-clocked macros
    saved_w = sums["clock"] - sums["gated"]
    ideal_rows = [["power_mw of the run", f"{power_mw:.3f}"],
                  ["macro clock pins in the run", milliwatts(sums["clock"])],
                  ["macro clock pins, accessed cycles only", milliwatts(sums["gated"])],
                  ["saving", milliwatts(saved_w)],
                  ["ideal power", f"{power_mw - saved_w * 1e3:.3f}"]]

    if gated_macros == 0:
        gated_text = "Every macro is clocked in every cycle."
    elif gated_macros == len(macros):
        gated_text = "Every macro's clock is gated, so the run's clock pin power is already the accessed-only one."
    else:
        gated_text = f"{gated_macros} of {len(macros)} macros have a gated clock."
    output.append(heading(f"Tile macros ({run.name})", "-"))
    output.append(
        f"{gated_text} The clock pin column is the clk energy per edge of the macro's "
        f"Liberty view ({', '.join(f'{cell} {energy[cell][0] * 1e12:.3f} pJ' for cell in sorted(energy))}) "
        f"times the clk transitions per second in activity.tcl. Other pins is the rest of the row's internal "
        f"power. The ce_in duty is the fraction of time that ce_in is high in the workload, and is taken as the "
        f"access rate. The clocked share is the macro's clk edges over the core clock's. The accessed-only "
        f"columns scale the clock pin part of a macro clocked in every cycle by that duty, keep that of a gated "
        f"macro, and keep everything else. "
        "Powers are in mW.")
    output.append(table(["macro", "cell", "clock pin", "other pins", "switching", "leakage", "row total",
                         "added", "total", "clocked share", "ce_in duty", "clock pin, accessed only",
                         "total, accessed only"],
                        macro_rows))
    output.append(
        f"The instance rows hold {sums['row'] * 1e3:.3f} mW for the six macros. The configuration's figure "
        f"({', '.join(f'{cell} {value} mW' for cell, value in sorted(added.items()))}) is not inside those rows. "
        f"It is added on top, so macro_power_mw ({macro_mw:.3f}) equals the rows plus "
        f"{sums['extra'] * 1e3:.3f} mW, and power_mw ({power_mw:.3f}) equals the sum of all rows plus the same "
        f"{sums['extra'] * 1e3:.3f} mW.")

    output.append(heading(f"Tile cells by class ({run.name})", "-"))
    output.append(
        "A cell is a register if its Liberty view has an ff or latch group. The clock tree holds the clock "
        "gates (clock_gating_integrated_cell) and every buffer or inverter that drives a clock net. A clock net "
        "is found in final.v by walking upstream from every Liberty clock pin (flops, clock gates, macro clk) "
        "through buffers, inverters and clock gates to the port. Logic is the rest of the placed cells, hold "
        "and repair buffers included. Fill, tap and tie cells are recognized by cell name. Powers are in mW.")
    output.append(table(["class", "cells", "internal", "switching", "leakage", "total"], class_rows))
    roots = ", ".join(f"{root} ({count})" for root, count in sorted(netlist.clock_roots.items()))
    named = sum(1 for name in netlist.clock_cells if name.startswith("clkbuf") or "u_icg" in name)
    output.append(
        f"The classes sum to {sum_mw:.3f} mW against power_mw {power_mw:.3f} mW, a difference of "
        f"{difference:+.4f} mW. The clock walk ends at: {roots}. Of the {len(netlist.clock_cells)} clock tree "
        f"cells, {named} carry the clock tree synthesis prefix clkbuf or the clock gate name u_icg.")

    output.append(heading(f"Tile power by unit ({run.name})", "-"))
    output.append(
        "Each cell is charged to the unit of the first part of its instance name, and each SRAM to its "
        "wrapper with its clock gate and the configuration's figure. Registers and clock gates keep their "
        "unit's name, but synthesis names most logic cells without one, and the repair and port buffers "
        "(hold, rebuffer, input, output) carry none, so those share one row, as the tree's buffers (clkbuf) "
        "share another. Powers are in mW.")
    output.append(table(["unit", "cells", "power"], unit_rows(rows, added)))

    output.append(heading(f"Tile ideal power ({run.name})", "-"))
    output.append(
        "The ideal power is the run's power_mw less the macro clock pin power that would be saved if every "
        "macro saw a clock edge only in the cycles in which its ce_in is asserted. Powers are in mW.")
    output.append(table(["item", "power"], ideal_rows))


# Top

def top_split(run, partitions, hold_prefix, output):
    power_mw = run.figure("power_mw")
    macro_mw = run.figure("macro_power_mw")
    rows = read_instances(run)
    libraries = power_libraries(run)
    netlist = Netlist(run.file("layout/final.v"), libraries)
    partition_cells = set(partitions)
    blocks = {cell for cell, _ in netlist.instances.values() if not re.search(r"_ASAP7_75t_\w+$", cell)}
    if blocks != partition_cells:
        fail(f"{run.name}: hardened blocks in final.v are {sorted(blocks)}, --partition gave {sorted(partition_cells)}")

    hold_name = re.compile(rf"^{re.escape(hold_prefix)}\d+$")
    holds = [name for name in netlist.instances if hold_name.match(name)]
    if not holds:
        fail(f"{run.name}: final.v has no instance named {hold_prefix}<number>")

    # Inverter pairs
    pairs = set()
    for name, (cell, pins) in netlist.instances.items():
        if INVERTER.match(cell) and name not in netlist.clock_cells:
            loads = netlist.loads.get(netlist.net(name, "Y"), [])
            if len(loads) == 1 and loads[0][0] is not None and INVERTER.match(netlist.cell(loads[0][0])):
                pairs.update((name, loads[0][0]))

    # Nets a repeater sits on
    def reset_name(text):
        return re.search(r"rst|reset", text) is not None

    tree_cache = {}

    def driver_kind(source):
        if not source or source[0] is None:
            return "undriven"
        library = netlist.cells[netlist.cell(source[0])]
        if library["sequential"]:
            return "registers of " + (source[0].split(".")[0] if "." in source[0] else "the top level")
        return "gates " + re.sub(r"x\d.*$", "", netlist.cell(source[0]))

    def tree_kind(name):
        net, source = netlist.root(netlist.net(name, "A"))
        if net in tree_cache:
            return tree_cache[net]
        leaves = netlist.leaves(net)
        driver = source[0] if source else None
        leaf_partitions = {leaf for leaf, _ in leaves if leaf is not None and netlist.cell(leaf) in partition_cells}
        driver_partition = driver is not None and netlist.cell(driver) in partition_cells
        if source and driver is None and source[1] == "scan_en":
            kind = "scan enable"
        elif (source and driver is None and reset_name(source[1])) \
                or (driver is not None and reset_name(driver)) \
                or any(leaf in leaf_partitions and reset_name(pin) for leaf, pin in leaves):
            kind = "reset"
        elif (source and driver is None) or any(leaf is None for leaf, _ in leaves):
            kind = "port nets of the top"
        elif driver_partition and leaf_partitions:
            kind = "between partitions"
        elif driver_partition or leaf_partitions:
            kind = "between a partition and top cells"
        else:
            kind = "other (top cells only)"
        tree_cache[net] = kind
        return kind

    order = ["repeaters: port nets of the top", "repeaters: between partitions",
             "repeaters: between a partition and top cells", "repeaters: scan enable", "repeaters: reset",
             "repeaters: other (top cells only)", "hold buffers", "port buffers", "tie cells",
             "clock tree buffers", "clock gates", "registers", "logic", "fill, tap and decap"]
    classes = {label: Counter() for label in order}
    partition_rows = []
    other_by_driver = Counter()
    port_named = Counter()
    for name, cell, internal, switching, leakage, total in rows:
        if cell in partition_cells:
            partition_rows.append((name, cell, total))
            continue
        kind = kind_of(cell, netlist.cells.get(cell))
        if kind == "physical":
            label = "fill, tap and decap"
        elif name not in netlist.instances:
            fail(f"{run.name}: {name} is in instances.tsv but not in final.v")
        elif kind == "tie":
            label = "tie cells"
        elif kind == "gate":
            label = "clock gates"
        elif name in netlist.clock_cells:
            label = "clock tree buffers"
        elif kind == "register":
            label = "registers"
        elif kind == "buffer" and hold_name.match(name):
            label = "hold buffers"
        elif kind == "buffer" and (netlist.driver.get(netlist.net(name, "A"), ("", ""))[0] is None
                                   or any(load is None for load, _ in netlist.loads.get(netlist.net(name, "Y"), []))):
            label = "port buffers"
            port_named[re.sub(r"\d+$", "", name)] += 1
        elif kind == "buffer" or name in pairs:
            label = "repeaters: " + tree_kind(name)
            if label.endswith("(top cells only)"):
                other_by_driver[driver_kind(netlist.root(netlist.net(name, "A"))[1])] += 1
        else:
            label = "logic"
        classes[label].update(cells=1, internal=internal, switching=switching, leakage=leakage, total=total)

    # Partitions from their own runs
    if len(partition_rows) == 0:
        fail(f"{run.name}: no partition rows in instances.tsv")
    partition_table = []
    partitions_w = 0.0
    for name, cell, total in sorted(partition_rows):
        own_mw = partitions[cell].figure("power_mw")
        partitions_w += own_mw * 1e-3
        partition_table.append([name, cell, partitions[cell].name, milliwatts(total), f"{own_mw:.3f}"])
    if abs(partitions_w * 1e3 - macro_mw) > TOLERANCE_MW:
        fail(f"{run.name}: partition runs give {partitions_w * 1e3:.3f} mW, macro_power_mw is {macro_mw:.3f}")

    own_cells = sum(counts["cells"] for label, counts in classes.items() if label != "fill, tap and decap")
    own_w = sum(counts["total"] for counts in classes.values())
    class_rows = []
    for label in order:
        counts = classes[label]
        share = 100.0 * counts["cells"] / own_cells if label != "fill, tap and decap" else None
        class_rows.append([label, counts["cells"], "" if share is None else f"{share:.1f}%",
                           milliwatts(counts["internal"]), milliwatts(counts["switching"]),
                           milliwatts(counts["leakage"]), milliwatts(counts["total"])])
    class_rows.append(["partitions (own runs)", len(partition_rows), "", "", "", "", milliwatts(partitions_w)])
    sum_mw = (own_w + partitions_w) * 1e3
    class_rows.append(["sum", "", "", "", "", "", f"{sum_mw:.3f}"])
    difference = sum_mw - power_mw
    progress(f"{run.name}: classes sum to {sum_mw:.3f} mW, power_mw is {power_mw:.3f} mW, difference {difference:+.4f} mW")
    if abs(difference) > TOLERANCE_MW:
        fail(f"{run.name}: classes differ from power_mw by {difference:+.4f} mW")
    other = classes["repeaters: other (top cells only)"]["cells"]
    if other > 0.03 * own_cells:
        progress(f"{run.name}: {other} repeaters sit on nets between top cells only, more than 3% of its cells")

    output.append(heading(f"Top cells by class ({run.name})", "-"))
    output.append(
        f"The top's own cells are every row of instances.tsv except the hardened partitions. The share column "
        f"is the share of the {own_cells} own cells, fill, tap and decap left out. Powers are in mW.")
    output.append(table(["class", "cells", "share", "internal", "switching", "leakage", "total"], class_rows))
    output.append(
        f"The classes sum to {sum_mw:.3f} mW against power_mw {power_mw:.3f} mW, a difference of {difference:+.4f} mW.")
    ports_rule = ", ".join(f"{prefix or 'unnamed'} {count}" for prefix, count in sorted(port_named.items()))
    other_rule = ", ".join(f"{driver} {count}" for driver, count in other_by_driver.most_common(8)) or "none"
    roots = ", ".join(f"{root} ({count})" for root, count in sorted(netlist.clock_roots.items()))
    output.append("\n".join([
        "The classes are assigned in this order, and the first rule that matches wins.",
        "",
        "- Fill, tap and decap, and tie cells are recognized by cell name (FILLER, TAPCELL, DECAP, TIEHI, TIELO).",
        "- Clock gates are the cells whose Liberty view is a clock_gating_integrated_cell.",
        "- Clock tree buffers are the buffers and inverters that drive a clock net. A clock net is found in "
        "final.v by walking upstream from every Liberty clock pin, the partitions' clk and ring_clk included, "
        f"through buffers, inverters and clock gates. The walk ends at: {roots}.",
        "- Registers are the cells whose Liberty view has an ff or latch group.",
        f"- Hold buffers are buffers named {hold_prefix} and a number, the names that the hold repair gives "
        f"({len(holds)} such instances in final.v).",
        "- Port buffers are the other buffers whose input is a top input port or whose output drives a top "
        f"output port. By name they are: {ports_rule}.",
        "- Repeaters are the other buffers, and inverters that drive exactly one load which is an inverter "
        f"({len(pairs)} inverters in pairs). A repeater's net is traced upstream through buffers and inverters "
        "to its root driver, and downstream to every load. The net is scan enable if the root is the scan_en "
        "port, reset if the root is a reset port or a register of a reset synchronizer or pipeline (rst or reset "
        "in the name) or a load is a partition's reset pin, a port net if the root or a load is a top port, "
        "between partitions if a partition drives it and another loads it, between a partition and top cells if "
        "only one end is a partition, and other if it joins top cells only.",
        f"- The other repeaters are fanout trees inside the top's own logic. Their root drivers are: {other_rule}.",
        "- Logic is every remaining cell, single inverters included.",
        "- Partitions are the rows of the hardened blocks. Their rows in instances.tsv are the values shown "
        "below, and their power comes from their own sign-off runs (power_mw), which is what the top run adds "
        "as macro_power_mw.",
    ]))
    output.append(table(["instance", "cell", "run", "row", "run power_mw"], partition_table))


def main():
    parser = argparse.ArgumentParser(description="Split sign-off power of the tile and the top into classes.")
    parser.add_argument("--runs", type=pathlib.Path, default=ROOT / "build/signoff",
                        help="folder that holds one sign-off run per name")
    parser.add_argument("--tile", help="tile run, for example pe_tile_b0")
    parser.add_argument("--top", required=True, help="top run, for example cluster_b0")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="run whose power_mw stands for the hardened block CELL")
    parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff/pe_tile.limits.toml",
                        help="limits file that holds the tile's [power] macro_mw")
    parser.add_argument("--hold-prefix", default="hold", help="instance name prefix of the hold repair")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    partitions = {}
    for item in args.partition:
        if "=" not in item:
            fail(f"--partition {item}: expected CELL=RUN")
        cell, name = item.split("=", 1)
        partitions[cell] = Run(args.runs, name)
    if not partitions:
        fail("give every hardened block of the top with --partition")

    tile = Run(args.runs, args.tile) if args.tile else None
    top = Run(args.runs, args.top)
    sections = []
    if tile:
        tile_split(tile, args.limits, sections)
    top_split(top, partitions, args.hold_prefix, sections)

    runs = [run for run in (tile, top, *partitions.values()) if run]
    read = sorted({path for run in runs for path in run.read})
    if tile:
        read.append(str(args.limits))
    title = f"Power split of {' and '.join(run.name for run in (tile, top) if run)}"
    command = " ".join(["eco/lp/power_split.py"] + sys.argv[1:])
    lines = [f".. Generated by eco/lp/power_split.py. Do not edit, run it again.",
             f".. {command}",
             "",
             heading(title, "="),
             "",
             f"All figures are from the sign-off runs' power at the SS corner with the workload activity.",
             ""]
    for section in sections:
        lines.extend([section, ""])
    lines.extend([heading("Files read", "-"), ""])
    lines.extend(f"- {path}" for path in read)
    lines.extend(["", "The parasitics, the timing reports and the top's activity were not read. The partitions' "
                  "power is taken from their runs' report.json and not split further here."])
    text = "\n".join(lines) + "\n"
    print(text)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
