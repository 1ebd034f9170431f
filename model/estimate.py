#!/usr/bin/env python3
# Cycle estimate of a cluster run

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm  # noqa: E402
import cluster  # noqa: E402

# Pipeline and partition latencies in cycles
WRITE_STAGE = 6
DIVIDE_HOLD = 26
DIVIDE_WRITE = 25 + WRITE_STAGE
LINK_TO_ISSUE = WRITE_STAGE + 2
CREDIT_RETURN = 2
PSUM_TO_NET = 8
NETWORK_ROUND_TRIP = 2
ACTION_BROADCAST = 4
ACTION_DIVIDE = 16
BCAST_TO_ISSUE = 1
HOLD_KINDS = ("fifo", "bcast", "credit", "bank", "branch", "divide")


class TileTiming:
    def __init__(self, index, program, trace):
        self.index = index
        self.code = program.code
        self.trace = trace
        self.position = 0
        self.enter = 1
        self.divide_until = 0
        self.fmas_issue = -100
        self.access_cycles = 0
        self.issued = 0
        self.halt_cycle = None
        self.last_write = 0
        self.holds = {kind: 0 for kind in HOLD_KINDS}
        self.fifo_arrivals = {name: deque() for name in cluster.LINKS}
        self.credits = {name: deque() for name in cluster.LINKS}
        self.credit_count = {}
        self.psum_credits = asm.PKG["PSUM_FIFO_DEPTH"]
        self.psum_returns = deque()
        self.bcast_arrivals = deque()
        self.writes = {}


def available(queue, cycle):
    return sum(1 for when in queue if when <= cycle)


def estimate(programs, traces, depth=asm.LINK_FIFO_DEPTH, edge_inputs=None, limit=1_000_000):
    """Replay each tile's executed instructions against the stage and hold rules."""
    tiles = [TileTiming(index, programs[index], traces[index]) for index in range(cluster.NUM_TILES)]
    for tile in tiles:
        for name in cluster.LINKS:
            tile.credit_count[name] = depth
            if cluster.neighbor(tile.index, name) is None:
                words = (edge_inputs or {}).get(cluster.edge_name(tile.index, name), [])
                tile.fifo_arrivals[name].extend([0] * len(words))
    partials = [deque() for _ in tiles]
    returned = deque()
    reduction_free = 0
    cycle = 0

    while not all(tile.halt_cycle is not None for tile in tiles):
        cycle += 1
        if cycle > limit:
            raise RuntimeError("estimate did not finish in %d cycles" % limit)

        # form sums and schedule their broadcasts
        while all(partials):
            ready = max(queue[0][0] for queue in partials)
            tag = partials[0][0][1]
            for index, queue in enumerate(partials):
                queue.popleft()
                tiles[index].psum_returns.append(ready + 1)
            returned.append((ready + PSUM_TO_NET + NETWORK_ROUND_TRIP, tag))
        while returned:
            arrival, tag = returned.popleft()
            start = max(arrival, reduction_free)
            if tag in (cluster.TAG_BROADCAST, cluster.TAG_KEEP):
                times = [start + ACTION_BROADCAST]
            elif tag == cluster.TAG_ALPHA:
                times = [start + ACTION_DIVIDE]
            else:
                times = [start + ACTION_BROADCAST, start + ACTION_DIVIDE]
            reduction_free = times[-1]
            for tile in tiles:
                tile.bcast_arrivals.extend(when + BCAST_TO_ISSUE for when in times)

        for tile in tiles:
            if tile.halt_cycle is not None or cycle < tile.enter:
                continue
            pc = tile.trace[tile.position]
            inst = tile.code[pc]

            # return credits
            for name in cluster.LINKS:
                while tile.credits[name] and tile.credits[name][0] <= cycle:
                    tile.credits[name].popleft()
                    tile.credit_count[name] += 1
            while tile.psum_returns and tile.psum_returns[0] <= cycle:
                tile.psum_returns.popleft()
                tile.psum_credits += 1

            # find the first hold that applies
            hold = None
            if cycle < tile.divide_until:
                hold = "divide"
            elif inst.opcode in (asm.OP_BRN, asm.OP_BRP) and cycle - tile.fmas_issue <= WRITE_STAGE:
                hold = "branch"
            else:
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
                if hold is None:
                    reads = inst.reads()
                    banks = {field >> 8 for field in reads}
                    written = tile.writes.get(cycle)
                    if written is not None and written in banks:
                        hold = "bank"
                    else:
                        extra = len(set(reads)) - len(banks)
                        if tile.access_cycles < extra:
                            tile.access_cycles += 1
                            hold = "bank"
            if hold is not None:
                tile.holds[hold] += 1
                continue

            # issue
            tile.access_cycles = 0
            for name, count in inst.fifo_counts().items():
                for _ in range(count):
                    tile.fifo_arrivals[name].popleft()
                other = cluster.neighbor(tile.index, name)
                if other is not None:
                    tiles[other[0]].credits[other[1]].append(cycle + CREDIT_RETURN)
            if inst.pop:
                tile.bcast_arrivals.popleft()
            if inst.is_multiply_add():
                tile.issued += 1
                done = cycle + (DIVIDE_WRITE if inst.opcode == asm.OP_DIV else WRITE_STAGE)
                tile.last_write = max(tile.last_write, done)
                if inst.writes() is not None:
                    tile.writes[done] = inst.writes() >> 8
                port = inst.send_port()
                if port is not None and port[0] == "link":
                    tile.credit_count[port[1]] -= 1
                    other = cluster.neighbor(tile.index, port[1])
                    if other is not None:
                        tiles[other[0]].fifo_arrivals[other[1]].append(cycle + LINK_TO_ISSUE)
                    else:
                        tile.credits[port[1]].append(cycle + LINK_TO_ISSUE + CREDIT_RETURN)
                elif port is not None:
                    tile.psum_credits -= 1
                    partials[tile.index].append((done, port[2]))
                if inst.opcode == asm.OP_FMAS:
                    tile.fmas_issue = cycle
                if inst.opcode == asm.OP_DIV:
                    tile.divide_until = cycle + DIVIDE_HOLD
            tile.position += 1
            tile.enter = cycle + 1
            if inst.opcode == asm.OP_HALT:
                tile.halt_cycle = max(cycle, tile.last_write, tile.divide_until)
    return tiles


def summary(tiles):
    lines = []
    for tile in tiles:
        active = tile.halt_cycle
        lines.append("tile %d: %d issued in %d cycles, issue %.1f%%, holds %s"
                     % (tile.index, tile.issued, active, 100.0 * tile.issued / active,
                        ", ".join("%s %d" % (kind, tile.holds[kind]) for kind in HOLD_KINDS)))
    return lines


def issue_rates(tiles):
    return [tile.issued / tile.halt_cycle for tile in tiles]


def run_case(folder):
    programs, images, edge_inputs = cluster.load_case(folder)
    model = cluster.Cluster(programs, images, edge_inputs=edge_inputs, record_trace=True)
    model.run()
    return estimate(programs, [tile.trace for tile in model.tiles], edge_inputs=edge_inputs)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Estimate the cycles and issue rate of a case folder.")
    parser.add_argument("folder")
    args = parser.parse_args(argv)
    tiles = run_case(args.folder)
    for line in summary(tiles):
        print(line)
    print("estimated issue %.1f%% (lowest tile), %d cycles" % (100.0 * min(issue_rates(tiles)),
                                                               max(tile.halt_cycle for tile in tiles)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
