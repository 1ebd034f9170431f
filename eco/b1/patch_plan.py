#!/usr/bin/env python3
# Functional ECO on spare cells

import argparse
import csv
import fnmatch
import glob
import json
import sys

from mapper import Graph, cover, gate_table
from netlist import EcoError, read_def_places, read_liberty, read_verilog, write_verilog
from simulate import CONSTANT_ONE, CONSTANT_ZERO, Model, stimulus

WIDTH = 16384
CONFIRM_WIDTH = 65536
CHECK_BATCHES = 16
MAX_PATCH_CELLS = 400


def log(message):
    print(f"eco: {message}", flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Map a netlist change onto spare cells.")
    parser.add_argument("--base", required=True, help="routed netlist of the base revision")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base layout")
    parser.add_argument("--spares", required=True, help="spare list (instance, cell, x_um, y_um)")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--hold", action="append", default=[], help="input held in functional mode, PORT=0|1")
    parser.add_argument("--ignore-output", action="append", default=[], help="output ports left out, glob")
    parser.add_argument("--prefix", default="eco_b1_", help="prefix of new nets")
    parser.add_argument("--plan", help="plan to write (JSON)")
    parser.add_argument("--patched", help="patched base netlist to write")
    parser.add_argument("--check-plan", help="apply and check this plan instead of making one")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def spare_rows(path):
    with open(path) as handle:
        return list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))


def read_spares(path, base):
    spares = {}
    for row in spare_rows(path):
        name = row["instance"]
        if base.cells.get(name) != row["cell"]:
            raise EcoError(f"spare {name}: not a {row['cell']} in the base netlist")
        spares[name] = {"cell": row["cell"], "place": (float(row["x_um"]), float(row["y_um"]))}
    if not spares:
        raise EcoError(f"{path}: no spares")
    return spares


def check_spares(spares, model):
    # A tie cell that ties spares' inputs is not free.
    busy_ties = [name for name in spares if not model.cell_of(name).inputs
                 and any(model.loads.get(net) for net in model.module.instances[name].values() if net)]
    for name in busy_ties:
        del spares[name]
    print(f"eco: {len(busy_ties)} tie cells in use by the spares, {len(spares)} spares free")
    for name, spare in spares.items():
        cell = model.cell_of(name)
        connections = model.module.instances[name]
        for pin, net in connections.items():
            if pin in cell.inputs:
                driver = model.drivers.get(net, (None,))[0]
                tied = net in (CONSTANT_ZERO, CONSTANT_ONE) or (driver and not model.cell_of(driver).inputs)
                if not tied:
                    raise EcoError(f"spare {name}: input {pin} is on {net}, not on a tie")
            elif net and model.loads.get(net):
                raise EcoError(f"spare {name}: output {pin} drives {net}")


def sink_differences(base_sinks, new_sinks, ignored):
    differing = []
    for key, new_value in new_sinks.items():
        kind, name = key
        if kind == "data" or (kind == "output" and any(fnmatch.fnmatch(name, pattern) for pattern in ignored)):
            continue
        if key not in base_sinks:
            raise EcoError(f"{kind} {name} is missing from the base netlist")
        if base_sinks[key] == new_value:
            continue
        if kind == "register":
            base_next, _ = base_sinks[("data", name)]
            new_next, enable = new_sinks[("data", name)]
            differing.append(("data" if (base_next ^ new_next) & enable else "register", name))
            continue
        differing.append(key)
    return differing


def check_registers(base, new):
    for name in set(base.registers) - set(new.registers):
        cell = base.cell_of(name)
        if any(base.module.instances[name].get(pin) in base.loads for pin in cell.outputs):
            raise EcoError(f"register {name} is only in the base netlist")
    for name in set(new.registers) - set(base.registers):
        raise EcoError(f"register {name} is only in the new netlist, and adding one is out of scope")


