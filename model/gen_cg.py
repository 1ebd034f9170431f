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
from schedule import Block, Op, RETURN_BROADCAST, RETURN_DIVIDE  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DEFAULT_OUTPUT = os.path.join(ROOT, "tests", "cases", "cg")
NUM_TILES = cluster.NUM_TILES
BANK_WORDS = 256
DEFAULT_ROWS = 4
DEFAULT_COLUMNS = 11
DEFAULT_EPSILON = 1e-4
DEFAULT_SEED = 1
DEFAULT_TRIALS = 40
CYCLE_BUDGET = 20000
ISSUE_TARGET = 0.85
SEARCH_SHAPES = [(3, 14), (3, 16), (4, 10), (4, 11), (4, 12), (5, 9), (5, 10), (6, 8)]


class Problem:
    """2D Poisson problem on an nx by ny grid, zero Dirichlet boundary, split by columns."""

    def __init__(self, rows, columns, seed, epsilon):
        self.rows = rows
        self.columns = list(columns)
        self.starts = [sum(self.columns[:tile]) for tile in range(NUM_TILES)]
        self.nx = sum(self.columns)
        self.epsilon = epsilon
        rng = random.Random(seed)
        self.rhs = {}
        for gx in range(self.nx):
            for y in range(rows):
                self.rhs[(gx, y)] = Fraction(rng.randint(-(1 << 20), 1 << 20), 1 << 20)

    def owner(self, gx):
        for tile in range(NUM_TILES):
            if self.starts[tile] <= gx < self.starts[tile] + self.columns[tile]:
                return tile
        return None

    def points(self, tile):
        return [(self.starts[tile] + column, y) for column in range(self.columns[tile]) for y in range(self.rows)]

    def neighbors(self, point):
        gx, y = point
        result = []
        for other in ((gx, y - 1), (gx, y + 1), (gx - 1, y), (gx + 1, y)):
            if 0 <= other[0] < self.nx and 0 <= other[1] < self.rows:
                result.append(other)
        return result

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

    Banks follow the checkerboard parity of each point (p in bank parity, q in
    the other of banks 0 and 1, r and the A p temporaries in bank 2 + parity,
    x in bank 3 - parity), so that no operation reads two words of one bank and
    operations of alternating parity avoid the bank that W writes.
    """

    def __init__(self, problem, tile, pool_size=8):
        self.next = [0] * 4
        self.p, self.r, self.x, self.q, self.temps = {}, {}, {}, {}, {}
        self.parity = {}
        for point in problem.points(tile):
            parity = (point[0] + point[1]) & 1
            self.parity[point] = parity
            self.p[point] = self.alloc(parity)
            self.q[point] = self.alloc(1 - parity)
            self.r[point] = self.alloc(2 + parity)
            self.x[point] = self.alloc(3 - parity)
            self.temps[point] = [self.alloc(2 + parity) for _ in range(len(problem.neighbors(point)) - 1)]
        self.four = [self.alloc(3 - parity) for parity in (0, 1)]
        self.alpha = [self.alloc(1 - parity) for parity in (0, 1)]
        self.tolerance = self.alloc(3)

        # accumulators: p.Ap reads banks 0 and 1, r.r reads banks 2 and 3
        self.pools = {"pq": [self.alloc(2 + index % 2) for index in range(pool_size)],
                      "rr": [self.alloc(index % 2) for index in range(pool_size)],
                      "rr0": [self.alloc(index % 2) for index in range(pool_size)]}

    def alloc(self, bank):
        if self.next[bank] >= BANK_WORDS:
            raise ValueError("omem bank %d is full" % bank)
        address = (bank << 8) | self.next[bank]
        self.next[bank] += 1
        return address


def ref(address):
    return "r[0x%03x]" % address


def name(point):
    return "%d,%d" % point


def build_preloop(problem, tile, layout):
    block = Block("first r.r")
    block.reduction("rr0", cluster.TAG_KEEP, layout.pools["rr0"], {})
    for point in problem.points(tile):
        block.add(Op("fma {acc}, %s, %s, {addend}" % (ref(layout.r[point]), ref(layout.r[point])),
                     "r.r at %s" % name(point), reads=[layout.r[point]], accumulate="rr0"))
    return block


def build_body(problem, tile, layout, depth, wave):
    block = Block("iteration")
    block.reduction("pq", cluster.TAG_ALPHA, layout.pools["pq"], {"alpha": RETURN_DIVIDE})
    block.reduction("rr", cluster.TAG_BETA, layout.pools["rr"],
                    {"rrv": RETURN_BROADCAST, "beta next": RETURN_DIVIDE - 1})
    block.set_release("beta", 0)
    points = problem.points(tile)
    sequence = {point: index // wave for index, point in enumerate(points)}
    first, last = problem.starts[tile], problem.starts[tile] + problem.columns[tile] - 1

    # send the boundary columns of the new p
    sends = {}
    previous_send = {}
    for point in points:
        links = []
        if point[0] == last and tile + 1 < NUM_TILES:
            links.append("e")
        if point[0] == first and tile > 0:
            links.append("w")
        for link in links:
            op = block.add(Op("fma %s, %s, bcast, %s" % (link, ref(layout.p[point]), ref(layout.r[point])),
                              "send p %s on %s" % (name(point), link),
                              reads=[layout.p[point], layout.r[point]],
                              order=[previous_send[link]] if link in previous_send else [],
                              release="beta", bcast_group="beta", key=-1))
            op.link = link
            op.row = point[1]
            previous_send[link] = op
            sends.setdefault(point, []).append(op)

    # update p = r + beta p
    update_p = {}
    for point in points:
        update_p[point] = block.add(Op("fma %s, %s, bcast, %s" % (ref(layout.p[point]), ref(layout.p[point]),
                                                                    ref(layout.r[point])),
                                       "p at %s" % name(point), reads=[layout.p[point], layout.r[point]],
                                       write=layout.p[point], order=sends.get(point, []),
                                       release="beta", bcast_group="beta", key=sequence[point]))

    # q = A p, halo words straight from the link FIFOs
    last_step = {}
    pops = {"w": [], "e": []}
    for point in points:
        local = [other for other in problem.neighbors(point) if problem.owner(other[0]) == tile]
        halo = [other for other in problem.neighbors(point) if problem.owner(other[0]) != tile]
        steps = local + halo
        targets = layout.temps[point] + [layout.q[point]]
        previous = None
        for step, other in enumerate(steps):
            destination = targets[step]
            if other in local:
                source = ref(layout.p[other])
                reads = [layout.p[other]]
                raw = [update_p[other]]
                order = []
            else:
                link = "w" if other[0] < point[0] else "e"
                source = link
                reads = []
                raw = []
                order = pops[link][-1:]
            if previous is None:
                four = layout.four[layout.parity[point]]
                text = "fma %s, %s, %s, -%s" % (ref(destination), ref(layout.p[point]), ref(four), source)
                reads = reads + [layout.p[point], four]
                raw = raw + [update_p[point]]
            else:
                text = "fma %s, %s, one, -%s" % (ref(destination), ref(targets[step - 1]), source)
                reads = reads + [targets[step - 1]]
                raw = raw + [previous]
            label = "q at %s" % name(point) if step == len(steps) - 1 else "A p step %d at %s" % (step + 1,
                                                                                                name(point))
            previous = block.add(Op(text, label, reads=reads, write=destination, raw=raw, order=order,
                                    key=sequence[point]))
            if other not in local:
                previous.row = other[1]
                pops[link].append(previous)
        last_step[point] = previous

    # hold each send until the partner has room, so that neither side waits on the other
    for sends_of_point in sends.values():
        for op in sends_of_point:
            pop_list = pops[op.link]
            if op.row >= depth:
                op.order.append(pop_list[op.row - depth])

    # p.Ap partial
    for point in points:
        block.add(Op("fma {acc}, %s, %s, {addend}" % (ref(layout.p[point]), ref(layout.q[point])),
                     "p.Ap at %s" % name(point), reads=[layout.p[point], layout.q[point]],
                     raw=[last_step[point], update_p[point]], accumulate="pq", key=sequence[point]))

    # keep alpha in omem for the x update, one copy for each parity
    copies = [block.add(Op("fma %s, bcast, one, zero" % ref(address), "keep alpha", write=address,
                           release="alpha", bcast_group="alpha", key=-1)) for address in layout.alpha]
    alpha_readers = list(copies)

    # r = r - alpha q and its r.r partial
    update_r = {}
    for point in points:
        update_r[point] = block.add(Op("fma %s, -%s, bcast, %s" % (ref(layout.r[point]), ref(layout.q[point]),
                                                                   ref(layout.r[point])),
                                       "r at %s" % name(point), reads=[layout.q[point], layout.r[point]],
                                       write=layout.r[point], raw=[last_step[point]],
                                       release="alpha", bcast_group="alpha", key=sequence[point]))
        alpha_readers.append(update_r[point])
    for point in points:
        block.add(Op("fma {acc}, %s, %s, {addend}" % (ref(layout.r[point]), ref(layout.r[point])),
                     "r.r at %s" % name(point), reads=[layout.r[point]], raw=[update_r[point]],
                     accumulate="rr", key=sequence[point]))

    # x = x + alpha p fills the reduction waits
    for point in points:
        alpha = layout.alpha[layout.parity[point]]
        block.add(Op("fma %s, %s, %s, %s" % (ref(layout.x[point]), ref(layout.p[point]), ref(alpha),
                                             ref(layout.x[point])),
                     "x at %s" % name(point), reads=[layout.p[point], alpha, layout.x[point]],
                     write=layout.x[point], raw=[copies[layout.parity[point]]], key=len(points) + sequence[point],
                     filler=True))

    # test r.r against the tolerance and loop
    test = block.add(Op("fmas none, bcast, one, -%s" % ref(layout.tolerance), "test r.r against the tolerance",
                        reads=[layout.tolerance], release="rrv", bcast_group="rrv", key=-1))
    test.after_all = alpha_readers
    loop = block.add(Op("brp loop", "loop while r.r is at or above the tolerance", sink=True,
                        release="beta next"))
    loop.after_all = [test]
    return block


def emit(problem, tile, depth, command, trials):
    """Schedule one tile's program, keeping the trial with the shortest iteration."""
    rng = random.Random(1000 + tile)
    best = None
    for trial in range(trials):
        if trial == 0:
            pool_size, wave, policy = 8, problem.columns[tile] * problem.rows, {}
        else:
            pool_size = rng.choice((6, 8))
            wave = rng.choice((1, 2, 4, problem.rows, 2 * problem.rows, problem.columns[tile] * problem.rows))
            policy = {"products_first": rng.random() < 0.7, "accumulator_by_issue": rng.random() < 0.3,
                      "jitter": rng.choice((0.0, 0.5, 2.0, 6.0)), "filler_delay": rng.choice((0, 1, 2, 4))}
        layout = Layout(problem, tile, pool_size)
        preloop = build_preloop(problem, tile, layout).schedule()
        body = build_body(problem, tile, layout, depth, wave).schedule(policy=policy, rng=rng)
        words = len(preloop) + len(body) + 2
        if words > asm.CMEM_WORDS:
            continue
        score = (body[-1].issue, words)
        if best is None or score < best[0]:
            best = (score, layout, preloop, body)
    if best is None:
        raise RuntimeError("tile %d: no schedule fits %d control words" % (tile, asm.CMEM_WORDS))
    _, layout, preloop, body = best

    tail = ["    nop.pop  %-44s ; %s" % ("", "drop the last beta"),
            "    halt"]
    header = ["; CG solver for tile %d, generated by model/gen_cg.py, do not edit" % tile,
              "; command: %s" % command,
              "; grid %d x %d, columns %d to %d of this tile"
              % (problem.nx, problem.rows, problem.starts[tile], problem.starts[tile] + problem.columns[tile] - 1)]

    # pad the loop if a value written late is read too early in the next pass
    for padding in range(asm.LATENCY):
        lines = (header + [item.line() for item in preloop] + ["loop:"] + [item.line() for item in body[:-1]]
                 + ["    nop      %-44s ; %s" % ("", "wait for latency across the loop")] * padding
                 + [body[-1].line(), "done:"] + tail)
        text = "\n".join(lines) + "\n"
        program = asm.assemble(text, "tile%d.s" % tile)
        report = asm.check_program(program, depth=depth)
        if not report.violations:
            return text, program, report, layout
    raise RuntimeError("tile %d: %s" % (tile, "; ".join(report.violations)))


