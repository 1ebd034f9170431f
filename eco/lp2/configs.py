#!/usr/bin/env python3
# Release 1.4 configuration

import importlib.util
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[2]

# the grade's substitution helpers, which fail on a miscount
spec = importlib.util.spec_from_file_location("grade_configs", ROOT / "eco/1g/configs.py")
grade = importlib.util.module_from_spec(spec)
spec.loader.exec_module(grade)

FROZEN_REASON = ("release 1.4 lays the top out again from the synthesized top netlist, with its own scan chains "
                 "stitched anew and its clock tree and hold buffers rebuilt, so its cells and wires change while "
                 "its ports, pins, pin order and outline stay those of release 1.3")


def cluster_config():
    source = "signoff/cluster_lp.toml"
    text = (ROOT / source).read_text()
    text = text.split("\n", 1)[1]
    text = grade.substitute(text, source, [
        ('include = "signoff/cluster_lp.limits.toml"', 'include = "signoff/cluster_lp2.limits.toml"', 1),
        ('def = "build/lp/cluster/final.def"', 'def = "build/lp2/cluster/final.def"', 1),
        ('gds = "build/lp/cluster/final.gds"', 'gds = "build/lp2/cluster/final.gds"', 1),
        ("# The release's top is an ECO on the routed B0 top before its clock balance,\n"
         "# with the release's tiles in B0's sites, so its own logic, ports and pins\n"
         "# stay those of B0\n",
         "# Release 1.4 keeps the boundary of release 1.3's top\n", 1),
        ('start = "build/b0/cluster/routed.def"', 'start = "build/lp/cluster/final.def"', 1),
        ('keep = ["ports", "pins", "pin_order", "outline", "logic"]',
         'keep = ["ports", "pins", "pin_order", "outline"]', 1),
        ("# Targets of revision B0, which the release keeps", "# Targets of revision B0, which the releases keep", 1),
    ])
    return grade.replace_reason(text, source, FROZEN_REASON)


def outputs():
    note = "# Written by eco/lp2/configs.py from signoff/cluster_lp.toml: edit that file and run make lp2-configs\n"
    return {"signoff/cluster_lp2.toml": note + cluster_config()}


if __name__ == "__main__":
    grade.write_or_check(outputs, "write release 1.4's sign-off configuration")
