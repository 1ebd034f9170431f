#!/usr/bin/env python3
# Speed grade constraints

import argparse
import pathlib
import re
import sys

LEVELS = ("pe_tile", "reduction", "cluster")
MODES = ("func", "shift")
BASE_PERIOD = "1111"

# budgets in ps, base and 1.0 GHz grade, by port group of the partitions
PARTITION_BUDGETS = {
    "chain_inputs": (600, 545),
    "chain_outputs": (600, 545),
    "band_inputs": (700, 645),
    "band_outputs": (800, 745),
}
REQUIRED_GROUPS = {
    "pe_tile": ("chain_inputs", "chain_outputs", "band_inputs", "band_outputs"),
    "reduction": ("band_inputs", "band_outputs"),
}


def grade_text(text, source, period):
    lines = text.splitlines()
    title = lines[0]
    out = [f"{title}, {1e6 / float(period) / 1e3:.1f} GHz grade",
           f"# Written by constraints/speed_grade.py from {source}: edit that file and run make grade-constraints",
           *lines[1:]]
    text = "\n".join(out) + "\n"

    # The core clock and the one-period bounds of the resets and crossings
    # take the grade's period. Every other figure stays absolute.
    text, clocks = re.subn(rf"(create_clock -name clk -period ){BASE_PERIOD}\b", rf"\g<1>{period}", text)
    text, bounds = re.subn(rf"(set_max_delay ){BASE_PERIOD}( -ignore_clock_latency)", rf"\g<1>{period}\2", text)

    # The partitions' port budgets are derived again for the grade's period,
    # with the margins of the base budgets.
    for group, (base, budget) in PARTITION_BUDGETS.items():
        line = f"-max {base} ${group}"
        count = text.count(line)
        level, mode = source.split(".")[:2]
        if count > 1 or (count == 0 and mode == "func" and group in REQUIRED_GROUPS.get(level, ())):
            raise SystemExit(f"{source}: expected one '{line}', found {count}")
        text = text.replace(line, f"-max {budget} ${group}")
    if BASE_PERIOD in text:
        raise SystemExit(f"{source}: {BASE_PERIOD} is left after the substitutions")
    return text, clocks, bounds


def main():
    parser = argparse.ArgumentParser(description="write the constraints of a speed grade")
    parser.add_argument("--grade", default="1g")
    parser.add_argument("--period", default="1000", help="core clock period in ps")
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    args = parser.parse_args()

    folder = pathlib.Path(__file__).resolve().parent
    stale = 0
    for level in LEVELS:
        for mode in MODES:
            source = folder / f"{level}.{mode}.sdc"
            target = folder / f"{level}_{args.grade}.{mode}.sdc"
            text, clocks, bounds = grade_text(source.read_text(), source.name, args.period)
            if mode == "func" and clocks != 1:
                raise SystemExit(f"{source.name}: expected one core clock of {BASE_PERIOD} ps, found {clocks}")
            if bounds == 0:
                raise SystemExit(f"{source.name}: no one-period bound found")
            if args.check:
                same = target.exists() and target.read_text() == text
                print(f"{'up to date' if same else 'STALE'}: {target.name}")
                stale += 0 if same else 1
                continue
            target.write_text(text)
            print(f"{target.name}: clk {args.period} ps in {clocks} clock, {bounds} bounds")
    sys.exit(1 if stale else 0)


if __name__ == "__main__":
    main()
