#!/usr/bin/env python3
# Hold buffer trace tables

import argparse
import csv
import pathlib
import re
import statistics
import sys
from collections import Counter, defaultdict

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "eco/lp"))
import power_split  # noqa: E402

CHECKS = [("func", "ff"), ("func", "ss"), ("shift", "ff"), ("shift", "ss")]
SCENARIOS = [("flow", "sdc"), ("signoff", "sdc"), ("flow", "clock_1.0")]
PATH_COLUMNS = ["mode", "parasitics", "derate", "corner", "chain", "status", "slack", "start", "start_kind",
                "end", "end_kind", "end_pin", "launch_clock", "capture_clock", "crpr_credit", "uncertainty",
                "library_hold", "buffers_on_path", "buffer_delay"]
CLASSES = ["scan stitch in shift", "scan stitch timed in the functional mode", "port input", "partition to top",
           "top to partition", "partition to partition through the top", "within the top", "port output",
           "no hold path"]
TOP_GROUPS = [("u_dma_engine", r"^u_dma_engine\."), ("u_link_*", r"^u_link_"),
              ("u_red_in_slice, u_red_out_slice", r"^u_red_(in|out)_slice\."), ("u_ring_node", r"^u_ring_node"),
              ("reset pipelines", r"reset"), ("others", r"")]


