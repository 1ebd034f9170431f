#!/usr/bin/env python3
# Release 1.3 configurations

import importlib.util
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[2]

# the grade's substitution helpers, which fail on a miscount
spec = importlib.util.spec_from_file_location("grade_configs", ROOT / "eco/1g/configs.py")
grade = importlib.util.module_from_spec(spec)
spec.loader.exec_module(grade)
substitute = grade.substitute
replace_reason = grade.replace_reason

TILE_FROZEN_REASON = ("release 1.3 puts a clock gate in place of each SRAM's own leaf buffer on the routed B0 "
                      "tile and adds hold buffers, so its cells and wires change inside the tile while its ports, "
                      "pins and outline stay those of B0")

TOP_FROZEN_REASON = ("the release's tiles keep B0's ports, so the top's netlist and boundary stay those of the "
                     "routed B0 top that its ECO starts from, and only sizing and buffering may follow the new tile views")


def design(source):
    text = (ROOT / source).read_text()
    count = text.count("build/b0/src/")
    if count == 0:
        raise SystemExit(f"{source}: no B0 source named")
    return substitute(text, source, [("build/b0/src/", "build/lp/src/", count)])


def tile_config():
    source = "signoff/pe_tile_b0.toml"
    text = (ROOT / source).read_text()
    text = substitute(text, source, [
        ('include = "signoff/pe_tile.limits.toml"', 'include = "signoff/pe_tile_lp.limits.toml"', 1),
        ('design = "designs/pe_tile_b0.json"', 'design = "designs/pe_tile_lp.json"', 1),
        ("build/b0/pe_tile/", "build/lp/pe_tile/", 3),
        ("# Revision B0 keeps the ports, pins and outline of the signed-off A0 tile\n",
         "# Release 1.3 keeps the ports, pins and outline of the B0 tile\n", 1),
        ('start = "build/pe_tile/final.def"', 'start = "build/b0/pe_tile/final.def"', 1),
        ("# Targets of revision B0", "# Targets of revision B0, which the release keeps", 1),
        ("build/b0/src/tb/models/", "build/lp/src/tb/models/", 2),
    ])
    return replace_reason(text, source, TILE_FROZEN_REASON)


def cluster_config():
    source = "signoff/cluster_b0.toml"
    text = (ROOT / source).read_text()
    text = substitute(text, source, [
        ('include = "signoff/cluster.limits.toml"', 'include = "signoff/cluster_lp.limits.toml"', 1),
        ('design = "designs/cluster_b0.json"', 'design = "designs/cluster_lp.json"', 1),
        ('def = "build/b0/cluster/final.def"', 'def = "build/lp/cluster/final.def"', 1),
        ('gds = "build/b0/cluster/final.gds"', 'gds = "build/lp/cluster/final.gds"', 1),
        ("# The B0 top is an ECO on the routed A0 top, with the B0 tile in the A0\n"
         "# tile's sites, so its own logic, ports and pins stay those of A0\n",
         "# The release's top is an ECO on the routed B0 top before its clock balance,\n"
         "# with the release's tiles in B0's sites, so its own logic, ports and pins\n"
         "# stay those of B0\n", 1),
        ('start = "build/cluster/final.def"', 'start = "build/b0/cluster/routed.def"', 1),
        ("# Targets of revision B0", "# Targets of revision B0, which the release keeps", 1),
        ("# Hardened partitions: the B0 tile and the A0 reduction partition",
         "# Hardened partitions: the release's tile and the A0 reduction partition", 1),
        ("build/b0/pe_tile/", "build/lp/pe_tile/", 5),
        ('report = "build/signoff/pe_tile_b0/report.json"', 'report = "build/signoff/pe_tile_lp/report.json"', 1),
        ("build/b0/src/tb/models/", "build/lp/src/tb/models/", 2),
    ])
    return replace_reason(text, source, TOP_FROZEN_REASON)


def outputs():
    files = {
        "designs/pe_tile_lp.json": design("designs/pe_tile_b0.json"),
        "designs/cluster_lp.json": design("designs/cluster_b0.json"),
    }
    for name, (source, text) in {
        "signoff/pe_tile_lp.toml": ("signoff/pe_tile_b0.toml", tile_config()),
        "signoff/cluster_lp.toml": ("signoff/cluster_b0.toml", cluster_config()),
    }.items():
        note = f"# Written by eco/lp/configs.py from {source}: edit that file and run make lp-configs\n"
        files[name] = note + text
    return files


if __name__ == "__main__":
    grade.write_or_check(outputs, "write release 1.3's designs and sign-off configurations")
