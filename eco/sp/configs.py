#!/usr/bin/env python3
# Release 1.5 and 1.6 configurations

import importlib.util
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[2]
B1_SOURCE = "build/b1/src"

# the grade's substitution helpers, which fail on a miscount
spec = importlib.util.spec_from_file_location("grade_configs", ROOT / "eco/1g/configs.py")
grade = importlib.util.module_from_spec(spec)
spec.loader.exec_module(grade)

SP_REASON = ("release 1.5 places clusters of spare cells into the free sites of the released routed level and "
             "routes their tie nets, and fill is placed again around them; every other cell keeps its place, so "
             "placement, ports, pins, pin order and outline stay those of the released level")
B1_REASON = ("revision B1 is a metal-only change of release 1.5's reduction partition: spare cells take the new "
             "logic and only wires and vias change, so the cells, their places and fill, the ports, pins, pin "
             "order and outline stay those of release 1.5")
B1_TOP_REASON = ("release 1.6's top is release 1.5's top unchanged, with revision B1 of the reduction partition "
                 "in the same site with the same abstract, so its ports and netlist stay those of release 1.5. The "
                 "check refuses a start equal to the final layout, which this top's DEF is byte for byte, so the "
                 "start is release 1.5's final netlist and the make compares the two DEFs")
SP_KEEP = 'keep = ["ports", "pins", "pin_order", "outline", "placement"]\n'


def frozen(start, keep, reason, extra=""):
    return f'[frozen]\nstart = "{start}"\n{keep}reason = "{reason}"\n{extra}'


def tile_config():
    source = "signoff/pe_tile_lp.toml"
    text = (ROOT / source).read_text().split("\n", 1)[1]
    text = grade.substitute(text, source, [
        ('def = "build/lp/pe_tile/final.def"', 'def = "build/sp/pe_tile/final.def"', 1),
        ('gds = "build/lp/pe_tile/final.gds"', 'gds = "build/sp/pe_tile/final.gds"', 1),
        ("# Release 1.3 keeps the ports, pins and outline of the B0 tile\n",
         "# Release 1.5 keeps every cell of release 1.3's tile in its place\n", 1),
        ('start = "build/b0/pe_tile/final.def"\nkeep = ["ports", "pins", "pin_order", "outline"]\n',
         f'start = "build/lp/pe_tile/final.def"\n{SP_KEEP}', 1),
    ])
    return grade.replace_reason(text, source, SP_REASON)


def reduction_config(revision):
    source = "signoff/reduction.toml"
    text = (ROOT / source).read_text()
    if revision == "sp":
        table = ("# Release 1.5 keeps every cell of the reduction partition in its place\n"
                 + frozen("build/reduction/final.def", SP_KEEP, SP_REASON))
        pairs = []
    else:
        table = ("# Revision B1 changes wires and vias of release 1.5's reduction partition only\n"
                 + frozen("build/sp/reduction/final.def",
                          'keep = ["base_layers", "ports", "pins", "pin_order", "outline"]\n', B1_REASON))
        pairs = [
            ('design = "designs/reduction.json"', 'design = "designs/reduction_b1.json"', 1),
            ('synth = "build/reduction/synth.v"', 'synth = "build/b1/reduction/synth.v"', 1),
            ('model = ["tb/models/', f'model = ["{B1_SOURCE}/tb/models/', 2),
        ]
    return grade.substitute(text, source, pairs + [
        ('def = "build/reduction/final.def"\ngds = "build/reduction/final.gds"\n',
         f'def = "build/{revision}/reduction/final.def"\ngds = "build/{revision}/reduction/final.gds"\n\n{table}', 1),
    ])


