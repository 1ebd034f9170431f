#!/usr/bin/env python3
# Cycle estimate of a cluster run

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm  # noqa: E402
import cluster  # noqa: E402

# Tile pipeline, in cycles after issue
WRITE_STAGE = 6
PSUM_REGISTER = 7
LINK_TO_ISSUE = 8
CREDIT_RETURN = 2
DIVIDE_HOLD = 26
DIVIDE_WRITE = 25 + WRITE_STAGE

# Reduction and network, in edges
REDUCE_EDGES = 8
BENCH_SAMPLE = 1
RETURN_REGISTER = 1
VALUE_EDGES = 3
QUOTIENT_EDGES = 14

# The testbench returns each sum 2 to 8 cycles after it takes it.
NETWORK_DELAYS = (2, 5, 8)
DEFAULT_NETWORK_DELAY = 5

HOLD_KINDS = ("fifo", "bcast", "credit", "bank", "branch", "divide")


def return_latency(tag, network_delay=DEFAULT_NETWORK_DELAY):
    """Cycles from a partial's issue to the first issue that can use each broadcast word it causes."""
    accept = PSUM_REGISTER + REDUCE_EDGES + BENCH_SAMPLE + network_delay + RETURN_REGISTER
    if tag == cluster.TAG_ALPHA:
        return [accept + QUOTIENT_EDGES]
    if tag == cluster.TAG_BETA:
        return [accept + VALUE_EDGES, accept + QUOTIENT_EDGES]
    return [accept + VALUE_EDGES]


class TileTiming:
    def __init__(self, index, program, trace, depth):
        self.index = index
        self.code = program.code
        self.trace = trace
        self.position = 0
        self.start = index
        self.enter = index + 2
        self.done = None
        self.divide_until = 0
        self.fmas_issue = -100
        self.issued = 0
        self.first_issue = None
        self.halt_cycle = None
        self.last_write = 0
        self.holds = {kind: 0 for kind in HOLD_KINDS}
        self.hold_pcs = {}
        self.fifo_arrivals = {name: deque() for name in cluster.LINKS}
        self.credit_returns = {name: deque() for name in cluster.LINKS}
        self.credit_count = {name: depth for name in cluster.LINKS}
        self.psum_credits = asm.PKG["PSUM_FIFO_DEPTH"]
        self.psum_returns = deque()
        self.bcast_arrivals = deque()
        self.writes = {}
        self.issue_cycles = []

    @property
    def active(self):
        return self.halt_cycle - self.start


def available(queue, cycle):
    return sum(1 for when in queue if when <= cycle)


def serve_sources(inst, done, written_bank):
    """Sources read this cycle in the order A, B, C, one word a bank, none from the bank that W writes."""
    fields = inst.sources()
    pending = [index for index, field in enumerate(fields) if not field & asm.KIND and index not in done]
    served = []
    for index in pending:
        bank, offset = fields[index] >> 8, fields[index] & 0xFF
        if bank == written_bank:
            continue
        earlier = [other for other in pending if other < index and fields[other] >> 8 == bank]
        if earlier and fields[earlier[0]] & 0xFF != offset:
            continue
        served.append(index)
    return served, len(served) == len(pending)


