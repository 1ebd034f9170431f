#!/usr/bin/env python3
# 1.0 GHz grade configurations

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PERIOD_NS = 1.0
B0_SOURCE = "build/b0/src"

# port budgets of the partitions in ns, base and grade
BUDGETS = {"0.600": "0.545", "0.700": "0.645", "0.800": "0.745"}


def grade_design(base, level):
    design = json.loads(json.dumps(base))
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS
    design["flow"]["sdc"] = [f"constraints/{level}_1g.func.sdc"]
    return design


def reduction_design():
    # The reduction partition's RTL is the B0 copy, and its bench is the B0
    # bench with every other module of the cluster around it.
    base = json.loads((ROOT / "designs/reduction.json").read_text())
    cluster = json.loads((ROOT / "designs/cluster_b0.json").read_text())
    tile = json.loads((ROOT / "designs/pe_tile_b0.json").read_text())
    design = grade_design(base, "reduction")
    design["files"] = [f"{B0_SOURCE}/{name}" for name in base["files"]]
    missing = [name for name in design["files"] if name not in cluster["files"]]
    if missing:
        raise SystemExit(f"reduction files not in the B0 cluster: {missing}")
    bench = json.loads(json.dumps(tile["bench"]))
    bench["files"] = [name for name in cluster["files"] if name not in design["files"]] + [f"{B0_SOURCE}/tb/cluster_tb.sv"]
    bench["instance"] = base["bench"]["instance"]
    design["bench"] = bench
    return design


def substitute(text, source, pairs):
    for old, new, count in pairs:
        found = text.count(old)
        if found != count:
            raise SystemExit(f"{source}: expected {count} of {old!r}, found {found}")
        text = text.replace(old, new)
    return text


def budget_pairs(text):
    pairs = []
    for base, grade in BUDGETS.items():
        found = text.count(f", {base}]")
        if found:
            pairs.append((f", {base}]", f", {grade}]", found))
    return pairs


FROZEN_REASON = ("the 1.0 GHz grade is a timing ECO on the routed B0 level, which changes cell sizes, "
                 "thresholds and buffers only, so the function, ports, pins and outline stay those of B0")

TOP_FROZEN_REASON = ("the grade's top is laid out again from the B0 top's synthesized netlist with its west-port "
                     "slices held beside their pins, and its scan chains are stitched again by placement, so the "
                     "netlist differs from B0's in the order of the chains, which equivalence with the RTL covers; "
                     "ports, pins, pin order and outline stay those of B0")


def tile_config():
    source = "signoff/pe_tile_b0.toml"
    text = (ROOT / source).read_text()
    text = substitute(text, source, [
        ('include = "signoff/pe_tile.limits.toml"', 'include = "signoff/pe_tile_1g.limits.toml"', 1),
        ('design = "designs/pe_tile_b0.json"', 'design = "designs/pe_tile_1g.json"', 1),
        ('def = "build/b0/pe_tile/final.def"', 'def = "build/1g/pe_tile/final.def"', 1),
        ('gds = "build/b0/pe_tile/final.gds"', 'gds = "build/1g/pe_tile/final.gds"', 1),
        ("# Revision B0 keeps the ports, pins and outline of the signed-off A0 tile\n",
         "# The grade keeps the function, ports, pins and outline of the B0 tile\n", 1),
        ('start = "build/pe_tile/final.def"\nkeep = ["ports", "pins", "pin_order", "outline"]',
         'start = "build/b0/pe_tile/final.def"\nkeep = ["ports", "pins", "pin_order", "outline", "logic"]', 1),
        ("# Targets of revision B0", "# Targets of revision B0, which the grade keeps", 1),
        ('"constraints/pe_tile.func.sdc"', '"constraints/pe_tile_1g.func.sdc"', 1),
        ('"constraints/pe_tile.shift.sdc"', '"constraints/pe_tile_1g.shift.sdc"', 1),
        ("# Port budgets, derived in the budgets section of the specification",
         "# Port budgets, derived for the 1.0 GHz grade in the budgets section of the specification", 1),
    ])
    text = substitute(text, source, budget_pairs(text))
    return replace_reason(text, source)


def replace_reason(text, source, reason=FROZEN_REASON):
    lines = text.splitlines()
    start = lines.index("[frozen]")
    for index in range(start, len(lines)):
        if lines[index].startswith("reason = "):
            lines[index] = f'reason = "{reason}"'
            break
    else:
        raise SystemExit(f"{source}: no reason in [frozen]")
    return "\n".join(lines) + "\n"