def cluster_config(revision):
    source = "signoff/cluster_lp2.toml"
    text = (ROOT / source).read_text().split("\n", 1)[1]
    reduction_dir = "build/sp/reduction" if revision == "sp" else "build/b1/reduction"
    pairs = [
        ('def = "build/lp2/cluster/final.def"', f'def = "build/{revision}/cluster/final.def"', 1),
        ('gds = "build/lp2/cluster/final.gds"', f'gds = "build/{revision}/cluster/final.gds"', 1),
        ("# Release 1.4 keeps the boundary of release 1.3's top\n",
         "# Release 1.5 keeps every cell of release 1.4's top in its place\n" if revision == "sp"
         else "# Release 1.6 keeps release 1.5's top as it stands\n", 1),
        ('start = "build/lp/cluster/final.def"\nkeep = ["ports", "pins", "pin_order", "outline"]\n',
         f'start = "build/lp2/cluster/final.def"\n{SP_KEEP}' if revision == "sp" else
         'start = "build/sp/cluster/final.v"\nkeep = ["ports", "netlist"]\n', 1),
        ("# Hardened partitions: the release's tile and the A0 reduction partition",
         "# Hardened partitions: release 1.5's tile and "
         + ("reduction partition" if revision == "sp" else "revision B1's reduction partition"), 1),
        ("build/lp/pe_tile/", "build/sp/pe_tile/", 5),
        ('report = "build/signoff/pe_tile_lp/report.json"', 'report = "build/signoff/pe_tile_sp/report.json"', 1),
        ("build/reduction/", f"{reduction_dir}/", 5),
        ('reduction_ff.lib" }\n', f'reduction_ff.lib" }}\nreport = "build/signoff/reduction_{revision}/report.json"\n', 1),
    ]
    if revision == "b1":
        pairs += [
            ('design = "designs/cluster_lp.json"', 'design = "designs/cluster_b1.json"', 1),
            ('model = ["build/lp/src/', f'model = ["{B1_SOURCE}/', 2),
        ]
    text = grade.substitute(text, source, pairs)
    reason = SP_REASON if revision == "sp" else B1_TOP_REASON
    return grade.replace_reason(text, source, reason)


def b1_design(name):
    # Revision B1's RTL and bench are release 1.3's copy with B1's patches.
    # The reduction partition's bench is release 1.3's, with every other
    # module of the cluster around the partition.
    design = json.loads((ROOT / name).read_text())
    if design["top"] == "reduction":
        cluster = json.loads((ROOT / "designs/cluster_lp.json").read_text())
        own = {name.rpartition("/")[2] for name in design["files"]}
        bench = json.loads(json.dumps(cluster["bench"]))
        bench["files"] = [name for name in cluster["files"] if name.rpartition("/")[2] not in own]
        bench["files"] += cluster["bench"]["files"]
        bench["instance"] = design["bench"]["instance"]
        design["bench"] = bench
    text = json.dumps(design, indent=2)
    text = text.replace('"build/lp/src/', f'"{B1_SOURCE}/').replace('"rtl/', f'"{B1_SOURCE}/rtl/')
    text = text.replace('"tb/', f'"{B1_SOURCE}/tb/').replace('"tests/', f'"{B1_SOURCE}/tests/')
    return text + "\n"


def outputs():
    files = {
        "designs/reduction_b1.json": b1_design("designs/reduction.json"),
        "designs/cluster_b1.json": b1_design("designs/cluster_lp.json"),
    }
    for name, (source, text) in {
        "signoff/pe_tile_sp.toml": ("signoff/pe_tile_lp.toml", tile_config()),
        "signoff/reduction_sp.toml": ("signoff/reduction.toml", reduction_config("sp")),
        "signoff/cluster_sp.toml": ("signoff/cluster_lp2.toml", cluster_config("sp")),
        "signoff/reduction_b1.toml": ("signoff/reduction.toml", reduction_config("b1")),
        "signoff/cluster_b1.toml": ("signoff/cluster_lp2.toml", cluster_config("b1")),
    }.items():
        note = f"# Written by eco/sp/configs.py from {source}: edit that file and run make sp-configs\n"
        files[name] = note + text
    return files


if __name__ == "__main__":
    grade.write_or_check(outputs, "write release 1.5's and 1.6's designs and sign-off configurations")
