#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import fnmatch
import json
import pathlib
import re
import subprocess
import sys

CONTROL_PATTERNS = ["*_valid", "*_ready", "*_credit", "*_frame", "dma_*_tlast", "scan_out", "scan_ring_out"]
# high and low times in ps: core clock 1,111 ps, ring clock 20 ns
CLOCKS = {"clk": (556, 555), "ring_clk": (10000, 10000)}
RESETS = ["rst_n", "ring_rst_n"]
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")


def fail(message):
    print(f"FAIL {message}")
    print("Four-state check: FAIL")
    sys.exit(1)


# Read the ports of a module from its ANSI header.
def module_ports(path, module):
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^module\s+{module}\s*(#\s*\(.*?\)\s*)?\((.*?)^\s*\);", text, re.S | re.M)
    if not match:
        fail(f"no header of module {module} in {path}")
    ports = []
    for line in match.group(2).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        port = PORT.match(line)
        if not port:
            fail(f"{path}: unreadable port line '{line.strip()}'")
        ports.append((port.group(1), port.group(2) or "", port.group(3)))
    return ports


def control_outputs(ports):
    return [name for direction, _, name in ports
            if direction == "output" and any(fnmatch.fnmatchcase(name, pattern) for pattern in CONTROL_PATTERNS)]


# Find each partition instance of the top and its module.
def partition_instances(path, modules):
    text = pathlib.Path(path).read_text()
    found = []
    for module in modules:
        for instance in re.findall(rf"^\s*{module}\s+(\w+)\s*\(", text, re.M):
            found.append((instance, module))
    return found


def testbench(top, top_ports, checked):
    lines = ["// Four-state reset testbench, written by checks/four_state.py", "`timescale 1ps / 1ps", "",
             "module four_state_tb;", ""]
    for direction, width, name in top_ports:
        value = " = 1'b0" if name in CLOCKS or name in RESETS else ""
        lines.append(f"  logic {width} {name}{value};".replace("logic  ", "logic "))
    lines += ["", f"  {top} dut (.*);", ""]
    for clock, (high, low) in CLOCKS.items():
        lines += [f"  always begin", f"    #{low} {clock} = 1'b1;", f"    #{high} {clock} = 1'b0;", "  end", ""]
    lines += ["  bit checking = 1'b0;", "  bit released = 1'b0;", "  int unknown = 0;",
              f"  bit reported [{len(checked)}];", ""]
    lines += ["  task automatic judge(int index, string name, logic [127:0] value, int width);",
              "    logic [127:0] mask = (128'(1) << width) - 128'(1);",
              "    if ($isunknown(value & mask) && !reported[index]) begin",
              "      reported[index] = 1'b1;",
              "      unknown++;",
              "      $display(\"FAIL %s is unknown at %0t ps, %s\", name, $time, released ? \"after reset\" : \"in reset\");",
              "    end",
              "  endtask", ""]
    lines += ["  // judge every control output in the middle of each core cycle", "  always @(negedge clk) begin",
              "    if (checking) begin"]
    for index, (path, width) in enumerate(checked):
        lines.append(f"      judge({index}, \"{path}\", 128'({path}), {width});")
    lines += ["    end", "  end", ""]
    inputs = [name for direction, _, name in top_ports if direction == "input" and name not in CLOCKS and name not in RESETS]
    lines += ["  initial begin", "    // hold every other input idle"]
    lines += [f"    {name} = '0;" for name in inputs]
    lines += ["",
              "    // Apply both resets and judge once they have reached every register,",
              "    // which takes five edges of the ring clock.",
              "    repeat (8) @(posedge ring_clk);",
              "    checking = 1'b1;",
              "    repeat (12) @(posedge ring_clk);",
              "",
              "    // release both resets and judge for 30 ring cycles",
              "    @(negedge clk);",
              "    rst_n = 1'b1;",
              "    @(negedge ring_clk);",
              "    ring_rst_n = 1'b1;",
              "    released = 1'b1;",
              "    repeat (30) @(posedge ring_clk);",
              "",
              f"    $display(\"checked %0d control outputs\", {len(checked)});",
              "    if (unknown == 0) begin",
              "      $display(\"FOUR STATE PASS\");",
              "    end else begin",
              "      $error(\"FOUR STATE FAIL: %0d control outputs unknown\", unknown);",
              "    end",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def width_of(width):
    if not width:
        return 1
    high, low = (int(part) for part in width.strip("[]").split(":"))
    return abs(high - low) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON of the top")
    parser.add_argument("--rtl-root", default=".", help="folder that the design's file paths start from")
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs a file list and a top")
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    root = pathlib.Path(arguments.rtl_root)
    files = [root / name for name in design["files"]]
    for path in files + [pathlib.Path(name) for name in arguments.models]:
        if not path.is_file():
            fail(f"missing source {path}")
    top = design["top"]
    sources = {}
    for path in files:
        for module in re.findall(r"^module\s+(\w+)", path.read_text(), re.M):
            sources[module] = path
    for module in [top] + arguments.partitions:
        if module not in sources:
            fail(f"no source of module {module}")

    # list the control outputs of the top and of every partition instance
    top_ports = module_ports(sources[top], top)
    widths = {name: width_of(width) for _, width, name in top_ports}
    checked = [(f"dut.{name}", widths[name]) for name in control_outputs(top_ports)]
    print(f"{top}: {len(checked)} control outputs")
    instances = partition_instances(sources[top], arguments.partitions)
    if arguments.partitions and not instances:
        fail(f"no instance of {arguments.partitions} in {top}")
    for instance, module in instances:
        ports = module_ports(sources[module], module)
        port_widths = {name: width_of(width) for _, width, name in ports}
        names = control_outputs(ports)
        checked += [(f"dut.{instance}.{name}", port_widths[name]) for name in names]
        print(f"{instance} ({module}): {len(names)} control outputs")
    if any(width > 128 for _, width in checked):
        fail("a control output is wider than 128 bits")

    # write the testbench and the file list, then simulate
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "four_state_tb.sv").write_text(testbench(top, top_ports, checked))
    file_list = [str(path) for path in files] + arguments.models + [str(work / "four_state_tb.sv")]
    (work / "files.f").write_text("\n".join(file_list) + "\n")
    print(f"Simulating {top} in four states from reset, log in {work}/run.log")
    command = arguments.simulator.split() + [str(work / "files.f"), "four_state_tb"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    (work / "run.log").write_text(run.stdout + run.stderr)
    report = [line for line in run.stdout.splitlines() if line.startswith(("FAIL", "checked", "FOUR STATE"))]
    print("\n".join(report))
    if run.returncode != 0 or "FOUR STATE PASS" not in report:
        if not report:
            print((run.stdout + run.stderr)[-3000:])
        print(f"Four-state check of {top}: FAIL")
        sys.exit(1)
    print(f"Four-state check of {top}: all {len(checked)} control outputs known in and after reset")


if __name__ == "__main__":
    main()
