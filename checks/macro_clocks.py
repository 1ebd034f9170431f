#!/usr/bin/env python3
"""SRAM macro clock check"""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

TILES = 4
WRAPPERS = ["u_cmem0", "u_cmem1", "u_omem0", "u_omem1", "u_omem2", "u_omem3"]
MACROS = [f"dut.u_tile{tile}.{wrapper}.u_macro" for tile in range(TILES) for wrapper in WRAPPERS]
PERIOD_NS = "1.111"
RUN_TIMEOUT = 300
RATE_RUNS = ["+test=b0_cg", "+test=workload"]

FIELDS = ["cycles", "accesses", "pulses", "pulses_without_access", "accesses_without_pulse",
          "stray_edges", "scan_cycles", "scan_misses"]
RULE_FIELDS = FIELDS[3:]
LINE = re.compile(r"^MACRO_CLOCK cluster_tb\.(\S+)\.u_clock_monitor "
                  + " ".join(f"{field}=(\\d+)" for field in FIELDS) + r"$")

MESSAGES = {
    "pulses_without_access": ("clocked in a cycle that the plan does not allow", "pulse without an access", "pulses without an access"),
    "accesses_without_pulse": ("accessed in a cycle without a clock pulse", "access", "accesses"),
    "stray_edges": ("edge on the macro clock between core clock edges or a glitch", "edge", "edges"),
    "scan_misses": ("core clock edge held from the macro with scan_en high", "cycle", "cycles"),
}


def say(message):
    print(f"macro clocks: {message}", flush=True)


def stop(message):
    print(f"FAIL {message}")
    say("FAIL")
    sys.exit(1)


# List the sources as the bench script does, package first.
def bench_files(source):
    listing = subprocess.run(["bash", "-c", "printf '%s\\n' rtl/*.sv tb/models/*.sv"],
                             cwd=source, capture_output=True, text=True, check=True).stdout.split()
    rtl = [name for name in listing if name.startswith("rtl/") and name != "rtl/lepe_pkg.sv"]
    models = [name for name in listing if name.startswith("tb/models/")]
    return ["rtl/lepe_pkg.sv", *rtl, *models, "tb/cluster_tb.sv"]


# Read the runs, one line of plusargs each, without comments.
def bench_runs(source):
    runs = []
    for line in (source / "tb" / "runs.txt").read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            runs.append(line)
    return runs


# Read one run's log into its verdict and each macro's figures.
def read_log(text):
    figures = {}
    problems = []
    others = []
    for line in text.splitlines():
        if line.startswith("MACRO_CLOCK"):
            match = LINE.match(line)
            if not match:
                problems.append(f"unparsed monitor line '{line}'")
                continue
            macro = match.group(1) + ".u_macro"
            if macro not in MACROS:
                problems.append(f"monitor line of an unknown macro '{line}'")
            elif macro in figures:
                problems.append(f"second monitor line for {macro}")
            else:
                figures[macro] = dict(zip(FIELDS, (int(value) for value in match.groups()[1:])))
        elif not line.startswith("- "):
            others.append(line)
    for macro in MACROS:
        if macro not in figures:
            problems.append(f"no monitor line for {macro}")
    bench_passed = bool(others) and others[-1] == "BENCH PASS" \
        and not re.search(r"BENCH FAIL|%Error|Assertion failed", text)
    return bench_passed, figures, problems