class Matcher:
    """Base nets by simulated value under two independent sets of vectors."""

    def __init__(self, base, first, second, excluded, mask, confirm_mask):
        self.first, self.second = first, second
        self.mask, self.confirm_mask = mask, confirm_mask
        self.index = {}
        self.rejected = 0
        preferred = []
        for net, value in first.items():
            if net in excluded or value in (0, mask) or net not in base.drivers:
                continue
            driver = base.drivers[net][0]
            rank = 1 if driver and base.cell_of(driver).kind == "logic" and base.is_buffer(driver) else 0
            preferred.append((rank, net))
        for rank, net in sorted(preferred):
            self.index.setdefault(self.first[net], []).append(net)

    def find(self, first_value, second_value):
        for inverted in (0, 1):
            for net in self.index.get(first_value ^ (self.mask if inverted else 0), []):
                if self.second[net] == second_value ^ (self.confirm_mask if inverted else 0):
                    return net, inverted
                self.rejected += 1
        return None

    def complement(self, net):
        found = self.find(self.first[net] ^ self.mask, self.second[net] ^ self.confirm_mask)
        return found[0] if found and not found[1] else None


def sink_pin(base, sink):
    kind, name = sink
    if kind == "data":
        instance, pin = name, base.registers[name]["data"]
    elif kind == "gate":
        instance, pin = name, base.gates[name].gate_enable
    else:
        driver = base.drivers.get(name, (None,))[0]
        if not driver or not base.is_buffer(driver):
            raise EcoError(f"output {name} is not driven by a buffer, so no pin can be moved")
        instance, pin = driver, base.cell_of(driver).inputs[0]

    # Move the input of a hold buffer chain rather than the sink itself, so
    # that the chain's hold margin stays in front of the new logic.
    chain = []
    while True:
        net = base.module.instances[instance][pin]
        driver = base.drivers.get(net, ("",))[0]
        if not driver or base.cell_of(driver).kind != "logic" or not base.is_buffer(driver):
            return instance, pin, chain
        if len(base.loads.get(net, [])) != 1:
            return instance, pin, chain
        chain.append(net)
        instance, pin = driver, base.cell_of(driver).inputs[0]


def new_target(new, sink):
    kind, name = sink
    if kind == "data":
        return new.module.instances[name][new.registers[name]["data"]]
    if kind == "gate":
        return new.module.instances[name][new.gates[name].gate_enable]
    return name


def build_graph(new, sinks, matcher, new_first, new_second, base_model):
    graph = Graph()
    memo = {}
    patch_cells = set()

    def literal(net):
        if net in memo:
            return memo[net]
        if net in (CONSTANT_ZERO, CONSTANT_ONE):
            return int(net == CONSTANT_ONE)
        found = matcher.find(new_first[net], new_second[net])
        if found:
            memo[net] = graph.input(found[0]) ^ found[1]
            return memo[net]
        instance, pin = new.drivers.get(net, (None, None))
        if not instance or new.cell_of(instance).kind != "logic":
            raise EcoError(f"net {net} of the new netlist has no equal in the base netlist")
        patch_cells.add(instance)
        if len(patch_cells) > MAX_PATCH_CELLS:
            raise EcoError(f"the patch grows past {MAX_PATCH_CELLS} cells of the new netlist")
        connections = new.module.instances[instance]
        function = new.cell_of(instance).outputs[pin]
        memo[net] = graph.function(function, lambda name: literal(connections[name]))
        return memo[net]

    outputs = {}
    for sink in sinks:
        value = literal(new_target(new, sink))
        if sink[0] == "data" and new.registers[sink[1]]["invert"] != base_model.registers[sink[1]]["invert"]:
            value ^= 1
        outputs[sink] = value
    return graph, outputs, patch_cells


def reuse_nets(graph, outputs, matcher, base_first, base_second):
    # Replace any inner node that some base net already carries.
    first = graph.values(base_first, matcher.mask)
    second = graph.values(base_second, matcher.confirm_mask)
    reused = Graph()
    remap = {}
    count = 0
    for node, item in enumerate(graph.nodes):
        if item[0] == "const":
            remap[node] = 0
        elif item[0] == "input":
            remap[node] = reused.input(item[1])
        else:
            found = matcher.find(first[node], second[node])
            if found:
                remap[node] = reused.input(found[0]) ^ found[1]
                count += 1
            else:
                remap[node] = reused.conjoin(remap[item[1] >> 1] ^ (item[1] & 1), remap[item[2] >> 1] ^ (item[2] & 1))
    outputs = {sink: remap[value >> 1] ^ (value & 1) for sink, value in outputs.items()}
    return reused, outputs, count


