#!/usr/bin/env python3
# CG workload generator

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm  # noqa: E402
import cluster  # noqa: E402
import estimate  # noqa: E402
import fp32  # noqa: E402
from schedule import ACC, Op, Segment, State, assign_pops  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DEFAULT_OUTPUT = os.path.join(ROOT, "tests", "cases", "cg")
NUM_TILES = cluster.NUM_TILES
BANK_WORDS = 256
DEFAULT_ROWS = 2
DEFAULT_COLUMNS = (25, 25, 25, 25)
DEFAULT_GHOSTS = 1
DEFAULT_EPSILON = 1e-6
DEFAULT_SEED = 1
DEFAULT_TRIALS = 32
CYCLE_BUDGET = 20000
ISSUE_TARGET = 0.85
ISSUE_MARGIN = 0.86
SEARCH_SHAPES = [(2, (24, 24, 24, 24)), (2, (25, 25, 25, 25)), (3, (15, 15, 15, 15)), (4, (11, 11, 11, 11))]

# The first ops of the loop update points of colors 0 and 3 and read banks 0 and 3 only, so the last ops of the
# loop must not write those banks. The x updates that follow the test are of color 0 and read alpha in bank 1.
HEAD_BANKS = {0, 3}
HEAD_COUNT = 6
LATE_COLOR = 0
ALPHA_BANK = 1
LATE_X_UPDATES = 8

# Halo words expected before the first schedule: sends lead the loop, a word reaches the FIFO 8 cycles later.
FIRST_ARRIVAL = 16
LINK_WORDS = 8
EXTRA_ROUNDS = 4


class Problem:
    """2D Poisson problem on an nx by ny grid, zero Dirichlet boundary, split by columns."""

    def __init__(self, rows, columns, seed, epsilon, ghosts=0):
        self.rows = rows
        self.columns = list(columns)
        self.starts = [sum(self.columns[:tile]) for tile in range(NUM_TILES)]
        self.nx = sum(self.columns)
        self.epsilon = epsilon
        self.owners = {}
        for tile in range(NUM_TILES):
            for gx in range(self.starts[tile], self.starts[tile] + self.columns[tile]):
                for y in range(rows):
                    self.owners[(gx, y)] = tile

        # The edge tiles keep a ghost p of some points of the next column in. Points whose r lies in a bank
        # that the loop's first instructions read anyway come first, since the inner tile sends that r there.
        self.ghosts = {tile: [] for tile in range(NUM_TILES)}
        for tile, gx, inner in ((0, self.starts[1], 1),
                                (NUM_TILES - 1, self.starts[NUM_TILES - 1] - 1, NUM_TILES - 2)):
            column = [(gx, y) for y in range(rows) if self.owner((gx, y)) == inner]
            column.sort(key=lambda point: (color(point) ^ 3 not in HEAD_BANKS, point[1]))
            self.ghosts[tile] = sorted(column[:ghosts])
        rng = random.Random(seed)
        self.rhs = {}
        for gx in range(self.nx):
            for y in range(rows):
                self.rhs[(gx, y)] = Fraction(rng.randint(-(1 << 20), 1 << 20), 1 << 20)

    def owner(self, point):
        return self.owners.get(point)

    def points(self, tile):
        return sorted(point for point, owner in self.owners.items() if owner == tile)

    def neighbors(self, point):
        gx, y = point
        result = []
        for other in ((gx, y - 1), (gx, y + 1), (gx - 1, y), (gx + 1, y)):
            if 0 <= other[0] < self.nx and 0 <= other[1] < self.rows:
                result.append(other)
        return result

    def link(self, sender, receiver):
        return "e" if receiver == sender + 1 else "w"

    def words(self, sender, receiver):
        """Words on the link from sender to receiver, in order.

        ("r", point): r of a point the receiver keeps a ghost p of, sent ahead of the loop's waits.
        ("p", other, point): p of a sender's point that a receiver's point needs.
        ("t", point, other): 4 p - p other for a point of the receiver that the sender keeps a ghost of,
        last, since the sender first updates its ghost.
        """
        result = [("r", point) for point in self.ghosts[receiver] if self.owner(point) == sender]
        late = []
        for point in self.points(receiver):
            others = [other for other in self.neighbors(point) if self.owner(other) == sender]
            if point in self.ghosts[sender]:
                late.extend(("t", point, other) for other in others)
            else:
                result.extend(("p", other, point) for other in others if other not in self.ghosts[receiver])
        return result + late

    # float64 reference

    def apply(self, vector):
        return {point: 4.0 * vector[point] - sum(vector[other] for other in self.neighbors(point))
                for point in vector}

    def solve_float64(self, epsilon, limit=1000):
        """Plain CG in float64 with the stopping rule of the program."""
        x = {point: 0.0 for point in self.rhs}
        r = {point: float(value) for point, value in self.rhs.items()}
        p = dict(r)
        rr = sum(value * value for value in r.values())
        tolerance = epsilon * epsilon * rr
        iterations = 0
        while iterations < limit:
            q = self.apply(p)
            alpha = rr / sum(p[point] * q[point] for point in p)
            for point in x:
                x[point] += alpha * p[point]
                r[point] -= alpha * q[point]
            new_rr = sum(value * value for value in r.values())
            iterations += 1
            if new_rr < tolerance:
                break
            beta = new_rr / rr
            rr = new_rr
            for point in p:
                p[point] = r[point] + beta * p[point]
        return x, iterations


