# And-inverter graph of patch logic and its cover by spare cells

from itertools import permutations

from netlist import EcoError, evaluate

CUT_SIZE = 4
CUTS_PER_NODE = 40


class Graph:
    # A literal is twice a node number plus its inversion; node 0 is false.
    def __init__(self):
        self.nodes = [("const",)]
        self.inputs = {}
        self.table = {}

    def input(self, net):
        if net not in self.inputs:
            self.inputs[net] = len(self.nodes)
            self.nodes.append(("input", net))
        return 2 * self.inputs[net]

    def conjoin(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1:
            return right
        if right == 1 or left == right:
            return left
        key = (min(left, right), max(left, right))
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(("and",) + key)
        return 2 * self.table[key]

    def disjoin(self, left, right):
        return self.conjoin(left ^ 1, right ^ 1) ^ 1

    def function(self, tree, literal_of):
        kind = tree[0]
        if kind == "var":
            return literal_of(tree[1])
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.function(tree[1], literal_of) ^ 1
        left = self.function(tree[1], literal_of)
        right = self.function(tree[2], literal_of)
        if kind == "and":
            return self.conjoin(left, right)
        if kind == "or":
            return self.disjoin(left, right)
        return self.disjoin(self.conjoin(left, right ^ 1), self.conjoin(left ^ 1, right))

    def values(self, input_values, mask):
        result = [0] * len(self.nodes)
        for node, item in enumerate(self.nodes):
            if item[0] == "input":
                result[node] = input_values[item[1]]
            elif item[0] == "and":
                left = result[item[1] >> 1] ^ (mask if item[1] & 1 else 0)
                right = result[item[2] >> 1] ^ (mask if item[2] & 1 else 0)
                result[node] = left & right
        return result


def gate_table(cells, types):
    # Every pin order and input inversion of each spare type, by truth table
    table = {}
    for name in types:
        cell = cells[name]
        if cell.kind != "logic" or len(cell.outputs) != 1 or not cell.inputs:
            continue
        output, function = next(iter(cell.outputs.items()))
        size = len(cell.inputs)
        for order in permutations(cell.inputs):
            for inversion in range(1 << size):
                truth = 0
                for row in range(1 << size):
                    values = {pin: ((row >> position) & 1) ^ ((inversion >> position) & 1)
                              for position, pin in enumerate(order)}
                    truth |= evaluate(function, values) << row
                key = (size, truth)
                entry = (bin(inversion).count("1"), name, order, inversion, output)
                if key not in table or entry < table[key]:
                    table[key] = entry
    return table


def cuts_of(graph, roots):
    cuts = {}
    order = []
    seen = set()
    stack = [node for node in roots]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        item = graph.nodes[node]
        if item[0] == "and":
            children = [item[1] >> 1, item[2] >> 1]
            if any(child not in seen for child in children):
                stack.append(node)
                stack += [child for child in children if child not in seen]
                continue
        seen.add(node)
        order.append(node)
        if item[0] != "and":
            cuts[node] = [(node,)]
            continue
        merged = {(node,)}
        for first in cuts[item[1] >> 1]:
            for second in cuts[item[2] >> 1]:
                union = tuple(sorted(set(first) | set(second)))
                if len(union) <= CUT_SIZE:
                    merged.add(union)
        cuts[node] = sorted(merged, key=len)[:CUTS_PER_NODE]
    return cuts, order


def cut_truth(graph, node, leaves):
    size = len(leaves)
    rows = (1 << (1 << size)) - 1
    patterns = {}
    for position, leaf in enumerate(leaves):
        pattern = 0
        for row in range(1 << size):
            if (row >> position) & 1:
                pattern |= 1 << row
        patterns[leaf] = pattern

    def value(current):
        if current in patterns:
            return patterns[current]
        item = graph.nodes[current]
        if item[0] != "and":
            raise EcoError("cut does not bound its cone")
        left = value(item[1] >> 1) ^ (rows if item[1] & 1 else 0)
        right = value(item[2] >> 1) ^ (rows if item[2] & 1 else 0)
        patterns[current] = left & right
        return patterns[current]

    return value(node)


def cover(graph, roots, table, free_inversion):
    """Cheapest choice for each node and polarity, counted in spare cells."""
    cuts, order = cuts_of(graph, roots)
    fanout = {}
    for node in order:
        item = graph.nodes[node]
        if item[0] == "and":
            for child in (item[1] >> 1, item[2] >> 1):
                fanout[child] = fanout.get(child, 0) + 1
    best = {}
    infinite = float("inf")
    for node in order:
        item = graph.nodes[node]
        if item[0] == "input":
            best[(node, 0)] = (0.0, ("input",))
            best[(node, 1)] = (0.0, ("complement",)) if free_inversion(item[1]) else (infinite, None)
        elif item[0] == "const":
            best[(node, 0)] = (1.0, ("tie", 0))
            best[(node, 1)] = (1.0, ("tie", 1))
        else:
            for polarity in (0, 1):
                best[(node, polarity)] = (infinite, None)
            for leaves in cuts[node]:
                if leaves == (node,):
                    continue
                truth = cut_truth(graph, node, leaves)
                full = (1 << (1 << len(leaves))) - 1
                for polarity in (0, 1):
                    entry = table.get((len(leaves), truth ^ (full if polarity else 0)))
                    if not entry:
                        continue
                    cost = 1.0
                    for position, leaf in enumerate(leaves):
                        leaf_cost = best[(leaf, (entry[3] >> position) & 1)][0]
                        cost += leaf_cost / max(1, fanout.get(leaf, 1))
                    if cost < best[(node, polarity)][0]:
                        best[(node, polarity)] = (cost, ("cell", leaves, entry))
        for polarity in (0, 1):
            other = best[(node, 1 - polarity)][0] + 1.0
            if other < best[(node, polarity)][0]:
                best[(node, polarity)] = (other, ("invert",))
    return best