def rectify(graph, old, target, matcher, pairs=400):
    """Literal for target as old AND, OR or XOR one or two base nets, or None."""
    first_mask, second_mask = matcher.mask, matcher.confirm_mask
    old_first, old_second = matcher.first[old], matcher.second[old]
    target_first, target_second = target
    found = matcher.find(target_first ^ old_first, target_second ^ old_second)
    if found:
        return graph.disjoin(graph.conjoin(graph.input(old), graph.input(found[0]) ^ found[1] ^ 1),
                             graph.conjoin(graph.input(old) ^ 1, graph.input(found[0]) ^ found[1]))
    # The correction term must cover need and stay inside bound, and goes in
    # as old | term when the change only sets bits, old & ~term when it clears.
    if old_first & ~target_first == 0 and old_second & ~target_second == 0:
        joined = True
        need = (target_first & ~old_first, target_second & ~old_second)
        bound = target
    elif target_first & ~old_first == 0 and target_second & ~old_second == 0:
        joined = False
        need = (old_first & ~target_first, old_second & ~target_second)
        bound = (first_mask ^ target_first, second_mask ^ target_second)
    else:
        return None
    candidates = []
    for nets in matcher.index.values():
        for net in nets:
            for inverted in (0, 1):
                value = (matcher.first[net] ^ (first_mask if inverted else 0),
                         matcher.second[net] ^ (second_mask if inverted else 0))
                candidates.append((net, inverted, value))

    def inside(value, outer):
        return value[0] & ~outer[0] == 0 and value[1] & ~outer[1] == 0

    def literal(net, inverted):
        return graph.input(net) ^ inverted

    def finish(term):
        if joined:
            return graph.disjoin(graph.input(old), term)
        return graph.conjoin(graph.input(old), term ^ 1)

    covering = [item for item in candidates if inside(need, item[2])]
    for net, inverted, value in covering:
        if inside(value, bound):
            return finish(literal(net, inverted))
    covering = sorted(covering, key=lambda item: bin(item[2][0]).count("1"))[:pairs]
    for index, (net, inverted, value) in enumerate(covering):
        for other, other_inverted, other_value in covering[index + 1:]:
            if inside((value[0] & other_value[0], value[1] & other_value[1]), bound):
                return finish(graph.conjoin(literal(net, inverted), literal(other, other_inverted)))
    within = [item for item in candidates if inside(item[2], bound) and item[2][0] & need[0]]
    within = sorted(within, key=lambda item: -bin(item[2][0] & need[0]).count("1"))[:pairs]
    for index, (net, inverted, value) in enumerate(within):
        for other, other_inverted, other_value in within[index + 1:]:
            if inside(need, (value[0] | other_value[0], value[1] | other_value[1])):
                return finish(graph.disjoin(literal(net, inverted), literal(other, other_inverted)))
    return None


def special_types(cells, types):
    inverter = None
    ties = {}
    for name in types:
        cell = cells[name]
        functions = list(cell.outputs.values())
        if cell.kind != "logic" or len(functions) != 1:
            continue
        if len(cell.inputs) == 1 and functions[0] == ("not", ("var", cell.inputs[0])):
            inverter = name
        if not cell.inputs and functions[0][0] == "const":
            ties[functions[0][1]] = name
    return inverter, ties