def reduction_config():
    source = "signoff/reduction.toml"
    text = (ROOT / source).read_text()
    text = substitute(text, source, [
        ('include = "signoff/reduction.limits.toml"', 'include = "signoff/reduction_1g.limits.toml"', 1),
        ('design = "designs/reduction.json"', 'design = "designs/reduction_1g.json"', 1),
        ('def = "build/reduction/final.def"\ngds = "build/reduction/final.gds"\n',
         'def = "build/1g/reduction/final.def"\ngds = "build/1g/reduction/final.gds"\n\n'
         "# The grade keeps the function, ports, pins and outline of the reduction partition\n"
         '[frozen]\nstart = "build/reduction/final.def"\nkeep = ["ports", "pins", "pin_order", "outline", "logic"]\n'
         f'reason = "{FROZEN_REASON}"\n', 1),
        ('"constraints/reduction.func.sdc"', '"constraints/reduction_1g.func.sdc"', 1),
        ('"constraints/reduction.shift.sdc"', '"constraints/reduction_1g.shift.sdc"', 1),
        ('model = ["tb/models/', f'model = ["{B0_SOURCE}/tb/models/', 2),
        ("# Port budgets, derived in the budgets section of the specification",
         "# Port budgets, derived for the 1.0 GHz grade in the budgets section of the specification", 1),
    ])
    return substitute(text, source, budget_pairs(text))


def cluster_config():
    source = "signoff/cluster_b0.toml"
    text = (ROOT / source).read_text()
    text = substitute(text, source, [
        ('include = "signoff/cluster.limits.toml"', 'include = "signoff/cluster_1g.limits.toml"', 1),
        ('design = "designs/cluster_b0.json"', 'design = "designs/cluster_1g.json"', 1),
        ('def = "build/b0/cluster/final.def"', 'def = "build/1g/cluster/final.def"', 1),
        ('gds = "build/b0/cluster/final.gds"', 'gds = "build/1g/cluster/final.gds"', 1),
        ("# The B0 top is an ECO on the routed A0 top, with the B0 tile in the A0\n"
         "# tile's sites, so its own logic, ports and pins stay those of A0\n",
         "# The grade's top is laid out again from the top's netlist, so its scan\n"
         "# chains are stitched anew and only its ports, pins and outline stay B0's\n", 1),
        ('start = "build/cluster/final.def"\nkeep = ["ports", "pins", "pin_order", "outline", "logic"]',
         'start = "build/b0/cluster/final.def"\nkeep = ["ports", "pins", "pin_order", "outline"]', 1),
        ("# Targets of revision B0", "# Targets of revision B0, which the grade keeps", 1),
        ('"constraints/cluster.func.sdc"', '"constraints/cluster_1g.func.sdc"', 1),
        ('"constraints/cluster.shift.sdc"', '"constraints/cluster_1g.shift.sdc"', 1),
        ("# Hardened partitions: the B0 tile and the A0 reduction partition",
         "# Hardened partitions of the grade", 1),
        ("build/b0/pe_tile/", "build/1g/pe_tile/", 5),
        ('report = "build/signoff/pe_tile_b0/report.json"', 'report = "build/signoff/pe_tile_1g/report.json"', 1),
        ('lef = "build/reduction/', 'lef = "build/1g/reduction/', 1),
        ('gds = "build/reduction/', 'gds = "build/1g/reduction/', 1),
        ('typical = "build/reduction/views/reduction_tt.lib", fast = "build/reduction/views/reduction_ff.lib" }\n',
         'typical = "build/1g/reduction/views/reduction_tt.lib", fast = "build/1g/reduction/views/reduction_ff.lib" }\n'
         'report = "build/signoff/reduction_1g/report.json"\n', 1),
        ('slow = "build/reduction/views/', 'slow = "build/1g/reduction/views/', 1),
    ])
    return replace_reason(text, source, TOP_FROZEN_REASON)


def outputs():
    designs = {
        "designs/pe_tile_1g.json": grade_design(json.loads((ROOT / "designs/pe_tile_b0.json").read_text()), "pe_tile"),
        "designs/reduction_1g.json": reduction_design(),
        "designs/cluster_1g.json": grade_design(json.loads((ROOT / "designs/cluster_b0.json").read_text()), "cluster"),
    }
    files = {name: json.dumps(design, indent=2) + "\n" for name, design in designs.items()}
    for name, (source, text) in {
        "signoff/pe_tile_1g.toml": ("signoff/pe_tile_b0.toml", tile_config()),
        "signoff/reduction_1g.toml": ("signoff/reduction.toml", reduction_config()),
        "signoff/cluster_1g.toml": ("signoff/cluster_b0.toml", cluster_config()),
    }.items():
        note = f"# Written by eco/1g/configs.py from {source}: edit that file and run make grade-configs\n"
        files[name] = note + text
    return files


def write_or_check(outputs, description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    args = parser.parse_args()
    stale = 0
    for name, text in outputs().items():
        path = ROOT / name
        if args.check:
            same = path.exists() and path.read_text() == text
            print(f"{'up to date' if same else 'STALE'}: {name}")
            stale += 0 if same else 1
        else:
            path.write_text(text)
            print(f"wrote {name}")
    sys.exit(1 if stale else 0)


if __name__ == "__main__":
    write_or_check(outputs, "write the 1.0 GHz grade's designs and sign-off configurations")
