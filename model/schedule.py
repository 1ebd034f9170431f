# List scheduler for straight-line tile code

import asm

# Expected cycles from a partial's issue to the first possible read of the
# broadcast it causes: W stage, reduction, network, action, FIFO write.
RETURN_BROADCAST = 6 + 8 + 2 + 4 + 1
RETURN_DIVIDE = 6 + 8 + 2 + 16 + 1
COMBINE_ESTIMATE = 14


class Op:
    """One operation of a block before scheduling."""

    def __init__(self, text, comment, reads=(), write=None, raw=(), order=(), release=None,
                 bcast_group=None, accumulate=None, sink=False, key=0, filler=False):
        self.text = text
        self.comment = comment
        self.reads = list(reads)
        self.write = write
        self.raw = list(raw)
        self.order = list(order)
        self.release = release
        self.bcast_group = bcast_group
        self.accumulate = accumulate
        self.sink = sink
        self.key = key
        self.filler = filler
        self.after_all = []
        self.height = 0
        self.position = None
        self.index = 0

    def read_banks(self):
        return {address >> 8 for address in self.reads}

    def write_bank(self):
        return None if self.write is None else self.write >> 8


class Accumulator:
    def __init__(self, address):
        self.address = address
        self.bank = address >> 8
        self.last = None
        self.live = False


class Reduction:
    """A dot product whose products go into a pool of accumulators and whose sum goes to psum."""

    def __init__(self, name, tag, addresses, release_groups):
        self.name = name
        self.tag = tag
        self.pool = [Accumulator(address) for address in addresses]
        self.release_groups = release_groups
        self.ops = []
        self.psum_cycle = None
        self.psum_position = None


class Placed:
    def __init__(self, text, comment, write=None, op=None, bcast_group=None, is_multiply_add=True):
        self.text = text
        self.comment = comment
        self.write = write
        self.op = op
        self.bcast_group = bcast_group
        self.pop = False
        self.is_multiply_add = is_multiply_add

    def line(self):
        mnemonic, _, rest = self.text.partition(" ")
        if self.pop:
            mnemonic += ".pop"
        return "    %-8s %-44s ; %s" % (mnemonic, rest.strip(), self.comment)