class Layout:
    """omem addresses of one tile.

    Each point has a color, bit 0 from its column and bit 1 from its row, so
    that neighbors differ in exactly one bit: a west or east neighbor has
    color ^ 1 and a north or south neighbor color ^ 2. p lies in the bank of
    the color, q in color ^ 1, x in color ^ 2 and r in color ^ 3, so no
    operation reads two words of one bank, and every array is spread over
    the four banks, which lets the scheduler keep W off the banks that the
    instruction in D reads.
    """

    def __init__(self, problem, tile, pool_size=2):
        self.next = [0] * 4
        self.p, self.q, self.r, self.x, self.temps, self.color = {}, {}, {}, {}, {}, {}
        for point in problem.points(tile):
            bank = color(point)
            self.color[point] = bank
            self.p[point] = self.alloc(bank)
            self.q[point] = self.alloc(bank ^ 1)
            self.x[point] = self.alloc(bank ^ 2)
            self.r[point] = self.alloc(bank ^ 3)
            self.temps[point] = [self.alloc(bank ^ (3 if step % 2 == 0 else 0))
                                 for step in range(len(problem.neighbors(point)) - 1)]
        self.ghost = {point: self.alloc(color(point)) for point in problem.ghosts[tile]}
        self.four = [self.alloc(bank) for bank in range(4)]
        self.alpha = self.alloc(ALPHA_BANK)
        self.tolerance = self.alloc(0)

        # accumulators, pool_size in each bank
        self.pools = {name: [self.alloc(bank) for _ in range(pool_size) for bank in range(4)]
                      for name in ("pq", "rr", "rr0")}

    def alloc(self, bank):
        if self.next[bank] >= BANK_WORDS:
            raise ValueError("omem bank %d is full" % bank)
        address = (bank << 8) | self.next[bank]
        self.next[bank] += 1
        return address


def color(point):
    """Bank color of a point: bit 0 from its column, bit 1 from its row."""
    return (point[0] & 1) | ((point[1] & 1) << 1)


def name(point):
    return "%d,%d" % point


def return_latencies(network_delay):
    alpha = estimate.return_latency(cluster.TAG_ALPHA, network_delay)
    beta = estimate.return_latency(cluster.TAG_BETA, network_delay)
    keep = estimate.return_latency(cluster.TAG_KEEP, network_delay)
    return {"alpha": alpha[0], "rrv": beta[0], "beta": beta[1], "keep": keep[0]}


def build_preloop(problem, tile, layout, latencies):
    segment = Segment("first r.r")
    segment.reduction("rr0", cluster.TAG_KEEP, layout.pools["rr0"], {"beta": latencies["keep"]})
    for point in problem.points(tile):
        segment.add(Op("fma", ACC, [layout.r[point], layout.r[point], ACC], "r.r at %s" % name(point),
                       accumulate="rr0"))
    return segment


