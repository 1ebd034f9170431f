# Bit-parallel simulation of a netlist in functional mode

import random
import re

from netlist import EcoError, evaluate, expression_code, variables

CONSTANT_ZERO = "1'b0"
CONSTANT_ONE = "1'b1"


def data_pin(cell):
    # The data pin is the one that moves the next state while every other pin
    # of the function is low, which is the scan enable's functional value.
    pins = sorted(variables(cell.next_state))
    found = []
    for pin in pins:
        low = evaluate(cell.next_state, {name: 0 for name in pins})
        high = evaluate(cell.next_state, {name: int(name == pin) for name in pins})
        if low != high:
            found.append((pin, high == 0))
    if len(found) != 1:
        raise EcoError(f"{cell.name}: no single data pin in its next state")
    return found[0]


class Model:
    def __init__(self, module, cells, held):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.gates = {}
        self.logic = []
        for bit in module.port_bits("input"):
            self.drivers[bit] = ("", bit)
        for name, connections in module.instances.items():
            cell = cells.get(module.cells[name])
            if cell is None:
                if any(connections.values()):
                    raise EcoError(f"{name}: cell {module.cells[name]} has no function in the Liberty files")
                continue
            outputs = set(cell.outputs) | {cell.gate_output}
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in outputs:
                    if net in self.drivers:
                        raise EcoError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.kind == "register":
                pin, invert = data_pin(cell)
                self.registers[name] = {"cell": cell, "data": pin, "invert": invert}
            elif cell.kind == "gate":
                self.gates[name] = cell
            elif any(connections.get(pin) for pin in cell.outputs):
                self.logic.append(name)
        self.held = held
        self.clock_nets = set()
        for name, register in self.registers.items():
            register["gates"] = self.trace_clock(module.instances[name].get("CLK"), name)
        self.compile()

    def cell_of(self, name):
        return self.cells[self.module.cells[name]]

    def is_buffer(self, name):
        cell = self.cell_of(name)
        functions = list(cell.outputs.values())
        return len(cell.inputs) == 1 and len(functions) == 1 and functions[0] == ("var", cell.inputs[0])

    def trace_clock(self, net, register):
        gates = []
        while True:
            if net is None:
                raise EcoError(f"{register}: clock pin unconnected")
            self.clock_nets.add(net)
            instance, pin = self.drivers.get(net, (None, None))
            if instance is None:
                raise EcoError(f"{register}: clock net {net} has no driver")
            if instance == "":
                return gates
            cell = self.cell_of(instance)
            if not cell.inputs:
                return gates
            if cell.kind == "gate":
                gates.append(instance)
                net = self.module.instances[instance][cell.gate_clock]
            elif cell.kind == "logic" and len(cell.inputs) == 1:
                net = self.module.instances[instance][cell.inputs[0]]
            else:
                raise EcoError(f"{register}: clock net {net} passes through {instance}")

    def compile(self):
        self.index = {}
        lines = ["def run(P, S, M):", f"    v = [0] * {{count}}"]

        def slot(net):
            if net not in self.index:
                self.index[net] = len(self.index)
            return f"v[{self.index[net]}]"

        lines.append(f"    {slot(CONSTANT_ONE)} = M")
        slot(CONSTANT_ZERO)
        self.inputs = self.module.port_bits("input")
        for position, bit in enumerate(self.inputs):
            lines.append(f"    {slot(bit)} = P[{position}]")
        self.register_names = sorted(self.registers)
        for position, name in enumerate(self.register_names):
            register = self.registers[name]
            cell = register["cell"]
            flip = "M ^ " if register["invert"] else ""
            lines.append(f"    s0 = {flip}S[{position}]")
            states = {cell.state[0]: "s0", cell.state[1]: "(M ^ s0)"}
            for pin, function in cell.outputs.items():
                net = self.module.instances[name].get(pin)
                if net:
                    lines.append(f"    {slot(net)} = {expression_code(function, states.get)}")

        # order the logic by its inputs
        ready = set(self.index)
        for name in self.gates:
            ready.add(self.module.instances[name].get(self.gates[name].gate_output))
        waiting = {}
        pending = {}
        for name in self.logic:
            connections = self.module.instances[name]
            cell = self.cell_of(name)
            needed = set()
            for pin in cell.inputs:
                net = connections.get(pin)
                if net is None:
                    raise EcoError(f"{name}: input {pin} unconnected")
                if net in ready:
                    continue
                if net not in self.drivers:
                    raise EcoError(f"{name}: input net {net} has no driver")
                needed.add(net)
            pending[name] = len(needed)
            for net in needed:
                waiting.setdefault(net, []).append(name)
        queue = [name for name in self.logic if pending[name] == 0]
        for name in queue:
            connections = self.module.instances[name]
            cell = self.cell_of(name)
            for pin, function in cell.outputs.items():
                net = connections.get(pin)
                if not net:
                    continue
                lines.append(f"    {slot(net)} = {expression_code(function, lambda p: slot(connections[p]))}")
                for reader in waiting.get(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        queue.append(reader)
        if len(queue) != len(self.logic):
            raise EcoError(f"{len(self.logic) - len(queue)} cells sit on combinational loops")

        # next states and gate enables
        for name in list(self.registers) + list(self.gates):
            for pin, net in self.module.instances[name].items():
                if pin in self.cell_of(name).inputs and net not in self.drivers and net not in ready:
                    raise EcoError(f"{name}: input {pin} has no driver")
        lines.append(f"    X = [0] * {len(self.register_names)}")
        for position, name in enumerate(self.register_names):
            register = self.registers[name]
            connections = self.module.instances[name]
            flip = "M ^ " if register["invert"] else ""
            code = expression_code(register["cell"].next_state, lambda p: slot(connections[p]))
            lines.append(f"    X[{position}] = {flip}{code}")
        self.gate_names = sorted(self.gates)
        lines.append(f"    G = [0] * {len(self.gate_names)}")
        for position, name in enumerate(self.gate_names):
            cell = self.gates[name]
            connections = self.module.instances[name]
            terms = [slot(connections[pin]) for pin in (cell.gate_enable, cell.gate_test) if pin]
            lines.append(f"    G[{position}] = {' | '.join(terms)}")
        lines.append("    return v, X, G")
        lines[1] = lines[1].format(count=len(self.index))
        scope = {}
        exec(compile("\n".join(lines), self.module.name, "exec"), scope)
        self.run_code = scope["run"]
        self.outputs = [bit for bit in self.module.port_bits("output")]

    def run(self, stimulus, width):
        mask = (1 << width) - 1
        ports = [self.held[bit] * mask if bit in self.held else stimulus[bit] for bit in self.inputs]
        states = [stimulus[name] for name in self.register_names]
        values, next_states, enables = self.run_code(ports, states, mask)
        nets = {net: values[position] for net, position in self.index.items()}
        gate_enable = dict(zip(self.gate_names, enables))
        sinks = {}
        for position, name in enumerate(self.register_names):
            enable = mask
            for gate in self.registers[name]["gates"]:
                enable &= gate_enable[gate]
            current = stimulus[name]
            sinks[("register", name)] = (enable & next_states[position]) | (~enable & current & mask)
            sinks[("data", name)] = (next_states[position], enable)
        for name, value in gate_enable.items():
            sinks[("gate", name)] = value
        for bit in self.outputs:
            sinks[("output", bit)] = nets.get(bit, 0)
        return nets, sinks


def word_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name.split("$")[0])
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def stimulus(names, width, seed):
    # Draw whole words at a time, so that zero, all-ones and float fields
    # (a zero exponent, an all-ones exponent over a zero fraction) are common.
    rng = random.Random(seed)
    mask = (1 << width) - 1
    draw = lambda: rng.getrandbits(width)
    words = {}
    for name in sorted(names):
        base, index = word_of(name)
        words.setdefault(base, []).append((index, name))
    values = {}
    for base, bits in words.items():
        if len(bits) == 1:
            values[bits[0][1]] = draw()
            continue
        first, second, third = draw(), draw(), draw()
        ones = first & ~second & ~third
        shaped = second & ~third
        sparse = ~first & ~second & third
        dense = first & ~second & third
        uniform = second & third
        fields = {}
        for field in ("fraction", "exponent", "top"):
            one, other = draw(), draw()
            fields[field] = (one & other, ~one & ~other)
        for index, name in bits:
            field = "fraction" if index < 23 else "exponent" if index < 31 else "top"
            fill_one, fill_zero = fields[field]
            random_bit = draw()
            shaped_bit = fill_one | (~fill_zero & random_bit)
            sparse_bit = draw() & draw() & draw()
            value = ones | (shaped & shaped_bit) | (sparse & sparse_bit) | (dense & ~sparse_bit) | (uniform & random_bit)
            values[name] = value & mask
    return values