def rate(row):
    return row["accesses"] / row["cycles"] if row["cycles"] else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="root of a source copy with rtl/ and tb/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count-only", action="store_true",
                        help="sources without SRAM clock gates: count accesses and cycles, check no rule")
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--simulator", required=True, help="command that builds a Verilator-style binary")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.source).resolve()
    work = pathlib.Path(arguments.work).resolve()
    checks = pathlib.Path(__file__).resolve().parent
    monitor = [checks / "macro_clock_monitor.sv", checks / "macro_clock_binds.sv"]
    for name in [source / "rtl" / "lepe_pkg.sv", source / "tb" / "cluster_tb.sv", source / "tb" / "runs.txt", *monitor]:
        if not name.is_file():
            stop(f"missing input {name}")
    mode = "counts only" if arguments.count_only else "gating rule"
    say(f"{mode} on {source}, results in {work}")

    # build the locked testbench with the monitor bound into the wrappers
    work.mkdir(parents=True, exist_ok=True)
    (work / "logs").mkdir(exist_ok=True)
    build = [
        *shlex.split(arguments.simulator), "--binary", "--timing", "-O2", "-CFLAGS", "-O2", "-j", arguments.jobs,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "cluster_tb", "-Itb",
        "-Mdir", str(work / "obj"), "-o", "cluster_tb",
        *bench_files(source), *[str(name) for name in monitor],
    ]
    say(f"building the testbench, log in {work}/build.log")
    start = time.time()
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, cwd=source, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line]
            print("\n".join(errors[:20]))
            stop("the simulator could not build the testbench")
    say(f"built in {time.time() - start:.0f} s")

    # run each line of the run list
    runs = bench_runs(source)
    if not runs:
        stop(f"{source}/tb/runs.txt lists no run")
    table = {}
    failures = []
    for run in runs:
        name = run.replace("+", "").replace(" ", ",")
        log = work / "logs" / f"{name}.log"
        start = time.time()
        try:
            result = subprocess.run([str(work / "obj" / "cluster_tb"), *run.split(), f"+period_ns={PERIOD_NS}"],
                                    cwd=source, capture_output=True, text=True, timeout=RUN_TIMEOUT)
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {RUN_TIMEOUT} s\n"
        log.write_text(text)
        bench_passed, figures, problems = read_log(text)
        if not bench_passed:
            problems.insert(0, f"the run did not end with BENCH PASS, see {log}")

        # hold each macro to the rule
        if not arguments.count_only:
            for macro, row in figures.items():
                for field, (message, one, many) in MESSAGES.items():
                    if row[field]:
                        problems.append(f"{macro}: {message} ({row[field]} {one if row[field] == 1 else many})")
        table[run] = figures
        failures += [f"{run} {problem}" for problem in problems]
        verdict = ("counted" if arguments.count_only else "PASS") if not problems else f"FAIL ({len(problems)} faults)"
        say(f"{run:32} {verdict:16} {len(figures)} macros, {time.time() - start:.1f} s")
        for problem in problems[:8]:
            print(f"FAIL {run} {problem}", flush=True)
        if len(problems) > 8:
            print(f"    and {len(problems) - 8} more, see {work}/summary.txt", flush=True)

    # write the table, one row a run and macro
    header = ["run", "macro", "cycles", "accesses", "access_rate", "pulses", *RULE_FIELDS, "verdict"]
    rows = ["\t".join(header)]
    for run, figures in table.items():
        for macro in MACROS:
            if macro not in figures:
                rows.append("\t".join([run, macro] + ["-"] * (len(header) - 3) + ["no monitor line"]))
                continue
            row = figures[macro]
            if arguments.count_only:
                rules = ["-"] * len(RULE_FIELDS)
                verdict = "not checked"
            else:
                rules = [str(row[field]) for field in RULE_FIELDS]
                verdict = "FAIL" if any(row[field] for field in MESSAGES) else "PASS"
            rows.append("\t".join([run, macro, str(row["cycles"]), str(row["accesses"]), f"{rate(row):.4f}",
                                   str(row["pulses"]), *rules, verdict]))
    (work / "macro_clocks.tsv").write_text("\n".join(rows) + "\n")

    # write the summary with the access rates
    scan_cycles = sum(row["scan_cycles"] for figures in table.values() for row in figures.values())
    lines = [f"SRAM macro clocks of {source}", ""]
    if arguments.count_only:
        lines.append("The macros of these sources have no clock gate, so the gating rule was not checked. "
                     "Cycles, accesses and pulses were counted only.")
    elif scan_cycles:
        lines.append(f"The gating rule was checked on every macro. scan_en was high in {scan_cycles} "
                     "macro cycles, which were checked for a pulse at every core clock edge.")
    else:
        lines.append("The gating rule was checked on every macro with scan_en low. scan_en was never high "
                     "in any run, so the rule for scan shift (every core clock edge reaches the macro) "
                     "was not exercised.")
    lines.append(f"Runs: {len(runs)}, {len(MACROS)} macros each. Cycles, accesses and pulses are counted from "
                 "the end of the tile's first reset, violations from the start of the run.")
    lines.append("")
    for rate_run in RATE_RUNS:
        if rate_run not in table:
            failures.append(f"{rate_run} is not in {source}/tb/runs.txt, so its access rates are missing")
            continue
        lines.append(f"Access rate on {rate_run} (accesses / core cycles):")
        lines.append(f"  {'macro':30} {'cycles':>8} {'accesses':>8} {'rate':>7} {'pulses':>8}")
        for macro in MACROS:
            row = table[rate_run].get(macro)
            if row:
                lines.append(f"  {macro:30} {row['cycles']:8} {row['accesses']:8} {rate(row):7.4f} {row['pulses']:8}")
            else:
                lines.append(f"  {macro:30} no monitor line")
        lines.append("")
    if failures:
        lines.append(f"Result: FAIL, {len(failures)} faults")
        lines += [f"FAIL {failure}" for failure in failures]
    else:
        lines.append("Result: PASS" if not arguments.count_only else "Result: every run counted")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:4]))
    say(f"table in {work}/macro_clocks.tsv, summary in {work}/summary.txt")

    if failures:
        say(f"FAIL, {len(failures)} faults on {len(runs)} runs")
        sys.exit(1)
    if arguments.count_only:
        say(f"{len(runs)} runs counted, the gating rule not checked")
    else:
        say(f"PASS, {len(runs)} runs")


if __name__ == "__main__":
    main()