class Body:
    """One iteration of the loop: the segment up to the p.Ap partial and the segment from alpha."""

    def __init__(self, problem, tile, layout, latencies):
        self.problem = problem
        self.tile = tile
        self.layout = layout
        self.points = problem.points(tile)
        self.order = {point: index for index, point in enumerate(self.points)}
        self.first = Segment("up to p.Ap")
        self.first.reduction("pq", cluster.TAG_ALPHA, layout.pools["pq"], {"alpha": latencies["alpha"]})
        self.first.head_banks = HEAD_BANKS
        self.first.head_count = HEAD_COUNT
        self.second = Segment("from alpha")
        self.second.reduction("rr", cluster.TAG_BETA, layout.pools["rr"],
                              {"rrv": latencies["rrv"], "beta next": latencies["beta"]})
        self.second.tail_banks = HEAD_BANKS
        self.second.tail_count = HEAD_COUNT
        neighbors = [other for other in (tile - 1, tile + 1) if 0 <= other < NUM_TILES]
        self.outgoing = {problem.link(tile, other): problem.words(tile, other) for other in neighbors}
        self.incoming = {problem.link(tile, other): problem.words(other, tile) for other in neighbors}
        self.build_updates()
        self.build_stencil()
        self.build_second(latencies)

    def build_updates(self):
        """Ghost and p updates, and the words sent to the neighbors."""
        first, layout = self.first, self.layout
        self.pops = {link: [None] * len(words) for link, words in self.incoming.items()}
        self.sends = {link: [None] * len(words) for link, words in self.outgoing.items()}

        # update the ghosts with the r that the neighbor sends ahead of the wait for beta
        self.update_ghost = {}
        for link, words in self.incoming.items():
            for index, word in enumerate(words):
                if word[0] == "r":
                    ghost = layout.ghost[word[1]]
                    op = first.add(Op("fma", ghost, [ghost, "bcast", link], "ghost p at %s" % name(word[1]),
                                      release="beta", fifo=(link, index), key=-1))
                    self.update_ghost[word[1]] = op
                    self.pops[link][index] = op

        # send r ahead of the wait, and the new p of boundary points before their update overwrites the old p
        sends_of = {}
        for link, words in self.outgoing.items():
            for index, word in enumerate(words):
                if word[0] == "r":
                    self.sends[link][index] = first.add(Op("fma", link, [layout.r[word[1]], "one", "zero"],
                                                           "send r %s on %s" % (name(word[1]), link), role="lead",
                                                           key=index))
                elif word[0] == "p":
                    op = first.add(Op("fma", link, [layout.p[word[1]], "bcast", layout.r[word[1]]],
                                      "send p %s on %s" % (name(word[1]), link), release="beta", role="send",
                                      key=index))
                    self.sends[link][index] = op
                    sends_of.setdefault(word[1], []).append(op)
        self.update_p = {}
        for point in self.points:
            self.update_p[point] = first.add(Op("fma", layout.p[point], [layout.p[point], "bcast", layout.r[point]],
                                                "p at %s" % name(point), release="beta",
                                                after=sends_of.get(point, []), key=self.order[point]))

        # send 4 p - p for the neighbor's points that this tile keeps a ghost of
        for link, words in self.outgoing.items():
            for index, word in enumerate(words):
                if word[0] == "t":
                    _, point, other = word
                    self.sends[link][index] = first.add(Op(
                        "fma", link, [layout.ghost[point], layout.four[color(point) ^ 3], layout.p[other]],
                        "send 4 p %s - p %s on %s" % (name(point), name(other), link), negate_addend=True,
                        raw=[self.update_ghost[point], self.update_p[other]], role="send", key=index))
        for sends in self.sends.values():
            for earlier, later in zip(sends, sends[1:]):
                later.after.append(earlier)

    def build_stencil(self):
        """q = A p: local and ghost neighbors first, then the words popped from the link FIFOs."""
        first, layout = self.first, self.layout
        words_of = {point: [] for point in self.points}
        for link, words in self.incoming.items():
            for index, word in enumerate(words):
                if word[0] == "p":
                    words_of[word[2]].append(("p", link, index))
                elif word[0] == "t":
                    words_of[word[1]].append(("t", link, index))
        self.last_step = {}
        for point in self.points:
            near = []
            for other in self.problem.neighbors(point):
                if self.problem.owner(other) == self.tile:
                    near.append((layout.p[other], self.update_p[other]))
                elif other in layout.ghost:
                    near.append((layout.ghost[other], self.update_ghost[other]))
            ghost_word = [(link, index) for kind, link, index in words_of[point] if kind == "t"]

            # steps as (sources, negate product, negate addend, producers, FIFO word)
            steps = []
            if not ghost_word:
                address, producer = near[0]
                steps.append(([layout.p[point], layout.four[layout.color[point] ^ 3], address], False, True,
                              [self.update_p[point], producer], None))
                for address, producer in near[1:]:
                    steps.append((["previous", "one", address], False, True, [producer], None))
                for _, link, index in words_of[point]:
                    steps.append((["previous", "one", link], False, True, [], (link, index)))
            elif len(near) == 1:
                address, producer = near[0]
                steps.append(([ghost_word[0][0], "one", address], False, True, [producer], ghost_word[0]))
            else:
                # The word brings 4 p minus the neighbor's own point, so the other neighbors are subtracted
                # first and the word is added last.
                (first_address, first_producer), (second_address, second_producer) = near[:2]
                steps.append(([first_address, "one", second_address], True, True, [first_producer, second_producer],
                              None))
                for address, producer in near[2:]:
                    steps.append((["previous", "one", address], False, True, [producer], None))
                steps.append((["previous", "one", ghost_word[0][0]], False, False, [], ghost_word[0]))

            targets = layout.temps[point] + [layout.q[point]]
            previous = None
            for number, (sources, negate_product, negate_addend, raw, fifo) in enumerate(steps):
                if sources[0] == "previous":
                    sources = [previous.dest] + sources[1:]
                    raw = raw + [previous]
                label = ("q at %s" % name(point) if number == len(steps) - 1
                         else "A p step %d at %s" % (number + 1, name(point)))
                previous = first.add(Op("fma", targets[len(targets) - len(steps) + number], sources, label,
                                        negate_product=negate_product, negate_addend=negate_addend, raw=raw,
                                        fifo=fifo, key=self.order[point]))
                if fifo is not None:
                    self.pops[fifo[0]][fifo[1]] = previous
            self.last_step[point] = previous

        # pop each link FIFO in the order of its words
        for pops in self.pops.values():
            for earlier, later in zip(pops, pops[1:]):
                later.after.append(earlier)

        # p.Ap partial
        for point in self.points:
            first.add(Op("fma", ACC, [layout.p[point], layout.q[point], ACC], "p.Ap at %s" % name(point),
                         raw=[self.last_step[point], self.update_p[point]], accumulate="pq", key=self.order[point]))

    def build_second(self, latencies):
        """r, its r.r partial, x, the test and the branch."""
        second, layout = self.second, self.layout

        # r = r - alpha q and its r.r partial
        alpha_readers = []
        update_r = {}
        for point in self.points:
            update_r[point] = second.add(Op("fma", layout.r[point], [layout.q[point], "bcast", layout.r[point]],
                                            "r at %s" % name(point), negate_product=True, release="alpha",
                                            raw=[self.last_step[point]], key=self.order[point]))
            alpha_readers.append(update_r[point])
        for point in self.points:
            second.add(Op("fma", ACC, [layout.r[point], layout.r[point], ACC], "r.r at %s" % name(point),
                          raw=[update_r[point]], accumulate="rr", key=self.order[point]))

        # x = x + alpha p fills the wait for beta. Most updates read alpha from the broadcast FIFO, and a few
        # points of one color read a copy in omem, so that they can follow the test, which pops alpha.
        keep = second.add(Op("fma", layout.alpha, ["bcast", "one", "zero"], "keep alpha", release="alpha"))
        alpha_readers.append(keep)
        late = set([point for point in self.points if layout.color[point] == LATE_COLOR][-LATE_X_UPDATES:])
        for point in self.points:
            if point in late:
                second.add(Op("fma", layout.x[point], [layout.p[point], layout.alpha, layout.x[point]],
                              "x at %s" % name(point), raw=[keep], role="filler", key=self.order[point]))
            else:
                alpha_readers.append(second.add(Op("fma", layout.x[point], [layout.p[point], "bcast",
                                                                            layout.x[point]],
                                                   "x at %s" % name(point), release="alpha", role="filler",
                                                   key=self.order[point])))

        # test r.r against the tolerance and loop
        test = second.add(Op("fmas", "none", ["bcast", "one", layout.tolerance], "test r.r against the tolerance",
                             negate_addend=True, release="rrv", after=alpha_readers))
        second.reductions["rr"].before = [(test, latencies["rrv"])]
        second.add(Op("brp", "loop", [], "loop while r.r is at or above the tolerance", raw=[test], role="sink"))