def estimate(programs, traces, depth=asm.LINK_FIFO_DEPTH, edge_inputs=None, network_delay=DEFAULT_NETWORK_DELAY,
             limit=1_000_000):
    """Replay each tile's executed instructions against the stage and hold rules of the RTL."""
    tiles = [TileTiming(index, programs[index], traces[index], depth) for index in range(cluster.NUM_TILES)]
    for tile in tiles:
        for name in cluster.LINKS:
            if cluster.neighbor(tile.index, name) is None:
                words = (edge_inputs or {}).get(cluster.edge_name(tile.index, name), [])
                tile.fifo_arrivals[name].extend([0] * len(words))
    partials = [deque() for _ in tiles]
    reduction_free = 0
    cycle = 0

    while not all(tile.halt_cycle is not None for tile in tiles):
        cycle += 1
        if cycle > limit:
            raise RuntimeError("estimate did not finish in %d cycles" % limit)

        # form sums and schedule their broadcasts
        while all(partials):
            loaded = max(queue[0][0] for queue in partials)
            tag = partials[0][0][1]
            for index, queue in enumerate(partials):
                queue.popleft()
                tiles[index].psum_returns.append(loaded + 2)
            accept = max(loaded + REDUCE_EDGES + BENCH_SAMPLE + network_delay + RETURN_REGISTER, reduction_free)
            offsets = [latency - (PSUM_REGISTER + REDUCE_EDGES + BENCH_SAMPLE + network_delay + RETURN_REGISTER)
                       for latency in return_latency(tag, network_delay)]
            reduction_free = accept + offsets[-1] + 1
            for tile in tiles:
                tile.bcast_arrivals.extend(accept + offset for offset in offsets)

        for tile in tiles:
            if tile.halt_cycle is not None or cycle < tile.enter:
                continue
            pc = tile.trace[tile.position]
            inst = tile.code[pc]
            if tile.done is None:
                tile.done = set()

            # return credits
            for name in cluster.LINKS:
                while tile.credit_returns[name] and tile.credit_returns[name][0] <= cycle:
                    tile.credit_returns[name].popleft()
                    tile.credit_count[name] += 1
            while tile.psum_returns and tile.psum_returns[0] <= cycle:
                tile.psum_returns.popleft()
                tile.psum_credits += 1

            # sources are read while D holds for any reason
            served, all_read = serve_sources(inst, tile.done, tile.writes.get(cycle))
            tile.done.update(served)

            # first hold that applies
            hold = None
            if cycle < tile.divide_until:
                hold = "divide"
            elif inst.opcode in (asm.OP_BRN, asm.OP_BRP) and cycle - tile.fmas_issue <= WRITE_STAGE:
                hold = "branch"
            if hold is None:
                for name, count in inst.fifo_counts().items():
                    if available(tile.fifo_arrivals[name], cycle) < count:
                        hold = "fifo"
            if hold is None and (inst.reads_bcast() or inst.pop) and available(tile.bcast_arrivals, cycle) == 0:
                hold = "bcast"
            port = inst.send_port()
            if hold is None and port is not None:
                if port[0] == "link" and tile.credit_count[port[1]] == 0:
                    hold = "credit"
                if port[0] == "psum" and tile.psum_credits == 0:
                    hold = "credit"
            if hold is None and not all_read:
                hold = "bank"
            if hold is not None:
                tile.holds[hold] += 1
                tile.hold_pcs[(pc, hold)] = tile.hold_pcs.get((pc, hold), 0) + 1
                continue

            # issue
            tile.done = None
            tile.issue_cycles.append(cycle)
            for name, count in inst.fifo_counts().items():
                for _ in range(count):
                    tile.fifo_arrivals[name].popleft()
                other = cluster.neighbor(tile.index, name)
                if other is not None:
                    tiles[other[0]].credit_returns[other[1]].append(cycle + CREDIT_RETURN)
            if inst.pop:
                tile.bcast_arrivals.popleft()
            if inst.is_multiply_add():
                tile.issued += 1
                if tile.first_issue is None:
                    tile.first_issue = cycle
                done = cycle + (DIVIDE_WRITE if inst.opcode == asm.OP_DIV else WRITE_STAGE)
                tile.last_write = max(tile.last_write, done)
                if inst.writes() is not None:
                    tile.writes[done] = inst.writes() >> 8
                if port is not None and port[0] == "link":
                    tile.credit_count[port[1]] -= 1
                    other = cluster.neighbor(tile.index, port[1])
                    if other is not None:
                        tiles[other[0]].fifo_arrivals[other[1]].append(cycle + LINK_TO_ISSUE)
                    else:
                        tile.credit_returns[port[1]].append(cycle + LINK_TO_ISSUE + CREDIT_RETURN)
                elif port is not None:
                    tile.psum_credits -= 1
                    partials[tile.index].append((cycle + PSUM_REGISTER, port[2]))
                if inst.opcode == asm.OP_FMAS:
                    tile.fmas_issue = cycle
                if inst.opcode == asm.OP_DIV:
                    tile.divide_until = cycle + DIVIDE_HOLD
            tile.position += 1
            tile.enter = cycle + 1
            if inst.opcode == asm.OP_HALT:
                tile.halt_cycle = max(cycle, tile.last_write, tile.divide_until) + 1
    return tiles


def summary(tiles):
    lines = []
    for tile in tiles:
        lines.append("tile %d: %d issued in %d cycles, issue %.1f%%, holds %s"
                     % (tile.index, tile.issued, tile.active, 100.0 * tile.issued / tile.active,
                        ", ".join("%s %d" % (kind, tile.holds[kind]) for kind in HOLD_KINDS)))
    return lines


def issue_rates(tiles):
    return [tile.issued / tile.active for tile in tiles]


def run_case(folder, network_delay=DEFAULT_NETWORK_DELAY):
    programs, images, edge_inputs = cluster.load_case(folder)
    model = cluster.Cluster(programs, images, edge_inputs=edge_inputs, record_trace=True)
    model.run()
    return estimate(programs, [tile.trace for tile in model.tiles], edge_inputs=edge_inputs,
                    network_delay=network_delay)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Estimate the cycles and issue rate of a case folder.")
    parser.add_argument("folder")
    parser.add_argument("--network-delay", type=int, action="append",
                        help="cycles the network takes to return a sum (default %s)"
                        % ", ".join(str(delay) for delay in NETWORK_DELAYS))
    parser.add_argument("--holds", action="store_true", help="list the hold cycles by instruction")
    args = parser.parse_args(argv)
    for delay in args.network_delay or NETWORK_DELAYS:
        print("network delay %d cycles" % delay)
        tiles = run_case(args.folder, delay)
        for line in summary(tiles):
            print("  " + line)
            if args.holds:
                tile = tiles[int(line.split()[1].rstrip(":"))]
                for (pc, kind), count in sorted(tile.hold_pcs.items()):
                    print("    cmem %3d %-6s %5d  %s" % (pc, kind, count, asm.disassemble(tile.code[pc].word)))
        print("  estimated issue %.1f%% (lowest tile), %d cycles" % (100.0 * min(issue_rates(tiles)),
                                                                   max(tile.active for tile in tiles)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
