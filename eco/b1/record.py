#!/usr/bin/env python3
# ECO record of revision B1

import argparse
import collections
import json
import pathlib
import re
import sys

LAYER = re.compile(r"\b(M\d|VIA\d\d)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Read each net of a DEF's NETS section: its pins and its routing.
def def_nets(path):
    nets = {}
    text = pathlib.Path(path).read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"{path}: no NETS section")
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry[2:].split(None, 1)[0]
        head, _, routing = entry.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[name] = (pins, routing)
    return nets


def spare_counts(path):
    counts = collections.Counter()
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        counts[line.split("\t")[1]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="release 1.5's final DEF")
    parser.add_argument("--after", required=True, help="revision B1's final DEF")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--eco-report", required=True)
    parser.add_argument("--spares", nargs="+", required=True, help="LEVEL=SPARE_LIST for each level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    plan = json.loads(pathlib.Path(arguments.plan).read_text())
    before = def_nets(arguments.before)
    after = def_nets(arguments.after)
    print(f"Comparing {len(before)} nets of {arguments.before} with {len(after)} of {arguments.after}")

    # nets whose pins or wires differ, with the layers of their wires
    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, (frozenset(), ""))
        new = after.get(name, (frozenset(), ""))
        if old == new:
            continue
        kind = "new" if name not in before else ("pins and wires" if old[0] != new[0] else "wires")
        old_layers = collections.Counter(LAYER.findall(old[1]))
        new_layers = collections.Counter(LAYER.findall(new[1]))
        layers = sorted(layer for layer in set(old_layers) | set(new_layers) if old_layers[layer] != new_layers[layer])
        changed.append((name, kind, layers))
    if not changed:
        fail("no net differs between the two layouts")
    planned = {entry["net"] for entry in plan["inputs"]} | {entry["net"] for entry in plan["nets"]}
    planned |= {move["from"] for move in plan["moves"]} | {move["to"] for move in plan["moves"]}
    unplanned = [name for name, _, _ in changed if name not in planned and not name.startswith("spare_")]

    used = collections.Counter(spare["cell"] for spare in plan["spares"])
    lines = ["Revision B1 ECO record", "", "Spares used", ""]
    lines.append("| Instance | Cell | x, y (um) | Serves |")
    lines.append("|---|---|---|---|")
    for spare in plan["spares"]:
        lines.append(f"| {spare['instance']} | {spare['cell']} | {spare['x_um']:.3f}, {spare['y_um']:.3f} | "
                     f"{', '.join(spare['serves'])} |")
    lines += ["", "Sinks moved", "", "| Pin | From | To |", "|---|---|---|"]
    for move in plan["moves"]:
        lines.append(f"| {move['pin']} | {move['from']} | {move['to']} |")

    layer_totals = sorted({layer for _, _, layers in changed for layer in layers})
    lines += ["", f"Nets changed: {len(changed)}, on layers {', '.join(layer_totals) or 'none'}", ""]
    lines.append("| Net | Change | Layers |")
    lines.append("|---|---|---|")
    for name, kind, layers in changed:
        lines.append(f"| {name} | {kind} | {' '.join(layers)} |")
    lines += ["", f"Nets changed outside the plan and the spares' tie nets: {len(unplanned)}"]
    lines += [f"  {name}" for name in unplanned]

    lines += ["", "Spares left by type", "", "| Level | Cell | Placed | Used | Left |", "|---|---|---|---|---|"]
    for entry in arguments.spares:
        level, _, path = entry.partition("=")
        counts = spare_counts(path)
        for cell, count in sorted(counts.items()):
            taken = used[cell] if level == "reduction" else 0
            lines.append(f"| {level} | {cell} | {count} | {taken} | {count - taken} |")

    report = pathlib.Path(arguments.eco_report).read_text()
    lines += ["", "Timing of the changed paths (from the ECO report)", "", "```"]
    lines += report[report.index("Worst slack"):report.index("Rerouted nets")].rstrip().splitlines()
    lines += ["```", ""]
    pathlib.Path(arguments.out).write_text("\n".join(lines))
    print(f"ECO record: {len(plan['spares'])} spares, {len(changed)} nets changed on {', '.join(layer_totals)}, "
          f"{len(unplanned)} outside the plan; written to {arguments.out}")


if __name__ == "__main__":
    main()