def policies(rng, trials, chains):
    result = [{"chains": chains[len(chains) // 2], "products_first": True, "key_weight": 1.0}]
    while len(result) < trials:
        result.append({"chains": rng.choice(chains), "products_first": rng.random() < 0.6,
                       "jitter": rng.choice((0.0, 1.0, 3.0, 8.0)), "key_weight": rng.choice((0.0, 0.25, 0.5, 1.0, 2.0)),
                       "send_window": rng.choice((16, 24, 32, 48)), "shallow_root": rng.random() < 0.6,
                       "merge_root": rng.random() < 0.5,
                       "plan_weight": rng.choice((0.0, 0.25, 1.0, 4.0, 100.0))})
    return result


def best_schedule(segment, state, trials, seed, score, chains=(2, 3, 3, 4)):
    """Schedule a segment with varied tie-breaks and keep the result with the lowest score."""
    rng = random.Random(seed)
    best = None
    for policy in policies(rng, trials, chains):
        result = segment.schedule(state, policy, random.Random(rng.random()))
        value = score(result)
        if best is None or value < best[0]:
            best = (value, result)
    for item in best[1].placed:
        if item.op is not None:
            item.op.position = item.position
    return best[1]


def psum_cycle(state, tag):
    for item in state.placed:
        if item.dest == "psum:%d" % tag:
            return item.issue
    raise RuntimeError("no partial with tag %d" % tag)


def halo_arrivals(bodies, firsts):
    """Cycle each halo word reaches its FIFO, and the number of words popped before they arrive."""
    release = {tile: {} for tile in range(NUM_TILES)}
    late = 0
    for tile, body in enumerate(bodies):
        for link, sends in body.sends.items():
            other = tile - 1 if link == "w" else tile + 1
            pops = bodies[other].pops["e" if link == "w" else "w"]
            for index, (send, pop) in enumerate(zip(sends, pops)):
                arrival = firsts[tile].placed[send.position].issue + estimate.LINK_TO_ISSUE
                release[other][("e" if link == "w" else "w", index)] = arrival
                if firsts[other].placed[pop.position].issue < arrival:
                    late += 1
    return release, late


def schedule_tiles(problem, layouts, latencies, trials, log):
    """Schedule the four programs together, since the broadcasts wait for the latest partial."""
    bodies = [Body(problem, tile, layouts[tile], latencies) for tile in range(NUM_TILES)]

    def schedule_first(tile, seed):
        body = bodies[tile]
        start = State()
        start.releases["beta"] = 0
        start.cycle = -sum(1 for op in body.first.ops if op.role == "lead")
        return best_schedule(body.first, start, trials, seed,
                             lambda state: (psum_cycle(state, cluster.TAG_ALPHA), len(state.placed)))

    # segment up to p.Ap, then again with the send cycles of the neighbors
    firsts = [None] * NUM_TILES
    release = {tile: {(link, index): FIRST_ARRIVAL + 2 * index for link in ("w", "e") for index in range(LINK_WORDS)}
               for tile in range(NUM_TILES)}
    for attempt in range(3):
        for tile, body in enumerate(bodies):
            body.first.fifo_release = release[tile]
            firsts[tile] = schedule_first(tile, 100 * tile + attempt)
        release, late = halo_arrivals(bodies, firsts)
        log("  segment up to p.Ap, pass %d: partial at cycle %s, %d halo words late"
            % (attempt + 1, " ".join(str(psum_cycle(state, cluster.TAG_ALPHA)) for state in firsts), late))
        if not late:
            break

    # the latest partial sets alpha for every tile, so give the slowest tile more trials
    for attempt in range(EXTRA_ROUNDS):
        cycles = [psum_cycle(state, cluster.TAG_ALPHA) for state in firsts]
        tile = cycles.index(max(cycles))
        bodies[tile].first.fifo_release = release[tile]
        kept = firsts[tile]
        firsts[tile] = schedule_first(tile, 1000 + 100 * tile + attempt)
        _, late = halo_arrivals(bodies, firsts)
        if late or psum_cycle(firsts[tile], cluster.TAG_ALPHA) >= cycles[tile]:
            firsts[tile] = kept
            for item in kept.placed:
                if item.op is not None:
                    item.op.position = item.position
    log("  segment up to p.Ap, after %d more rounds for the slowest tile: partial at cycle %s"
        % (EXTRA_ROUNDS, " ".join(str(psum_cycle(state, cluster.TAG_ALPHA)) for state in firsts)))
    alpha = max(psum_cycle(state, cluster.TAG_ALPHA) for state in firsts) + latencies["alpha"]

    # segment from alpha, twice, so that every tile expects the latest r.r
    def schedule_second(tile, seed, floor):
        body = bodies[tile]
        start = firsts[tile].copy()
        start.releases["alpha"] = alpha
        body.second.release_floor = floor

        def score(state):
            end = state.placed[-1].issue + 1
            return (max(end, state.releases["beta next"]), state.releases["beta next"], len(state.placed))

        return best_schedule(body.second, start, trials, seed, score, chains=(3, 4, 4, 5, 6))

    floor = {}
    seconds = [None] * NUM_TILES
    for attempt in range(2):
        for tile in range(NUM_TILES):
            seconds[tile] = schedule_second(tile, 100 * tile + 50 + attempt, floor)
        floor = {group: max(state.releases[group] for state in seconds) for group in ("rrv", "beta next")}

    # the latest r.r partial sets beta for every tile, so give the slowest tile more trials
    for attempt in range(EXTRA_ROUNDS):
        partials = [psum_cycle(state, cluster.TAG_BETA) for state in seconds]
        tile = partials.index(max(partials))
        others = {group: max(state.releases[group] for index, state in enumerate(seconds) if index != tile)
                  for group in ("rrv", "beta next")}
        kept = seconds[tile]
        seconds[tile] = schedule_second(tile, 1050 + 100 * tile + attempt, others)
        if psum_cycle(seconds[tile], cluster.TAG_BETA) >= partials[tile]:
            seconds[tile] = kept
    floor = {group: max(state.releases[group] for state in seconds) for group in ("rrv", "beta next")}
    cycles = [max(state.placed[-1].issue + 1, floor["beta next"]) for state in seconds]
    log("  segment from alpha: alpha at cycle %d, r.r partial at cycle %s, iteration %s cycles"
        % (alpha, " ".join(str(psum_cycle(state, cluster.TAG_BETA)) for state in seconds),
           " ".join(str(cycle) for cycle in cycles)))
    return bodies, seconds, max(cycles)


def listing(problem, tile, preloop, body_state, command):
    header = ["; CG solver for tile %d, generated by model/gen_cg.py, do not edit" % tile,
              "; command: %s" % command,
              "; grid %d x %d, %d points of this tile" % (problem.nx, problem.rows, len(problem.points(tile)))]
    tail = ["    nop.pop  %-44s ; %s" % ("", "drop the last beta"),
            "    halt"]
    items = body_state.placed
    for padding in range(asm.LATENCY):
        lines = (header + [item.line() for item in preloop.placed] + ["loop:"] + [item.line() for item in items[:-1]]
                 + ["    nop      %-44s ; %s" % ("", "wait for latency across the loop")] * padding
                 + [items[-1].line(), "done:"] + tail)
        text = "\n".join(lines) + "\n"
        program = asm.assemble(text, "tile%d.s" % tile)
        report = asm.check_program(program)
        if not report.violations:
            return text, program, report
    raise RuntimeError("tile %d: %s" % (tile, "; ".join(report.violations)))


def initial_image(problem, tile, layout, tolerance):
    image = [0] * asm.OMEM_WORDS
    for point in problem.points(tile):
        image[layout.r[point]] = fp32.from_fraction(problem.rhs[point])
    for address in layout.four:
        image[address] = fp32.from_fraction(4)
    image[layout.tolerance] = tolerance
    return image


def generate(problem, depth, command, trials, network_delay, log=print):
    rhs_norm = sum(value * value for value in problem.rhs.values())
    tolerance = fp32.from_fraction(Fraction(problem.epsilon) ** 2 * rhs_norm)
    latencies = return_latencies(network_delay)
    layouts = [Layout(problem, tile) for tile in range(NUM_TILES)]

    # first r.r, then the loop
    preloops = []
    for tile in range(NUM_TILES):
        segment = build_preloop(problem, tile, layouts[tile], latencies)
        preloops.append(best_schedule(segment, State(), trials, 7 + tile,
                                      lambda state: (psum_cycle(state, cluster.TAG_KEEP), len(state.placed)),
                                      chains=(5, 6, 7, 8)))
    bodies, body_states, iteration = schedule_tiles(problem, layouts, latencies, trials, log)

    listings, programs, reports = [], [], []
    for tile in range(NUM_TILES):
        assign_pops(body_states[tile].placed, {"beta", "alpha", "rrv"})
        text, program, report = listing(problem, tile, preloops[tile], body_states[tile], command)
        listings.append(text)
        programs.append(program)
        reports.append(report)
    images = [initial_image(problem, tile, layouts[tile], tolerance) for tile in range(NUM_TILES)]

    model = cluster.Cluster(programs, images, depth, record_trace=True)
    model.run()
    timings = {delay: estimate.estimate(programs, [tile.trace for tile in model.tiles], depth, network_delay=delay)
               for delay in estimate.NETWORK_DELAYS}
    return layouts, listings, programs, reports, images, model, timings, iteration


def check_solution(problem, layouts, model):
    """Compare the FP32 result with float64 CG and return (error, float64 iterations, model iterations)."""
    x64, iterations64 = problem.solve_float64(problem.epsilon)
    exact, _ = problem.solve_float64(1e-12)
    error = 0.0
    scale = 0.0
    for tile in range(NUM_TILES):
        for point in problem.points(tile):
            value = fp32.to_float(model.tiles[tile].omem[layouts[tile].x[point]])
            error += (value - exact[point]) ** 2
            scale += exact[point] ** 2
    iterations = sum(1 for word in model.net if word >> 32 == cluster.TAG_ALPHA)
    return math.sqrt(error / scale), iterations64, iterations


def write_outputs(folder, problem, layouts, listings, programs, images, model, command, summary):
    os.makedirs(folder, exist_ok=True)
    header = ["generated by model/gen_cg.py, do not edit", "command: " + command]
    for tile in range(NUM_TILES):
        with open(os.path.join(folder, "tile%d.s" % tile), "w") as handle:
            handle.write(listings[tile])
    cluster.write_case(folder, model, programs, images, header, "all")
    cluster.write_counts(folder, model, {}, header)
    for tile in range(NUM_TILES):
        cluster.write_lines(os.path.join(folder, "tile%d.omem.hex" % tile), header,
                            ["%08x" % word for word in images[tile]])
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("# generated by model/gen_cg.py, do not edit\n# command: %s\n" % command)
        for key, value in summary:
            handle.write("%s %s\n" % (key, value))
        for tile in range(NUM_TILES):
            handle.write("x_words_tile%d %s\n" % (tile, " ".join("0x%03x" % layouts[tile].x[point]
                                                                 for point in problem.points(tile))))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the CG workload case.")
    parser.add_argument("-o", "--output", default=DEFAULT_OUTPUT, help="case folder")
    parser.add_argument("--rows", type=int, default=DEFAULT_ROWS, help="grid rows")
    parser.add_argument("--columns", default=",".join(str(count) for count in DEFAULT_COLUMNS),
                        help="grid columns of each tile, west to east")
    parser.add_argument("--ghosts", type=int, default=DEFAULT_GHOSTS,
                        help="points of the next column in of which each edge tile keeps a ghost p")
    parser.add_argument("--epsilon", type=float, default=DEFAULT_EPSILON,
                        help="stop when |r| < epsilon |b|")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED, help="seed of the right-hand side")
    parser.add_argument("--trials", type=int, default=DEFAULT_TRIALS, help="scheduling trials per segment")
    parser.add_argument("--network-delay", type=int, default=estimate.DEFAULT_NETWORK_DELAY,
                        help="network return delay the schedule expects")
    parser.add_argument("--search", action="store_true", help="estimate a set of grid shapes and stop")
    args = parser.parse_args(argv)
    depth = asm.check_package()
    command = " ".join(["python3 model/gen_cg.py"] + (argv if argv is not None else sys.argv[1:]))

    if args.search:
        print("rows columns points words iterations cycles issue")
        for rows, columns in SEARCH_SHAPES:
            problem = Problem(rows, columns, args.seed, args.epsilon, args.ghosts)
            try:
                result = generate(problem, depth, command, args.trials, args.network_delay, log=lambda text: None)
            except (RuntimeError, ValueError, cluster.Deadlock) as error:
                print("%4d %s  failed: %s" % (rows, columns, error))
                continue
            programs, model, timings = result[2], result[5], result[6]
            timing = timings[estimate.DEFAULT_NETWORK_DELAY]
            iterations = sum(1 for word in model.net if word >> 32 == cluster.TAG_ALPHA)
            print("%4d %-16s %6d %5d %10d %6d %5.1f%%"
                  % (rows, ",".join(str(count) for count in columns), rows * sum(columns) // NUM_TILES,
                     max(len(program.code) for program in programs), iterations,
                     max(tile.active for tile in timing), 100 * min(estimate.issue_rates(timing))))
        return 0

    columns = [int(count) for count in args.columns.split(",")]
    problem = Problem(args.rows, columns, args.seed, args.epsilon, args.ghosts)
    print("generating CG for a %d x %d grid, %s points per tile"
          % (problem.nx, problem.rows, ", ".join(str(len(problem.points(tile))) for tile in range(NUM_TILES))))
    layouts, listings, programs, reports, images, model, timings, iteration = generate(
        problem, depth, command, args.trials, args.network_delay)
    words = max(len(program.code) for program in programs)
    for tile, report in enumerate(reports):
        print("tile %d: %d control words, rules met, %d bank conflict cycles" % (tile, len(programs[tile].code),
                                                                                report.bank_extra))

    # check the program against float64 CG
    error, iterations64, iterations = check_solution(problem, layouts, model)
    print("model: %d iterations, float64 CG: %d iterations, relative error of x %.2e"
          % (iterations, iterations64, error))
    failures = []
    if words > asm.CMEM_WORDS:
        failures.append("program of %d words exceeds cmem" % words)
    if error > 1e-2:
        failures.append("x differs from the float64 solution by %.2e" % error)
    if abs(iterations - iterations64) > 3:
        failures.append("iteration count %d far from float64 CG's %d" % (iterations, iterations64))

    # estimate at the testbench's shortest, mean and longest network delay
    rates = {}
    for delay, timing in sorted(timings.items()):
        print("network delay %d cycles:" % delay)
        for line in estimate.summary(timing):
            print("  " + line)
        rates[delay] = min(estimate.issue_rates(timing))
        print("  estimated issue %.1f%% (lowest tile), %d cycles"
              % (100 * rates[delay], max(tile.active for tile in timing)))
    timing = timings[estimate.DEFAULT_NETWORK_DELAY]
    rate = rates[estimate.DEFAULT_NETWORK_DELAY]
    cycles = max(tile.active for tile in timing)

    # The issue figure is only an estimate, so the case is still written when it falls short.
    if rate < ISSUE_TARGET:
        failures.append("estimated issue %.1f%% below the %.0f%% target" % (100 * rate, 100 * ISSUE_TARGET))
    elif rate < ISSUE_MARGIN:
        print("warning: estimated issue %.1f%% is below the %.0f%% margin over the %.0f%% target"
              % (100 * rate, 100 * ISSUE_MARGIN, 100 * ISSUE_TARGET))
    if max(tile.active for tile in timings[max(timings)]) > CYCLE_BUDGET:
        failures.append("estimated cycles above the budget of %d" % CYCLE_BUDGET)

    summary = [("grid", "%dx%d" % (problem.nx, problem.rows)),
               ("columns_per_tile", ",".join(str(count) for count in columns)),
               ("points_per_tile", ",".join(str(len(problem.points(tile))) for tile in range(NUM_TILES))),
               ("iterations", iterations),
               ("start_pc", 0),
               ("unload_start", 0),
               ("unload_words", asm.OMEM_WORDS),
               ("control_words", words),
               ("link_fifo_depth", depth),
               ("scheduled_iteration_cycles", iteration),
               ("estimated_cycles", cycles),
               ("estimated_issue_pct", "%.1f" % (100 * rate))]
    for delay in sorted(rates):
        summary.append(("estimated_issue_pct_delay%d" % delay, "%.1f" % (100 * rates[delay])))
    write_outputs(args.output, problem, layouts, listings, programs, images, model, command, summary)
    print("wrote %s" % args.output)
    for failure in failures:
        print("error: " + failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
