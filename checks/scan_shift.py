#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import pathlib
import re
import subprocess
import sys

CORE_CHAINS = 8
LEVEL_MACROS = {"pe_tile": 6, "reduction": 0, "cluster": 24}


def fail(message):
    print(f"FAIL {message}")
    print("Scan shift: FAIL")
    sys.exit(1)


# Read the chain lengths that the layout flow wrote, in shift order.
def chain_lengths(path):
    lengths = {}
    pattern = re.compile(r"^chain (\d+|ring) (\S+) (\S+) (\d+)$")
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("chain "):
            match = pattern.match(line)
            if not match:
                fail(f"{path}: unreadable chain line '{line}'")
            lengths[match.group(1)] = int(match.group(4))
    expected = [str(chain) for chain in range(CORE_CHAINS)] + ["ring"]
    if sorted(lengths) != sorted(expected):
        fail(f"{path}: chains {sorted(lengths)}, expected {expected}")
    return lengths


# Count the flip-flops of one netlist, apart from unused spares: a flip-flop
# named by the spares' prefix whose output drives nothing. A spare that a
# change has taken into use counts as a register, so it must be in a chain.
FLOP = re.compile(r"^\s*((?:SDF|DFF)\w*_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
OUTPUT = re.compile(r"\.QN?\s*\(\s*([^)\s]+)\s*\)")


def flop_counts(path, spare_prefix):
    flops = 0
    spares = 0
    for match in FLOP.finditer(pathlib.Path(path).read_text()):
        name = match.group(2).lstrip("\\")
        if spare_prefix and name.startswith(spare_prefix) and not OUTPUT.search(match.group(3)):
            spares += 1
        else:
            flops += 1
    return flops, spares


# Check that every SRAM macro took one rising clock edge for each shift cycle.
def macro_clock_faults(level, output, expected_macros):
    faults = []
    cycles = None
    edges = {}
    cycle_pattern = re.compile(r"^SHIFT CYCLES (\d+)$")
    macro_pattern = re.compile(r"^MACRO CLOCK (\S+)\.u_scan_clock_count (\d+)$")
    for line in output.splitlines():
        if line.startswith("SHIFT CYCLES"):
            match = cycle_pattern.match(line)
            if not match or cycles is not None:
                faults.append(f"unreadable shift cycle line '{line}'")
                continue
            cycles = int(match.group(1))
        elif line.startswith("MACRO CLOCK"):
            match = macro_pattern.match(line)
            if not match or match.group(1) in edges:
                faults.append(f"unreadable macro clock line '{line}'")
                continue
            edges[match.group(1)] = int(match.group(2))
    if cycles is None:
        return faults + ["the testbench gave no shift cycle count"]

    # summary, then each fault
    counts = sorted(set(edges.values()))
    if len(counts) == 1:
        spread = f", {counts[0]} rising edges each"
    elif counts:
        spread = f", {counts[0]} to {counts[-1]} rising edges"
    else:
        spread = ""
    print(f"Macro clocks of {level}: {len(edges)} SRAM macros seen{spread} in {cycles} shift cycles")
    if len(edges) != expected_macros:
        faults.append(f"{len(edges)} SRAM macros reported in {level}, expected {expected_macros}")
    for macro, count in sorted(edges.items()):
        if count != cycles:
            faults.append(f"{macro}: {count} rising clock edges in {cycles} shift cycles")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--chains", nargs="+", required=True, help="FILE:COPIES for each level in the hierarchy")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--macros", type=int, help="SRAM macros of a level not in the table")
    parser.add_argument("--spare-prefix", default="", help="instance prefix of spare flip-flops, which no chain holds while unused")
    arguments = parser.parse_args()

    # SRAM macros expected at this level
    expected_macros = arguments.macros if arguments.macros is not None else LEVEL_MACROS.get(arguments.level)
    if expected_macros is None:
        fail(f"no SRAM macro count for level {arguments.level}")

    # add up the chain through every copy of every level
    total = {str(chain): 0 for chain in range(CORE_CHAINS)}
    total["ring"] = 0
    for entry in arguments.chains:
        path, _, copies = entry.rpartition(":")
        if not path or not copies.isdigit():
            fail(f"chain list '{entry}' is not FILE:COPIES")
        print(f"Reading {path}, {copies} copies")
        for chain, length in chain_lengths(path).items():
            total[chain] += int(copies) * length
    for name in arguments.netlist + arguments.models:
        if not pathlib.Path(name).is_file():
            fail(f"missing input {name}")

    # Every flip-flop of each netlist must be in its chains, spares aside.
    # A miss is judged with the shift's result, so that both are seen.
    if len(arguments.netlist) != len(arguments.chains):
        fail(f"{len(arguments.netlist)} netlists for {len(arguments.chains)} chain lists")
    count_faults = []
    for netlist, entry in zip(arguments.netlist, arguments.chains):
        chained = sum(chain_lengths(entry.rpartition(":")[0]).values())
        flops, spares = flop_counts(netlist, arguments.spare_prefix)
        print(f"Flip-flops of {netlist}: {flops} in chains of {chained}, {spares} spares")
        if flops != chained:
            count_faults.append(f"{netlist} holds {flops} flip-flops besides spares and its chains {chained}")

    # build the testbench
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    tool_dir = pathlib.Path(__file__).resolve().parent
    build = [
        "verilator", "--binary", "--timing", "-j", arguments.jobs,
        "--top-module", "scan_shift_tb", f"-DSCAN_TOP={arguments.level}",
        "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "--Mdir", str(work / "obj"), "-o", "scan_shift",
        str(tool_dir / "scan_shift_tb.sv"), str(tool_dir / "scan_macro_clocks.sv"),
        str(tool_dir / "models" / "clock_gate_cells.v"),
        *arguments.models, *arguments.netlist,
    ]
    print(f"Building the {arguments.level} scan testbench, log in {work}/build.log")
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "build.log").read_text()[-3000:])
            fail("the simulator could not build the testbench")

    # shift every chain at once, from a random start
    plusargs = [f"+chain{chain}={total[str(chain)]}" for chain in range(CORE_CHAINS)]
    plusargs += [f"+ring={total['ring']}", "+verilator+rand+reset+2", "+verilator+seed+1"]
    print(f"Shifting {arguments.level}: core chains of {[total[str(c)] for c in range(CORE_CHAINS)]} flops, ring chain of {total['ring']}")
    try:
        run = subprocess.run([str(work / "obj" / "scan_shift"), *plusargs], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    print(run.stdout, end="")
    (work / "run.log").write_text(run.stdout + run.stderr)
    verdict = [line for line in run.stdout.splitlines() if line.startswith("SCAN SHIFT")]
    passed = [line for line in run.stdout.splitlines() if line.startswith("PASS ")]
    chains_pass = run.returncode == 0 and verdict == ["SCAN SHIFT PASS"] and len(passed) == CORE_CHAINS + 1

    # judge the macro clocks
    faults = count_faults + macro_clock_faults(arguments.level, run.stdout, expected_macros)
    for fault in faults:
        print(f"FAIL {fault}")
    if not chains_pass or faults:
        print(run.stderr[-2000:], end="")
        print(f"Scan shift of {arguments.level}: FAIL")
        sys.exit(1)
    clocked = f"{expected_macros} SRAM macros clocked in every shift cycle" if expected_macros else "no SRAM macros"
    print(f"Scan shift of {arguments.level}: all {CORE_CHAINS + 1} chains pass, {clocked}")


if __name__ == "__main__":
    main()