def map_patch(graph, outputs, cells, available, matcher, prefix):
    types = sorted(name for name, count in available.items() if count)
    inverter, ties = special_types(cells, types)
    complements = {net: matcher.complement(net) for net in graph.inputs if matcher.complement(net)}
    while True:
        table = gate_table(cells, types)
        roots = [value >> 1 for value in outputs.values()]
        best = cover(graph, roots, table, complements.get)
        patch = []
        memo = {}

        def add_cell(cell_type, inputs, output):
            if cell_type is None:
                raise EcoError("the spare list has no inverter or tie cell that the patch needs")
            net = f"{prefix}{len(patch) + 1}"
            patch.append({"type": cell_type, "inputs": inputs, "output": output, "net": net, "serves": set()})
            return net

        def realize(node, polarity):
            if (node, polarity) in memo:
                return memo[(node, polarity)]
            cost, choice = best[(node, polarity)]
            if choice is None:
                raise EcoError(f"no spare type in the list can build node {node} of the patch")
            item = graph.nodes[node]
            if choice[0] == "input":
                net = item[1]
            elif choice[0] == "complement":
                net = complements[item[1]]
            elif choice[0] == "tie":
                tie = ties.get(choice[1])
                net = add_cell(tie, {}, tie and next(iter(cells[tie].outputs)))
            elif choice[0] == "invert":
                source = realize(node, 1 - polarity)
                net = add_cell(inverter, {cells[inverter].inputs[0]: source} if inverter else {},
                               inverter and next(iter(cells[inverter].outputs)))
            else:
                leaves, (inverted, cell_type, order, inversion, output) = choice[1], choice[2]
                inputs = {pin: realize(leaf, (inversion >> position) & 1)
                          for position, (leaf, pin) in enumerate(zip(leaves, order))}
                net = add_cell(cell_type, inputs, output)
            memo[(node, polarity)] = net
            return net

        nets = {sink: realize(value >> 1, value & 1) for sink, value in outputs.items()}
        used = {}
        for cell in patch:
            used[cell["type"]] = used.get(cell["type"], 0) + 1
        short = [name for name, count in used.items() if count > available[name]]
        if not short:
            return patch, nets
        log(f"too few spares of {', '.join(short)}, mapping again without them")
        types = [name for name in types if name not in short]
        inverter, ties = special_types(cells, types)


def assign_spares(patch, nets, moves, spares, places, base):
    by_net = {cell["net"]: position for position, cell in enumerate(patch)}
    fixed = [[] for _ in patch]
    neighbours = [[] for _ in patch]
    for position, cell in enumerate(patch):
        for net in cell["inputs"].values():
            if net in by_net:
                neighbours[position].append(by_net[net])
                neighbours[by_net[net]].append(position)
            else:
                driver = base.drivers.get(net, ("",))[0]
                if driver in places:
                    fixed[position].append(places[driver])
    for sink, net in nets.items():
        if net in by_net:
            fixed[by_net[net]].append(places.get(moves[sink][0], places.get(sink[1])))
    fixed = [[place for place in group if place] for group in fixed]
    spare_places = [spare["place"] for spare in spares.values()]
    centre = tuple(sum(axis) / len(spare_places) for axis in zip(*spare_places))
    targets = [centre] * len(patch)
    for _ in range(10):
        for position in range(len(patch)):
            points = fixed[position] + [targets[other] for other in neighbours[position]]
            if points:
                targets[position] = tuple(sum(axis) / len(points) for axis in zip(*points))
    free = dict(spares)
    for position, cell in enumerate(patch):
        target = targets[position]
        choices = [name for name, spare in free.items() if spare["cell"] == cell["type"]]
        name = min(choices, key=lambda choice: abs(free[choice]["place"][0] - target[0]) + abs(free[choice]["place"][1] - target[1]))
        cell["instance"] = name
        cell["place"] = free.pop(name)["place"]


def make_plan(patch, nets, moves, base, new_module):
    plan = {"spares": [], "inputs": [], "nets": [], "moves": []}
    for cell in patch:
        plan["spares"].append({"instance": cell["instance"], "cell": cell["type"], "x_um": cell["place"][0],
                               "y_um": cell["place"][1], "serves": sorted(cell["serves"])})
    for cell in patch:
        connections = base.module.instances[cell["instance"]]
        for pin, net in cell["inputs"].items():
            plan["inputs"].append({"pin": f"{cell['instance']}/{pin}", "net": net, "tie": connections[pin]})
    for cell in patch:
        plan["nets"].append({"net": cell["net"], "driver": f"{cell['instance']}/{cell['output']}"})
    for sink, net in nets.items():
        instance, pin, _ = moves[sink]
        plan["moves"].append({"pin": f"{instance}/{pin}", "from": base.module.instances[instance][pin],
                              "to": net, "sink": f"{sink[0]} {sink[1]}"})
    return plan