def initial_image(problem, tile, layout, tolerance):
    image = [0] * asm.OMEM_WORDS
    for point in problem.points(tile):
        image[layout.r[point]] = fp32.from_fraction(problem.rhs[point])
    for address in layout.four:
        image[address] = fp32.from_fraction(4)
    image[layout.tolerance] = tolerance
    return image


def generate(rows, columns, epsilon, seed, depth, command, trials):
    problem = Problem(rows, [columns] * NUM_TILES, seed, epsilon)
    rhs_norm = sum(value * value for value in problem.rhs.values())
    tolerance = fp32.from_fraction(Fraction(epsilon) ** 2 * rhs_norm)
    layouts, listings, programs, reports = [], [], [], []
    for tile in range(NUM_TILES):
        text, program, report, layout = emit(problem, tile, depth, command, trials)
        layouts.append(layout)
        listings.append(text)
        programs.append(program)
        reports.append(report)
    images = [initial_image(problem, tile, layouts[tile], tolerance) for tile in range(NUM_TILES)]

    model = cluster.Cluster(programs, images, depth, record_trace=True)
    model.run()
    timing = estimate.estimate(programs, [tile.trace for tile in model.tiles], depth)
    return problem, layouts, listings, programs, reports, images, model, timing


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


def write_outputs(folder, problem, layouts, listings, programs, images, model, timing, command, summary):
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