class Block:
    """Schedule a block of operations for exposed latency L, bank use and broadcast waits."""

    def __init__(self, name):
        self.name = name
        self.ops = []
        self.reductions = {}
        self.release_cycle = {}

    def add(self, op):
        op.index = len(self.ops)
        self.ops.append(op)
        if op.accumulate is not None:
            self.reductions[op.accumulate].ops.append(op)
        return op

    def reduction(self, name, tag, addresses, release_groups):
        self.reductions[name] = Reduction(name, tag, addresses, release_groups)
        return self.reductions[name]

    def set_release(self, group, cycle):
        self.release_cycle[group] = cycle

    # priorities

    def compute_heights(self):
        """Longest latency path from each op to the end of the block."""
        delays = {}
        for reduction in self.reductions.values():
            for group, delay in reduction.release_groups.items():
                delays[group] = (reduction.name, delay)
        edges = {id(op): [] for op in self.ops}
        edges.update({name: [] for name in self.reductions})
        indegree = dict.fromkeys(edges, 0)
        nodes = {id(op): op for op in self.ops}

        def connect(source, target, latency):
            edges[source].append((target, latency))
            indegree[target] += 1

        for op in self.ops:
            for pred in op.raw:
                connect(id(pred), id(op), asm.LATENCY)
            for pred in op.order + op.after_all:
                connect(id(pred), id(op), 1)
            if op.accumulate is not None:
                connect(id(op), op.accumulate, COMBINE_ESTIMATE)
            if op.release in delays:
                name, delay = delays[op.release]
                connect(name, id(op), delay)

        order = [key for key, count in indegree.items() if count == 0]
        for key in order:
            for target, _ in edges[key]:
                indegree[target] -= 1
                if indegree[target] == 0:
                    order.append(target)
        if len(order) != len(edges):
            raise ValueError("block %s has a dependence cycle" % self.name)
        height = {}
        for key in reversed(order):
            height[key] = max([latency + height[target] for target, latency in edges[key]] + [0])
            if key in nodes:
                nodes[key].height = height[key]

    # readiness

    def release_of(self, op):
        if op.release is None:
            return 0
        return self.release_cycle.get(op.release)

    def order_ready(self, op, position):
        for pred in op.raw:
            if pred.position is None or position - pred.position < asm.LATENCY:
                return False
        for pred in op.order + op.after_all:
            if pred.position is None:
                return False
        return True

    def live(self, reduction):
        return [acc for acc in reduction.pool if acc.live]

    def ready_accumulators(self, reduction, position):
        return [acc for acc in self.live(reduction) if position - acc.last >= asm.LATENCY]

    def pick_accumulator(self, reduction, op, position, earliest=0, by_issue=False):
        """Accumulator for a product, or "final" when the product can go straight to psum."""
        banks = op.read_banks()
        live = self.live(reduction)
        if len(reduction.ops) == 1:
            # the last product meets the single remaining accumulator in the psum op
            if not live:
                return "final"
            if len(live) == 1 and position - live[0].last >= asm.LATENCY:
                return "final"
            return None
        choices = [acc for acc in reduction.pool if acc.bank not in banks
                   and (acc.last is None or position - acc.last >= asm.LATENCY)]
        if not choices:
            return None

        # reuse the oldest live accumulator, or take the one that lets the product issue first
        def rank(acc):
            reads = op.reads + ([acc.address] if acc.live else [])
            issue = self.issue_cycle(reads, earliest) if by_issue else 0
            return (issue, not acc.live, acc.last if acc.live else 0)

        return min(choices, key=rank)

    def combine_candidate(self, position, idle):
        """Two accumulators to merge, when spare accumulators or an idle slot allow it."""
        for reduction in self.reductions.values():
            if reduction.psum_position is not None:
                continue
            live = self.live(reduction)
            if len(reduction.ops) > len(live) - 1 and not idle:
                continue
            if reduction.ops and len(live) < 2:
                continue
            ready = self.ready_accumulators(reduction, position)
            if not reduction.ops and len(live) == 1 and ready:
                return reduction, ready[0], None
            pairs = [(first, second) for first in ready for second in ready if first is not second]
            last_banks = reduction.ops[0].read_banks() if len(reduction.ops) == 1 else set()
            pairs.sort(key=lambda pair: (pair[0].bank == pair[1].bank, pair[0].bank in last_banks))
            if pairs:
                return reduction, pairs[0][0], pairs[0][1]
        return None

    def send_partial(self, reduction, position, cycle):
        reduction.psum_position = position
        reduction.psum_cycle = cycle
        for group, delay in reduction.release_groups.items():
            self.release_cycle[group] = cycle + delay
        for acc in reduction.pool:
            acc.live = False
        return "psum:%d" % reduction.tag

    def place_combine(self, combine, position, cycle):
        reduction, first, second = combine
        if second is None:
            destination = self.send_partial(reduction, position, cycle)
            return Placed("fma %s, r[0x%03x], one, zero" % (destination, first.address),
                          "send %s partial" % reduction.name)
        if not reduction.ops and len(self.live(reduction)) == 2:
            destination = self.send_partial(reduction, position, cycle)
            return Placed("fma %s, r[0x%03x], one, r[0x%03x]" % (destination, first.address, second.address),
                          "send %s partial" % reduction.name)
        second.live = False
        first.last = position
        return Placed("fma r[0x%03x], r[0x%03x], one, r[0x%03x]" % (first.address, first.address, second.address),
                      "combine %s" % reduction.name, first.address)

    def place(self, op, position, cycle):
        op.position = position
        text = op.text
        write = op.write
        comment = op.comment
        if op.accumulate is not None:
            reduction = self.reductions[op.accumulate]
            acc = op.choice
            reduction.ops.remove(op)
            if acc == "final":
                live = self.live(reduction)
                addend = "r[0x%03x]" % live[0].address if live else "zero"
                text = text.format(acc=self.send_partial(reduction, position, cycle), addend=addend)
                write = None
                comment += ", send %s partial" % reduction.name
            else:
                addend = "r[0x%03x]" % acc.address if acc.live else "zero"
                text = text.format(acc="r[0x%03x]" % acc.address, addend=addend)
                acc.live = True
                acc.last = position
                write = acc.address
        counted = not (text.startswith("nop") or text.startswith("br") or text.startswith("jmp"))
        return Placed(text, comment, write, op, op.bcast_group, counted)

    def issue_cycle(self, reads, earliest):
        """First cycle the instruction can leave D, given the writes already scheduled at W."""
        banks = {address >> 8 for address in reads}
        cycle = earliest
        for _ in range(1 + len(set(reads)) - len(banks)):
            while self.write_at.get(cycle) in banks:
                cycle += 1
            cycle += 1
        return cycle - 1

    def accumulator_reads(self, op, choice):
        reads = list(op.reads)
        if choice == "final":
            live = self.live(self.reductions[op.accumulate])
            reads += [acc.address for acc in live]
        elif choice.live:
            reads.append(choice.address)
        return reads

    def schedule(self, start_cycle=0, policy=None, rng=None):
        """Place every op; policy and rng vary the tie-breaks between trials."""
        policy = policy or {}
        jitter = policy.get("jitter", 0.0)
        for op in self.ops:
            op.noise = rng.random() * jitter if rng is not None else 0.0
        products_first = policy.get("products_first", True)
        self.filler_delay = policy.get("filler_delay", 0)
        self.compute_heights()
        self.write_at = {}
        self.flag_cycle = 0
        placed = []
        pending = list(self.ops)
        cycle = start_cycle

        while pending or any(reduction.psum_position is None and self.live(reduction)
                             for reduction in self.reductions.values()):
            position = len(placed)
            if position > 4 * len(self.ops) + 100:
                raise RuntimeError("block %s does not converge" % self.name)

            # find every op that may go here and the cycle it would issue in
            candidates = []
            for op in pending:
                if op.sink and len(pending) > 1:
                    continue
                if not self.order_ready(op, position):
                    continue
                release = self.release_of(op)
                if release is None:
                    continue
                reads = op.reads
                earliest = max(cycle, release)
                if op.accumulate is not None:
                    op.choice = self.pick_accumulator(self.reductions[op.accumulate], op, position, earliest,
                                                      policy.get("accumulator_by_issue", False))
                    if op.choice is None:
                        continue
                    reads = self.accumulator_reads(op, op.choice)
                if op.text.startswith("br"):
                    earliest = max(earliest, self.flag_cycle)
                issue = self.issue_cycle(reads, earliest)
                first = op.accumulate is None if products_first else False
                delay = self.filler_delay if op.filler else 0
                candidates.append(((issue + delay, first, op.key + op.noise, -op.height, op.index), op, issue))
            combine = self.combine_candidate(position, idle=not candidates)
            if combine is not None:
                reads = [acc.address for acc in combine[1:] if acc is not None]
                issue = self.issue_cycle(reads, cycle)
                candidates.append(((issue, False, -2, 0, -1), combine, issue))

            # wait for latency when nothing may go here
            if not candidates:
                item = Placed("nop", "wait for latency", is_multiply_add=False)
                item.issue = cycle
                item.hold = 0
                placed.append(item)
                cycle += 1
                continue

            # take the op that issues first, products next, then the oldest point
            _, choice, issue = min(candidates, key=lambda candidate: candidate[0])
            if isinstance(choice, tuple):
                item = self.place_combine(choice, position, issue)
            else:
                pending.remove(choice)
                item = self.place(choice, position, issue)
            item.issue = issue
            item.hold = issue - cycle
            if item.text.startswith("fmas"):
                self.flag_cycle = issue + asm.LATENCY
            if item.write is not None:
                self.write_at[issue + asm.LATENCY - 1] = item.write >> 8
            placed.append(item)
            cycle = issue + 1
        self.placed = placed
        self.assign_pops()
        return placed

    def written_bank(self, placed, position):
        """Bank written by the instruction at a position, assuming no holds."""
        if position < 0 or placed[position].write is None:
            return None
        return placed[position].write >> 8

    def assign_pops(self):
        last = {}
        for item in self.placed:
            if item.bcast_group is not None:
                last[item.bcast_group] = item
        for item in last.values():
            item.pop = True
