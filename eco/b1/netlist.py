# Netlists, cell functions and places

import gzip
import re


class EcoError(Exception):
    pass


# Boolean expressions of Liberty

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("&", "*") or (peek() not in (None, "+", "|", ")", "^", "'")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and token[0].isalpha() or token == "_":
            node = ("var", token)
        else:
            raise EcoError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise EcoError(f"cannot read the function '{text}'")
    return tree


def expression_code(tree, name_of):
    kind = tree[0]
    if kind == "var":
        return name_of(tree[1])
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {expression_code(tree[1], name_of)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression_code(tree[1], name_of)} {operator} {expression_code(tree[2], name_of)})"


def evaluate(tree, values, mask=1):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(child) for child in tree[1:] if isinstance(child, tuple)))


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.gate_enable = None
        self.gate_test = None
        self.gate_clock = None
        self.gate_output = None

    @property
    def kind(self):
        if self.gate_output:
            return "gate"
        if self.state:
            return "register"
        return "logic"


LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
CELL_START = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')


def read_cell(name, text):
    cell = Cell(name)
    stack = []
    pin = None
    is_gate = False
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "pin" and len(stack) == 2:
                pin = {"name": stack[-1][1]}
            continue
        if close:
            group_name, argument = stack.pop()
            if group_name == "pin" and len(stack) == 1:
                add_pin(cell, pin)
                pin = None
            if not stack:
                break
            continue
        value = value.strip().strip('"')
        if len(stack) == 1 and key == "clock_gating_integrated_cell":
            is_gate = True
        elif len(stack) == 2 and stack[-1][0] == "pin":
            pin[key] = value
        elif len(stack) == 2 and stack[-1][0] == "ff":
            state_names = [part.strip() for part in stack[-1][1].split(",")]
            cell.state = state_names
            if key == "next_state":
                cell.next_state = parse_expression(value)
    if is_gate and not cell.gate_output:
        raise EcoError(f"{name}: clock gating cell without a gated output pin")
    return cell


def add_pin(cell, pin):
    name = pin["name"]
    if pin.get("clock_gate_out_pin") == "true":
        cell.gate_output = name
    elif pin.get("direction") == "output" and "function" in pin:
        cell.outputs[name] = parse_expression(pin["function"])
    elif pin.get("direction") == "output":
        cell.outputs[name] = None
    if pin.get("direction") == "input":
        cell.inputs.append(name)
        if pin.get("clock_gate_enable_pin") == "true":
            cell.gate_enable = name
        if pin.get("clock_gate_test_pin") == "true":
            cell.gate_test = name
        if pin.get("clock_gate_clock_pin") == "true":
            cell.gate_clock = name


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = read_cell(name, text[match.start():])
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01]|\d+|[^\s])", re.S)


class Module:
    def __init__(self):
        self.name = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.cells = {}

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions[port] != direction:
                continue
            if port in self.ranges:
                high, low = self.ranges[port]
                step = -1 if high >= low else 1
                bits += [f"{port}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(port)
        return bits


def read_verilog(path):
    with open(path) as handle:
        tokens = [token for token in VERILOG_TOKEN.findall(handle.read()) if token]
    module = Module()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise EcoError(f"{path}: expected '{token}', found '{found}' at token {position}")

    def read_net():
        token = take()
        if token == ")":
            return None
        if token == "{":
            raise EcoError(f"{path}: concatenations are not supported")
        if re.fullmatch(r"\d+'[bB][01]", token):
            net = "1'b" + token[-1]
        elif token.startswith("\\") and not re.fullmatch(r"\\[A-Za-z_][\w$]*", token):
            net = token
        else:
            net = token.lstrip("\\")
            net = token
        if tokens[position] == "[":
            take()
            net += f"[{take()}]"
            expect("]")
        expect(")")
        return net

    while position < len(tokens):
        token = take()
        if token == "module":
            module.name = take()
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                expect(":")
                low = int(take())
                expect("]")
                width = (high, low)
            while True:
                name = take()
                if token != "wire":
                    module.directions[name] = token
                    module.ports.append(name)
                    if width:
                        module.ranges[name] = width
                if take() == ";":
                    break
        elif token == "assign":
            raise EcoError(f"{path}: assign statements are not supported")
        elif token == "endmodule":
            break
        else:
            cell = token
            name = take().lstrip("\\")
            expect("(")
            connections = {}
            while tokens[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                connections[pin] = read_net()
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
            module.instances[name] = connections
            module.cells[name] = cell
    return module


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def net_text(net):
    if net is None:
        return ""
    if net.startswith("\\"):
        return net + " "
    return net


def write_verilog(module, path, header):
    port_nets = set(module.port_bits("input") + module.port_bits("output") + module.port_bits("inout"))
    port_nets |= set(module.ports)
    wires = set()
    for connections in module.instances.values():
        for net in connections.values():
            if net and net not in port_nets and not net.startswith("1'b"):
                wires.add(net)
    vectors = {}
    scalars = []
    for net in sorted(wires):
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", net)
        if match:
            vectors.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            scalars.append(net)
    with open(path, "w") as out:
        out.write(f"// {header}\n")
        out.write(f"module {module.name} ({', '.join(module.ports)});\n")
        for port in module.ports:
            width = module.ranges.get(port)
            span = f" [{width[0]}:{width[1]}]" if width else ""
            out.write(f"  {module.directions[port]}{span} {port};\n")
        for name, indices in sorted(vectors.items()):
            out.write(f"  wire [{max(indices)}:{min(indices)}] {name};\n")
        for net in scalars:
            out.write(f"  wire {net_text(net)};\n")
        for name, connections in module.instances.items():
            pins = ", ".join(f".{pin}({net_text(net)})" for pin, net in connections.items())
            out.write(f"  {module.cells[name]} {verilog_name(name)} ({pins});\n")
        out.write("endmodule\n")


# Places from DEF

def read_def_places(path):
    places = {}
    units = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.search(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        raise EcoError(f"{path}: no placed components")
    return places