def fail(message):
    print(f"hold_trace: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"hold_trace: {message}", flush=True)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path


def read_tsv(path, columns, status=None):
    rows = []
    with need(path).open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            short = status is not None and len(fields) == status + 1 and fields[status] == "none"
            if len(fields) != len(columns) and not short:
                fail(f"{path}:{number}: cannot read the line {line.strip()[:100]!r}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path}: no lines")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        fail(f"{path}: {key} of {row.get('chain', row)} is not a number")


def plain(name):
    return name.replace("\\", "")


def group_of(instance):
    for label, pattern in TOP_GROUPS:
        if re.search(pattern, instance):
            return label
    fail(f"no group for {instance}")


def median(values):
    return statistics.median(values) if values else None


def ps(value):
    return "" if value is None else f"{value:.1f}"


def count(value):
    return f"{value:,}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        cells = [str(cell) if str(cell) != "" else "\\ " for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


# Flow settings

def hold_margin(path):
    matches = re.findall(r"^set hold_margin (\S+)$", need(path).read_text(), re.M)
    if not matches:
        fail(f"{path} sets no hold_margin")
    return float(matches[-1])


# Partition views

def view_insertion(path):
    text = need(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        index = re.search(r'index_1\("([^"]+)"\)', body)
        if variable and index:
            templates[match.group(1)] = (variable.group(1), [float(value) for value in index.group(1).split(",")])
    start = re.search(r'pin\(\s*"?clk"?\s*\)\s*\{', text)
    if not start:
        fail(f"{path}: no clk pin")
    depth = 0
    for position in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            break
    body = text[start.end():position]
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type\s*:\s*" + kind + r';.*?cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', body, re.S)
        if not match or match.group(1) not in templates:
            fail(f"{path}: clk has no {kind} rise table")
        variable, index = templates[match.group(1)]
        if variable != "input_net_transition":
            fail(f"{path}: {kind} table is indexed by {variable}")
        values = [float(value) for value in match.group(2).split(",")]
        if len(values) != len(index):
            fail(f"{path}: {kind} table has {len(values)} values for {len(index)} slews")
        tables[kind] = (index, values)
    return tables


def lookup(table_entry, slew):
    index, values = table_entry
    if slew <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if slew <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (slew - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])


# Session results

def read_chains(trace):
    chains = {}
    members = {}
    for mode in ("func", "shift"):
        path = trace / f"chains_{mode}.tsv"
        seen = {}
        for row in read_tsv(path, ["chain", "buffer", "cell", "area_um2", "root", "root_kind", "sinks"]):
            seen[row["buffer"]] = row["chain"]
            if mode != "func":
                continue
            chain = chains.setdefault(row["chain"], {"buffers": [], "cells": Counter(), "area": 0.0,
                                                     "root": (plain(row["root"]), row["root_kind"]), "sinks": []})
            chain["buffers"].append(row["buffer"])
            chain["cells"][row["cell"]] += 1
            chain["area"] += number(row, "area_um2", path)
            for sink in row["sinks"].split(","):
                pin, kind = sink.rsplit(" ", 1)
                if (plain(pin), kind) not in chain["sinks"]:
                    chain["sinks"].append((plain(pin), kind))
        if mode == "func":
            members = seen
        elif seen != members:
            fail(f"{path}: the chains differ from the functional session's")
    return chains


def read_paths(trace, chains):
    paths = {}
    for mode in ("func", "shift"):
        path = trace / f"paths_{mode}.tsv"
        for row in read_tsv(path, PATH_COLUMNS, PATH_COLUMNS.index("status")):
            key = (row["mode"], row["parasitics"], row["derate"], row["corner"], row["chain"])
            if row["mode"] != mode or row["chain"] not in chains or key in paths:
                fail(f"{path}: unexpected line for {key}")
            if row["status"] == "found":
                for column in ("slack", "launch_clock", "capture_clock", "crpr_credit", "uncertainty",
                               "library_hold", "buffers_on_path", "buffer_delay"):
                    row[column] = number(row, column, path)
            elif row["status"] != "none":
                fail(f"{path}: status {row['status']} of {row['chain']}")
            paths[key] = row
    expected = 2 * len(SCENARIOS) * 2 * len(chains)
    if len(paths) != expected:
        fail(f"{len(paths)} traced paths, expected {expected}")
    return paths


def read_flat(trace, chains):
    flat = {}
    for mode, corner in CHECKS:
        path = trace / f"flat_{mode}_{corner.upper()}.tsv"
        for row in read_tsv(path, ["chain", "status", "slack", "start", "end"], 1):
            if row["chain"] not in chains or (mode, corner, row["chain"]) in flat:
                fail(f"{path}: unexpected line for {row['chain']}")
            if row["status"] == "found":
                flat[(mode, corner, row["chain"])] = number(row, "slack", path)
            elif row["status"] == "none":
                flat[(mode, corner, row["chain"])] = None
            else:
                fail(f"{path}: status {row['status']} of {row['chain']}")
        missing = [head for head in chains if (mode, corner, head) not in flat]
        if missing:
            fail(f"{path}: no line for {len(missing)} chains, for example {missing[0]}")
    return flat


def read_cells(trace):
    cells = {}
    path = trace / "cells.tsv"
    for row in read_tsv(path, ["instance", "cell", "area_um2"]):
        cells[plain(row["instance"])] = (row["cell"], number(row, "area_um2", path))
    return cells


def read_clock_tree(trace):
    path = trace / "clock_tree.tsv"
    rows = read_tsv(path, ["pin", "kind", "cell", "parent", "level", "arrival_ss", "arrival_ff", "slew_ss", "slew_ff"])
    for row in rows:
        row["pin"] = plain(row["pin"])
        row["parent"] = plain(row["parent"])
        row["level"] = int(row["level"])
        for column in ("arrival_ss", "arrival_ff", "slew_ss", "slew_ff"):
            row[column] = number(row, column, path)
    return rows


# Hold buffer chains

def classify(chains, paths, flat, margin, power, views, partition_cell, tree_pins):
    results = {}
    for head, chain in chains.items():
        flow = {check: paths[(check[0], "flow", "sdc", check[1], head)] for check in CHECKS}
        found = {check: row for check, row in flow.items() if row["status"] == "found"}
        without = {check: row["slack"] - row["buffer_delay"] for check, row in found.items()}
        asks = [check for check in CHECKS if check in without and without[check] < margin]
        result = {"asks": asks, "buffers": len(chain["buffers"]), "area": chain["area"],
                  "power": sum(power[name] for name in chain["buffers"])}
        results[head] = result
        if not found:
            result["class"] = "no hold path"
            continue

        # The check that asks most, within the mode that the class names
        scan = any(row["end_pin"] == "SI" for row in found.values())
        if scan:
            func_asks = any(mode == "func" for mode, _ in asks)
            shift_asks = any(mode == "shift" for mode, _ in asks)
            func_timed = any(mode == "func" for mode, _ in found)
            in_func = func_asks or (not shift_asks and func_timed)
            result["class"] = "scan stitch timed in the functional mode" if in_func else "scan stitch in shift"
            candidates = [check for check in found if (check[0] == "func") == in_func]
        else:
            candidates = list(found)
        check = min(candidates, key=lambda item: without[item])
        row = found[check]
        if not scan:
            start, end = row["start_kind"], row["end_kind"]
            if start == "port":
                result["class"] = "port input"
            elif end == "port":
                result["class"] = "port output"
            elif start == "partition" and end == "partition":
                result["class"] = "partition to partition through the top"
            elif start == "partition":
                result["class"] = "partition to top"
            elif end == "partition":
                result["class"] = "top to partition"
            else:
                result["class"] = "within the top"

        # Skew and derate from the same check with the clock paths undrated
        undrated = paths[(check[0], "flow", "clock_1.0", check[1], head)]
        signoff = paths[(check[0], "signoff", "sdc", check[1], head)]
        if undrated["status"] != "found" or signoff["status"] != "found":
            fail(f"{head}: no {check[0]} {check[1]} path with the clock derates at 1.0 or with sign-off parasitics")
        launch = undrated["launch_clock"]
        capture = undrated["capture_clock"]
        if undrated["start_kind"] == "partition":
            instance = undrated["start"].split("/")[0]
            launch += view_delay(views, partition_cell, tree_pins, instance, check[1], "min_clock_tree_path")
        if undrated["end_kind"] == "partition":
            instance = undrated["end"].split("/")[0]
            capture += view_delay(views, partition_cell, tree_pins, instance, check[1], "max_clock_tree_path")
        result.update(check=check, row=row, slack=row["slack"], without=without[check],
                      skew=capture - launch, derate=undrated["slack"] - row["slack"],
                      uncertainty=row["uncertainty"], signoff=signoff["slack"], flat=flat[(*check, head)])
    return results


def view_delay(views, partition_cell, tree_pins, instance, corner, kind):
    if instance not in partition_cell:
        fail(f"{instance} is no partition instance")
    pin = f"{instance}/clk"
    if pin not in tree_pins:
        fail(f"{pin} is not on the clk tree")
    slew = tree_pins[pin][f"slew_{corner}"]
    return lookup(views[(partition_cell[instance], corner)][kind], slew)


def check_name(check):
    return f"{check[0]} {check[1].upper()}"


def asked_text(members):
    counts = Counter(", ".join(check_name(check) for check in result["asks"]) or "none" for result in members)
    return "; ".join(f"{label} {count(number)}" for label, number in counts.most_common())


def class_rows(results):
    rows = []
    for label in CLASSES + ["all chains"]:
        members = [result for result in results.values() if label == "all chains" or result["class"] == label]
        traced = [result for result in members if "check" in result]
        values = {key: [result[key] for result in traced if result[key] is not None] for key in
                  ("skew", "derate", "uncertainty", "slack", "without", "signoff", "flat")}
        rows.append({
            "class": label,
            "chains": len(members),
            "buffers": sum(result["buffers"] for result in members),
            "area_um2": sum(result["area"] for result in members),
            "power_mw": sum(result["power"] for result in members) * 1e3,
            "asked_by": asked_text(members) if members else "",
            "checks": ", ".join(f"{check_name(check)} {count(number)}" for check, number in
                                Counter(result["check"] for result in traced).most_common()),
            "skew_median": median(values["skew"]), "skew_worst": max(values["skew"], default=None),
            "derate_median": median(values["derate"]), "derate_worst": max(values["derate"], default=None),
            "uncertainty": median(values["uncertainty"]),
            "slack_median": median(values["slack"]), "slack_worst": min(values["slack"], default=None),
            "without_median": median(values["without"]), "without_worst": min(values["without"], default=None),
            "signoff_worst": min(values["signoff"], default=None),
            "flat_worst": min(values["flat"], default=None),
            "flat_missing": sum(1 for result in traced if result["flat"] is None),
        })
    return rows


# Repeater and other classes of the top's own cells, by the power split's rules

def top_cell_classes(run, partition_cells, instance_rows):
    libraries = power_split.power_libraries(run)
    netlist = power_split.Netlist(run.file("layout/final.v"), libraries)
    hold_name = re.compile(r"^hold\d+$")
    inverter = power_split.INVERTER

    pairs = set()
    for name, (cell, _) in netlist.instances.items():
        if inverter.match(cell) and name not in netlist.clock_cells:
            loads = netlist.loads.get(netlist.net(name, "Y"), [])
            if len(loads) == 1 and loads[0][0] is not None and inverter.match(netlist.cell(loads[0][0])):
                pairs.update((name, loads[0][0]))

    def reset_name(text):
        return re.search(r"rst|reset", text) is not None

    cache = {}

    def tree_kind(name):
        net, source = netlist.root(netlist.net(name, "A"))
        if net in cache:
            return cache[net]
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
        cache[net] = kind
        return kind

    labels = {}
    for name, cell, *_ in instance_rows:
        if cell in partition_cells:
            continue
        kind = power_split.kind_of(cell, netlist.cells.get(cell))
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
        elif kind == "buffer" or name in pairs:
            label = "repeaters: " + tree_kind(name)
        else:
            label = "logic"
        labels[name] = label
    return labels


# Clock tree

def clock_tree(tree_rows, partition_cell, views):
    cells = {}
    sinks = {}
    for row in tree_rows:
        instance, _ = row["pin"].rsplit("/", 1)
        if row["kind"] in ("buffer", "gate"):
            cells[instance] = row
        elif row["kind"] in ("register", "partition"):
            sinks[row["pin"]] = row
        else:
            fail(f"{row['pin']} is a {row['kind']} cell on the clk tree, which these tables do not place")
    if not sinks:
        fail("clock_tree.tsv has no sinks")

    def ancestors(row):
        chain = []
        parent = row["parent"]
        while parent != "port":
            if parent not in cells:
                fail(f"clock cell {parent} is not in clock_tree.tsv")
            chain.append(parent)
            parent = cells[parent]["parent"]
        return list(reversed(chain))

    paths = {pin: ancestors(row) for pin, row in sinks.items()}

    # insertion of each group of sinks at SS and FF
    groups = defaultdict(lambda: {"ss": [], "ff": []})
    for pin, row in sinks.items():
        instance = pin.rsplit("/", 1)[0]
        if row["kind"] == "partition":
            groups[f"{instance} clk pin"]["ss"].append(row["arrival_ss"])
            groups[f"{instance} clk pin"]["ff"].append(row["arrival_ff"])
            cell = partition_cell[instance]
            groups[f"{instance} registers (view)"]["ss"].append(
                row["arrival_ss"] + lookup(views[(cell, "ss")]["max_clock_tree_path"], row["slew_ss"]))
            groups[f"{instance} registers (view)"]["ff"].append(
                row["arrival_ff"] + lookup(views[(cell, "ff")]["min_clock_tree_path"], row["slew_ff"]))
        else:
            label = group_of(instance)
            groups[label]["ss"].append(row["arrival_ss"])
            groups[label]["ff"].append(row["arrival_ff"])
    return cells, sinks, paths, groups


def pair_rows(pairs, sinks, paths, cells):
    grouped = defaultdict(list)
    skipped = Counter()
    for row in pairs:
        start, end = plain(row["start"]), plain(row["end"])
        if row["start_kind"] == "register" and row["end_kind"] == "partition":
            direction, register, partition = "top to partition", start.rsplit("/", 1)[0], end.split("/")[0]
        elif row["start_kind"] == "partition" and row["end_kind"] == "register":
            direction, register, partition = "partition to top", end.rsplit("/", 1)[0], start.split("/")[0]
        else:
            skipped[f"{row['start_kind']} to {row['end_kind']}"] += 1
            continue
        register_pin = f"{register}/CLK"
        partition_pin = f"{partition}/clk"
        if register_pin not in sinks:
            skipped["top register off the clk tree"] += 1
            continue
        if partition_pin not in sinks:
            fail(f"{partition_pin} is not on the clk tree")
        top_path, partition_path = paths[register_pin], paths[partition_pin]
        shared = 0
        while shared < min(len(top_path), len(partition_path)) and top_path[shared] == partition_path[shared]:
            shared += 1
        if shared == 0:
            fail(f"{register_pin} and {partition_pin} share no clock cell")
        grouped[(direction, group_of(register), partition)].append(
            (top_path[shared - 1], len(top_path) - shared, len(partition_path) - shared))
    rows = []
    for (direction, group, partition), items in sorted(grouped.items()):
        parts = Counter(item[0] for item in items)
        common, common_count = parts.most_common(1)[0]
        level = cells[common]["level"] + 1
        rows.append([direction, group, partition, count(len(items)),
                     f"{common} (level {level}, {count(common_count)} pairs)"
                     + (f", {len(parts) - 1} other cells" if len(parts) > 1 else ""),
                     f"{statistics.median(item[1] for item in items):.0f} / {max(item[1] for item in items)}",
                     f"{statistics.median(item[2] for item in items):.0f} / {max(item[2] for item in items)}"])
    return rows, skipped


def main():
    parser = argparse.ArgumentParser(description="Tables of a top's hold buffers, repeaters and clock tree.")
    parser.add_argument("--trace", type=pathlib.Path, required=True, help="folder of the timer sessions' output")
    parser.add_argument("--top", type=pathlib.Path, required=True, help="the top's layout folder")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--partitions", required=True, help="pairs of partition cell and layout folder")
    parser.add_argument("--settings", type=pathlib.Path, required=True, help="the flow's top settings, for hold_margin")
    args = parser.parse_args()

    margin = hold_margin(args.settings)
    words = args.partitions.split()
    if not words or len(words) % 2:
        fail(f"--partitions {args.partitions!r}: expected pairs of cell and folder")
    views = {}
    for cell, folder in zip(words[0::2], words[1::2]):
        for corner in ("ss", "ff"):
            views[(cell, corner)] = view_insertion(pathlib.Path(folder) / "views" / f"{cell}_{corner}.lib")
    progress(f"read the clock insertion of the views of {', '.join(words[0::2])}")

    chains = read_chains(args.trace)
    paths = read_paths(args.trace, chains)
    flat = read_flat(args.trace, chains)
    cells = read_cells(args.trace)
    tree_rows = read_clock_tree(args.trace)
    buffers = [name for chain in chains.values() for name in chain["buffers"]]
    progress(f"read {count(len(buffers))} hold buffers in {count(len(chains))} chains and {count(len(paths))} traced paths")

    partition_cell = {name: cell for name, (cell, _) in cells.items() if cell in words[0::2]}
    if not partition_cell:
        fail("no partition instance in cells.tsv")
    tree_pins = {row["pin"]: row for row in tree_rows}

    # power of every instance from the sign-off run
    run = power_split.Run(args.signoff.resolve().parent, args.signoff.resolve().name)
    instance_rows = power_split.read_instances(run)
    power = {name: total for name, _, _, _, _, total in instance_rows}
    missing = [name for name in buffers if name not in power]
    if missing:
        fail(f"{len(missing)} hold buffers have no power in {run.name}, for example {missing[0]}")

    results = classify(chains, paths, flat, margin, power, views, partition_cell, tree_pins)
    rows = class_rows(results)
    total = rows[-1]
    if total["buffers"] != len(buffers) or sum(row["chains"] for row in rows[:-1]) != len(chains):
        fail("the classes do not add up to every chain")
    for row in rows:
        progress(f"{row['class']}: {row['chains']} chains, {row['buffers']} buffers")

    # top's own cells by the power split's classes
    labels = top_cell_classes(run, set(words[0::2]), instance_rows)
    by_label = defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, _, _, _, total_w in instance_rows:
        if name not in labels:
            continue
        if name not in cells:
            fail(f"{name} of instances.tsv is not in the layout")
        entry = by_label[labels[name]]
        entry[0] += 1
        entry[1] += cells[name][1]
        entry[2] += total_w * 1e3
    if by_label["hold buffers"][0] != len(buffers):
        fail(f"the power split's rules find {by_label['hold buffers'][0]} hold buffers, the trace {len(buffers)}")
    progress(f"classed {count(len(labels))} own cells of the top")

    # clock tree and boundary pairs
    tree_cells, sinks, tree_paths, groups = clock_tree(tree_rows, partition_cell, views)
    pairs = read_tsv(args.trace / "pairs.tsv", ["start", "start_kind", "end", "end_kind", "slack"])
    pairs_table, skipped = pair_rows(pairs, sinks, tree_paths, tree_cells)
    if not pairs_table:
        fail("no boundary register pair")
    progress(f"clock tree: {count(len(sinks))} sinks, {len(pairs_table)} boundary pair groups")

    write_outputs(args, margin, chains, results, rows, by_label, tree_cells, sinks, tree_paths, groups,
                  pairs_table, skipped, paths)


def write_outputs(args, margin, chains, results, rows, by_label, tree_cells, sinks, tree_paths, groups,
                  pairs_table, skipped, paths):
    trace = args.trace
    name = args.signoff.resolve().name
    total = rows[-1]

    # CSV of the classes and of every chain
    with (trace / "hold_trace.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()) + ["hold_margin"])
        writer.writeheader()
        for row in rows:
            writer.writerow({**{key: (f"{value:.3f}" if isinstance(value, float) else value) for key, value in row.items()},
                             "hold_margin": margin})
    with (trace / "hold_trace_chains.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "class", "buffers", "area_um2", "power_mw", "asked_by", "check", "start", "end",
                         "buffers_on_path", "slack_ps", "slack_without_buffers_ps", "skew_ps", "clock_derate_ps",
                         "uncertainty_ps", "signoff_slack_ps", "flat_slack_ps", "root", "sinks"])
        for head, result in sorted(results.items(), key=lambda item: (CLASSES.index(item[1]["class"]), item[0])):
            chain = chains[head]
            traced = "check" in result
            row = result.get("row", {})
            writer.writerow([head, result["class"], result["buffers"], f"{result['area']:.4f}",
                             f"{result['power'] * 1e3:.6f}",
                             " ".join(check_name(check).replace(" ", "_") for check in result["asks"]) or "none",
                             check_name(result["check"]) if traced else "", plain(row.get("start", "")),
                             plain(row.get("end", "")), int(row["buffers_on_path"]) if traced else "",
                             *(f"{result[key]:.3f}" if traced and result[key] is not None else "" for key in
                               ("slack", "without", "skew", "derate", "uncertainty", "signoff", "flat")),
                             f"{chain['root'][0]} ({chain['root'][1]})",
                             " ".join(f"{pin} ({kind})" for pin, kind in chain["sinks"])])

    # worst paths by class
    worst = [f".. Generated by eco/lp2/hold_trace.py from {trace}. Do not edit, run it again.", "",
             heading(f"Worst hold paths through the hold buffers of {name}", "="), "",
             "Each class lists its 30 chains of least hold slack on the flow's timer, at the check that asks "
             "most for the chain's buffers. The buffers column counts the hold buffers on the path, and the "
             "chain is named by its first buffer. Slacks are in ps.", ""]
    for label in CLASSES:
        members = sorted(((head, result) for head, result in results.items()
                          if result["class"] == label and "check" in result), key=lambda item: item[1]["slack"])
        if not members:
            continue
        worst.extend([heading(label.capitalize(), "-"), ""])
        worst.append(table(["start", "end", "check", "slack", "without buffers", "buffers", "chain"],
                           [[f"``{plain(result['row']['start'])}``", f"``{plain(result['row']['end'])}``",
                             check_name(result["check"]), ps(result["slack"]), ps(result["without"]),
                             int(result["row"]["buffers_on_path"]), f"``{head}``"]
                            for head, result in members[:30]], [30, 30, 8, 6, 6, 5, 8]))
        worst.append("")
    (trace / "hold_trace_worst.rst").write_text("\n".join(worst))

    # main document
    lines = [f".. Generated by eco/lp2/hold_trace.py from {trace}. Do not edit, run it again.", "",
             heading(f"Hold buffers of {name}", "="), "",
             f"The top in ``{args.top}`` holds {count(total['buffers'])} hold buffers "
             f"({total['area_um2']:.1f} um2, {total['power_mw']:.3f} mW) in {count(total['chains'])} chains. "
             "A chain is every hold buffer reached from one first buffer through nets that hold buffers drive, "
             "and it is traced to the worst hold path through its first buffer. The tracing runs on the flow's "
             "timer as the hold repair saw the top: the partitions as their Liberty views, the flow's own "
             "extraction (final.spef) at SS and FF, and the functional and scan shift constraints, one session "
             "each. Area is from the cells' LEF sizes, and power from the sign-off run's per-instance power "
             f"({args.signoff}/power/instances.tsv).", ""]

    lines.extend([heading("Chains by class", "-"), "",
                  "A chain's check is the mode and corner whose hold check falls furthest below the flow's "
                  f"{margin:.0f} ps margin once the buffers' delay is taken off the path, and the columns after "
                  "it are measured on that check's path. A chain that ends at a scan input (SI) belongs to a "
                  "scan class, the functional one when a functional check asks for its buffers. Otherwise the "
                  "path's ends give the class. Times are in ps, each as median / worst.", ""])
    class_table = []
    for row in rows:
        if row["chains"] == 0:
            continue
        class_table.append([row["class"], count(row["chains"]), count(row["buffers"]), f"{row['area_um2']:.1f}",
                            f"{row['power_mw']:.3f}", row["asked_by"], row["checks"],
                            f"{ps(row['skew_median'])} / {ps(row['skew_worst'])}",
                            f"{ps(row['derate_median'])} / {ps(row['derate_worst'])}",
                            ps(row["uncertainty"]), f"{margin:.0f}",
                            f"{ps(row['slack_median'])} / {ps(row['slack_worst'])}",
                            f"{ps(row['without_median'])} / {ps(row['without_worst'])}",
                            ps(row["signoff_worst"]), ps(row["flat_worst"])])
    lines.append(table(["class", "chains", "buffers", "area (um2)", "power (mW)", "asked for by (chains)",
                        "check measured (chains)", "clock skew", "clock derate", "hold uncertainty", "hold margin", "slack",
                        "slack without buffers", "worst slack, sign-off parasitics", "worst slack, flat"],
                       class_table, [12, 5, 5, 6, 5, 14, 8, 7, 7, 5, 5, 7, 7, 6, 5]))
    lines.extend(["",
                  "The clock skew is the capture clock's arrival less the launch clock's, both with the clock "
                  "derates at 1.0, at the register or, for a partition, at its clk pin plus the view's clock "
                  "tree delay (min_clock_tree_path at launch, max_clock_tree_path at capture). An input port "
                  "launches at the reference register of its budget, and the arrival at the port is taken, which "
                  "adds the 1 ps of the driving cell. The clock derate is the slack that the path gains when "
                  "the constraints' derates are set to 1.0 on the clock paths alone (set_timing_derate -clock), "
                  "so it is the derate on the part of the two clock paths that they do not share, after clock "
                  "reconvergence pessimism removal. The hold uncertainty is read off each path. The slack "
                  "without buffers is the slack less the delay from the first hold buffer's input to the last "
                  "one's output on the path, wires between them included.", "",
                  f"Two more columns give the worst slack of the class at the same check with sign-off's "
                  f"extraction of the top ({args.signoff}/parasitics, SS.spef at SS and FF.spef at FF). The first "
                  "times the same top and views, as sign-off times the top. The second times the flat design, "
                  "the top's sign-off netlist with every partition's own netlist and extraction (final.v and "
                  "final.spef of its layout), one corner a session. Port paths differ most between the two, "
                  "because the constraints count the port budgets from the register nearest the mean clock "
                  "arrival, which the flat design picks among the partitions' registers too."
                  + (f" The flat design finds no hold path through {count(total['flat_missing'])} of the chains."
                     if total["flat_missing"] else ""), ""])
    scan_heads = [head for head, result in results.items() if result["class"].startswith("scan")]
    alike = sum(1 for head in scan_heads
                if paths[("func", "flow", "sdc", "ff", head)]["status"] == "found"
                and paths[("shift", "flow", "sdc", "ff", head)]["status"] == "found"
                and abs(paths[("func", "flow", "sdc", "ff", head)]["slack"]
                        - paths[("shift", "flow", "sdc", "ff", head)]["slack"]) < 0.05)
    scan_asked = sum(1 for head in scan_heads if any(mode == "func" for mode, _ in results[head]["asks"]))
    if scan_heads:
        lines.extend([
            f"Note that the scan inputs keep their hold check in the functional mode, where the scan enable is "
            f"held low. Of the {count(len(scan_heads))} scan stitch chains, {count(alike)} have the same slack "
            f"at FF in both modes (within 0.05 ps), and {count(scan_asked)} are asked for by a "
            "functional check, which is the mode that the hold repair timed.", ""])

    # top cells
    order = ["repeaters: port nets of the top", "repeaters: between partitions",
             "repeaters: between a partition and top cells", "repeaters: scan enable", "repeaters: reset",
             "repeaters: other (top cells only)", "hold buffers", "port buffers", "tie cells",
             "clock tree buffers", "clock gates", "registers", "logic", "fill, tap and decap"]
    unknown = set(by_label) - set(order)
    if unknown:
        fail(f"classes outside the power split's: {sorted(unknown)}")
    lines.extend([heading("Top cells by class", "-"), "",
                  "The top's own cells are classed by the rules of the power split (eco/lp/power_split.py) on "
                  "the sign-off run's netlist, repeaters by the nets they sit on.", ""])
    lines.append(table(["class", "cells", "area (um2)", "power (mW)"],
                       [[label, count(by_label[label][0]), f"{by_label[label][1]:.1f}", f"{by_label[label][2]:.3f}"]
                        for label in order]))
    lines.append("")

    # clock tree
    register_levels = Counter()
    partition_levels = Counter()
    gated = Counter()
    for pin, path in tree_paths.items():
        levels = len(path)
        if sinks[pin]["kind"] == "partition":
            partition_levels[levels] += 1
        else:
            register_levels[levels] += 1
            if any(tree_cells[cell]["kind"] == "gate" for cell in path):
                gated[levels] += 1
    lines.extend([heading("Clock tree", "-"), "",
                  f"The clk tree reaches {count(sum(register_levels.values()))} registers of the top and the clk "
                  f"pins of {sum(partition_levels.values())} partitions. A sink's depth counts the buffers, "
                  "inverters and clock gates from the clk port to it.", ""])
    lines.append(table(["depth", "top registers", "of which behind a clock gate", "partition clk pins"],
                       [[levels, count(register_levels[levels]), count(gated[levels]), partition_levels[levels]]
                        for levels in sorted(set(register_levels) | set(partition_levels))]))
    lines.extend(["",
                  "Insertion is the clock's arrival with the clock derates at 1.0, the latest at SS and the "
                  "earliest at FF. A partition's registers are its clk pin's arrival plus its view's clock tree "
                  "delay at the pin's slew (max_clock_tree_path at SS, min_clock_tree_path at FF). Times are in "
                  "ps.", ""])
    group_order = [label for label, _ in TOP_GROUPS]
    group_order += sorted(label for label in groups if label.endswith("clk pin"))
    group_order += sorted(label for label in groups if label.endswith("(view)"))
    insertion = []
    for label in group_order:
        if label not in groups:
            continue
        entry = groups[label]
        insertion.append([label, "view" if label.endswith("(view)") else count(len(entry["ss"]))] +
                         [f"{min(entry[corner]):.1f} / {statistics.mean(entry[corner]):.1f} / {max(entry[corner]):.1f}"
                          for corner in ("ss", "ff")])
    lines.append(table(["sinks", "count", "SS min / mean / max", "FF min / mean / max"], insertion))
    lines.extend(["", heading("Boundary register pairs", "-"), "",
                  "The pairs are the worst hold path at FF to every endpoint through a partition's data pins, "
                  "between a top register and a partition. The parting cell is the last clock cell that both "
                  "clock paths share, with its depth from the clk port, and the depth below it counts the cells "
                  "after it on each side, down to the register or to the partition's clk pin (median / worst).",
                  ""])
    lines.append(table(["direction", "top registers", "partition", "pairs", "parting cell",
                        "depth below, top", "depth below, partition"], pairs_table))
    if skipped:
        lines.extend(["", "Paths through partition pins left out of the pairs: "
                      + ", ".join(f"{label} {count(number)}" for label, number in sorted(skipped.items())) + "."])
    lines.extend(["", heading("Files", "-"), "",
                  "Every chain with its class, check and figures is in hold_trace_chains.csv, the class table in "
                  "hold_trace.csv, and the 30 worst paths of each class in hold_trace_worst.rst.", ""])
    (trace / "hold_trace.rst").write_text("\n".join(lines))
    progress(f"wrote {trace / 'hold_trace.rst'}, hold_trace.csv, hold_trace_chains.csv and hold_trace_worst.rst")


if __name__ == "__main__":
    main()