def evaluate(rows, columns, epsilon, seed, depth, command, trials):
    result = generate(rows, columns, epsilon, seed, depth, command, trials)
    problem, layouts, listings, programs, reports, images, model, timing = result
    words = max(len(program.code) for program in programs)
    rate = min(estimate.issue_rates(timing))
    cycles = max(tile.halt_cycle for tile in timing)
    return result, words, rate, cycles


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the CG workload case.")
    parser.add_argument("-o", "--output", default=DEFAULT_OUTPUT, help="case folder")
    parser.add_argument("--rows", type=int, default=DEFAULT_ROWS, help="grid rows")
    parser.add_argument("--columns", type=int, default=DEFAULT_COLUMNS, help="grid columns per tile")
    parser.add_argument("--epsilon", type=float, default=DEFAULT_EPSILON,
                        help="stop when |r| < epsilon |b|")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED, help="seed of the right-hand side")
    parser.add_argument("--trials", type=int, default=DEFAULT_TRIALS, help="scheduling trials per tile")
    parser.add_argument("--search", action="store_true", help="estimate a set of grid shapes and stop")
    args = parser.parse_args(argv)
    depth = asm.check_package()
    command = " ".join(["python3 model/gen_cg.py"] + (argv if argv is not None else sys.argv[1:]))

    if args.search:
        print("rows columns points words iterations cycles issue")
        for rows, columns in SEARCH_SHAPES:
            try:
                result, words, rate, cycles = evaluate(rows, columns, args.epsilon, args.seed, depth, command,
                                                       args.trials)
            except (RuntimeError, ValueError, cluster.Deadlock) as error:
                print("%4d %7d  failed: %s" % (rows, columns, error))
                continue
            iterations = sum(1 for word in result[6].net if word >> 32 == cluster.TAG_ALPHA)
            print("%4d %7d %6d %5d %10d %6d %5.1f%%" % (rows, columns, rows * columns, words, iterations,
                                                       cycles, 100 * rate))
        return 0

    print("generating CG for a %d x %d grid, %d columns per tile" % (args.columns * NUM_TILES, args.rows,
                                                                      args.columns))
    result, words, rate, cycles = evaluate(args.rows, args.columns, args.epsilon, args.seed, depth, command,
                                           args.trials)
    problem, layouts, listings, programs, reports, images, model, timing = result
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

    for line in estimate.summary(timing):
        print(line)
    print("estimated issue %.1f%% (lowest tile), %d cycles" % (100 * rate, cycles))

    # The issue figure is only an estimate, so a shortfall is reported and the case is still written.
    if rate < ISSUE_TARGET:
        print("warning: estimated issue %.1f%% is below the %.0f%% target" % (100 * rate, 100 * ISSUE_TARGET))
    if cycles > CYCLE_BUDGET:
        failures.append("estimated %d cycles above the budget of %d" % (cycles, CYCLE_BUDGET))

    summary = [("grid", "%dx%d" % (problem.nx, problem.rows)),
               ("columns_per_tile", args.columns),
               ("points_per_tile", args.columns * args.rows),
               ("iterations", iterations),
               ("start_pc", 0),
               ("unload_start", 0),
               ("unload_words", asm.OMEM_WORDS),

               ("control_words", words),
               ("link_fifo_depth", depth),
               ("estimated_cycles", cycles),
               ("estimated_issue_pct", "%.1f" % (100 * rate))]
    write_outputs(args.output, problem, layouts, listings, programs, images, model, timing, command, summary)
    print("wrote %s" % args.output)
    for failure in failures:
        print("error: " + failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