def apply_plan(module, plan):
    patched = type(module)()
    patched.__dict__.update(module.__dict__)
    patched.instances = {name: dict(connections) for name, connections in module.instances.items()}

    def pin_of(text):
        instance, pin = text.rsplit("/", 1)
        if instance not in patched.instances:
            raise EcoError(f"plan names {instance}, which the base netlist lacks")
        return patched.instances[instance], pin

    for spare in plan["spares"]:
        if module.cells.get(spare["instance"]) != spare["cell"]:
            raise EcoError(f"plan spare {spare['instance']} is not a {spare['cell']}")
    for record in plan["inputs"]:
        connections, pin = pin_of(record["pin"])
        if connections.get(pin) != record["tie"]:
            raise EcoError(f"{record['pin']} is not on {record['tie']}")
        connections[pin] = record["net"]
    for record in plan["nets"]:
        connections, pin = pin_of(record["driver"])
        if connections.get(pin):
            raise EcoError(f"{record['driver']} already drives {connections[pin]}")
        connections[pin] = record["net"]
    for record in plan["moves"]:
        connections, pin = pin_of(record["pin"])
        if connections.get(pin) != record["from"]:
            raise EcoError(f"{record['pin']} is not on {record['from']}")
        connections[pin] = record["to"]
    return patched


def self_check(patched, new, cells, held, ignored, seed):
    log(f"self-check: {CHECK_BATCHES} x {WIDTH} fresh vectors on every sink")
    model = Model(patched, cells, held)
    check_registers(model, new)
    names = set(model.inputs) | set(model.registers) | set(new.inputs) | set(new.registers)
    failures = set()
    for batch in range(CHECK_BATCHES):
        vectors = stimulus(names, WIDTH, seed * 1000 + 100 + batch)
        _, base_sinks = model.run(vectors, WIDTH)
        _, new_sinks = new.run(vectors, WIDTH)
        failures |= set(sink_differences(base_sinks, new_sinks, ignored))
    if failures:
        for sink in sorted(failures)[:20]:
            log(f"self-check: {sink[0]} {sink[1]} differs")
        raise EcoError(f"self-check failed on {len(failures)} sinks")
    sinks = len(new.registers) + len(new.gates) + len(new.outputs)
    log(f"self-check passed: {sinks} sinks equal on {CHECK_BATCHES * WIDTH} vectors")


def main():
    options = arguments()
    sys.setrecursionlimit(20000)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[port] = int(value)

    log(f"reading {options.base} and {options.new}")
    base_module = read_verilog(options.base)
    new_module = read_verilog(options.new)
    paths = sorted({path for pattern in options.liberty for path in glob.glob(pattern)})
    if not paths:
        raise EcoError("no Liberty files")
    wanted = set(base_module.cells.values()) | set(new_module.cells.values())
    wanted |= {row["cell"] for row in spare_rows(options.spares)}
    log(f"reading cell functions from {len(paths)} Liberty files")
    cells = read_liberty(paths, wanted)
    spares = read_spares(options.spares, base_module)
    base = Model(base_module, cells, held)
    new = Model(new_module, cells, held)
    check_registers(base, new)
    check_spares(spares, base)
    log(f"base: {len(base.registers)} registers, {len(base.gates)} clock gates, {len(base.logic)} logic cells, "
        f"{len(spares)} spares")
    log(f"new: {len(new.registers)} registers, {len(new.gates)} clock gates, {len(new.logic)} logic cells")

    if options.check_plan:
        with open(options.check_plan) as handle:
            plan = json.load(handle)
        self_check(apply_plan(base_module, plan), new, cells, held, options.ignore_output, options.seed)
        return 0

    # compare every sink
    names = set(base.inputs) | set(base.registers) | set(new.inputs) | set(new.registers)
    mask = (1 << WIDTH) - 1
    first = stimulus(names, WIDTH, options.seed)
    second = stimulus(names, CONFIRM_WIDTH, options.seed + 7919)
    base_first, base_sinks = base.run(first, WIDTH)
    new_first, new_sinks = new.run(first, WIDTH)
    base_second, _ = base.run(second, CONFIRM_WIDTH)
    new_second, _ = new.run(second, CONFIRM_WIDTH)
    sinks = sink_differences(base_sinks, new_sinks, options.ignore_output)
    changed_gates = {name for kind, name in sinks if kind == "gate"}
    for kind, name in sinks:
        if kind == "register" and not changed_gates & set(new.registers[name]["gates"]):
            raise EcoError(f"register {name} differs by its clock gating alone, which a pin move cannot mend")
    sinks = [sink for sink in sinks if sink[0] != "register"]
    log(f"{len(sinks)} sinks differ")
    for sink in sinks:
        log(f"  {sink[0]} {sink[1]}")
    if not sinks:
        raise EcoError("the two netlists agree on every sink, so there is nothing to patch")

    # find the frontier and the patch logic
    moves = {sink: sink_pin(base, sink) for sink in sinks}
    excluded = set(base.clock_nets)
    for _, _, chain in moves.values():
        excluded |= set(chain)
    matcher = Matcher(base, base_first, base_second, excluded, mask, (1 << CONFIRM_WIDTH) - 1)
    graph, outputs, patch_cells = build_graph(new, sinks, matcher, new_first, new_second, base)
    log(f"patch cone: {len(patch_cells)} cells of the new netlist over {len(graph.inputs)} base nets")
    graph, outputs, reused = reuse_nets(graph, outputs, matcher, base_first, base_second)
    log(f"inner nodes found in the base netlist: {reused}; candidates refused by the second vectors: {matcher.rejected}")

    # try a correction of each old sink net instead
    available = {}
    for spare in spares.values():
        available[spare["cell"]] = available.get(spare["cell"], 0) + 1
    for sink in sinks:
        instance, pin, _ = moves[sink]
        old = base.module.instances[instance][pin]
        net = new_target(new, sink)
        flip = sink[0] == "data" and new.registers[sink[1]]["invert"] != base.registers[sink[1]]["invert"]
        target = (new_first[net] ^ (matcher.mask if flip else 0), new_second[net] ^ (matcher.confirm_mask if flip else 0))
        corrected = rectify(graph, old, target, matcher)
        if corrected is None:
            log(f"  {sink[1]}: rebuilt from the new netlist, no correction of {old} found")
            continue
        rebuilt_cells = len(map_patch(graph, {sink: outputs[sink]}, cells, available, matcher, options.prefix)[0])
        corrected_cells = len(map_patch(graph, {sink: corrected}, cells, available, matcher, options.prefix)[0])
        log(f"  {sink[1]}: rebuilt in {rebuilt_cells} cells, corrected from {old} in {corrected_cells}")
        if corrected_cells < rebuilt_cells:
            outputs[sink] = corrected

    # map onto spares and place
    patch, nets = map_patch(graph, outputs, cells, available, matcher, options.prefix)
    by_net = {cell["net"]: cell for cell in patch}
    for sink, net in nets.items():
        stack = [net]
        while stack:
            cell = by_net.get(stack.pop())
            if cell and f"{sink[1]}" not in cell["serves"]:
                cell["serves"].add(sink[1])
                stack += list(cell["inputs"].values())
    places = read_def_places(options.def_file)
    assign_spares(patch, nets, moves, spares, places, base)
    plan = make_plan(patch, nets, moves, base, new_module)
    for cell in patch:
        inputs = ", ".join(f"{pin}={net}" for pin, net in cell["inputs"].items())
        log(f"  {cell['instance']} ({cell['type']}) -> {cell['net']} from {inputs or 'nothing'}")
    for record in plan["moves"]:
        log(f"  move {record['pin']} from {record['from']} to {record['to']}")

    # check the plan on the base netlist, then write it
    patched = apply_plan(base_module, plan)
    self_check(patched, new, cells, held, options.ignore_output, options.seed)
    frontier = {record["net"] for record in plan["inputs"] if not record["net"].startswith(options.prefix)}
    frontier |= {record["to"] for record in plan["moves"] if not record["to"].startswith(options.prefix)}
    by_type = {}
    for cell in patch:
        by_type[cell["type"]] = by_type.get(cell["type"], 0) + 1
    log(f"summary: {len(sinks)} sinks changed, {len(frontier)} base nets reused, {len(patch)} spares used")
    for name, count in sorted(by_type.items()):
        log(f"  {name}: {count} of {available[name]}")
    if options.plan:
        with open(options.plan, "w") as handle:
            json.dump(plan, handle, indent=1)
        log(f"wrote {options.plan}")
    if options.patched:
        write_verilog(patched, options.patched, "Generated by eco/b1/patch_plan.py: base netlist with the ECO plan applied")
        log(f"wrote {options.patched}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        log(f"FAIL: {error}")
        sys.exit(1)
