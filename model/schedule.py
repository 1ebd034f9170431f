# List scheduler for straight-line tile code

import random

import asm

LATENCY = asm.LATENCY
WRITE_STAGE = 6
ACC = "{acc}"
FIRST = -10000
SEND_HEIGHT = 1000


def ref(address):
    return "r[0x%03x]" % address


def banks(addresses):
    return {address >> 8 for address in addresses}


class Op:
    """One operation before scheduling.

    dest is an omem address, a port name ("e", "none") or a label for a
    branch, and sources hold omem addresses or port names ("bcast", "w",
    "one", "zero"). A product names its dot product in accumulate, uses ACC
    for its destination and addend, and gets its accumulator, or the
    partial-sum port, when it is placed.

    role is "lead" for a word sent ahead of the wait that opens the
    segment, "send" for a word a neighbor waits for, "filler" for work that
    only fills gaps, and "sink" for the branch that ends the loop.
    """

    def __init__(self, mnemonic, dest=None, sources=(), comment="", negate_product=False, negate_addend=False,
                 raw=(), after=(), release=None, fifo=None, accumulate=None, role="work", key=0):
        self.mnemonic = mnemonic
        self.dest = dest
        self.sources = list(sources)
        self.comment = comment
        self.negate_product = negate_product
        self.negate_addend = negate_addend
        self.raw = list(raw)
        self.after = list(after)
        self.release = release
        self.fifo = fifo
        self.accumulate = accumulate
        self.role = role
        self.key = key
        self.depth = 0
        self.position = None
        self.index = 0

    def reads(self):
        return [source for source in self.sources if isinstance(source, int)]

    def write(self):
        return self.dest if isinstance(self.dest, int) else None

    def reads_bcast(self):
        return "bcast" in self.sources


class Placed:
    """One instruction of the schedule, with the cycle it is expected to issue in."""

    def __init__(self, mnemonic, dest=None, sources=(), comment="", op=None, negate_product=False,
                 negate_addend=False):
        self.mnemonic = mnemonic
        self.dest = dest
        self.sources = list(sources)
        self.comment = comment
        self.op = op
        self.negate_product = negate_product
        self.negate_addend = negate_addend
        self.pop = False
        self.position = None
        self.issue = None

    def write(self):
        return self.dest if isinstance(self.dest, int) else None

    def reads(self):
        return [source for source in self.sources if isinstance(source, int)]

    def partial(self):
        return isinstance(self.dest, str) and self.dest.startswith("psum:")

    def line(self):
        def operand(item, negate=False):
            text = ref(item) if isinstance(item, int) else item
            return ("-" + text) if negate else text

        mnemonic = self.mnemonic + (".pop" if self.pop else "")
        if self.mnemonic in ("fma", "fmas"):
            a, b, c = self.sources
            rest = ", ".join([operand(self.dest), operand(a, self.negate_product), operand(b),
                              operand(c, self.negate_addend)])
        elif self.mnemonic in ("brp", "brn", "jmp"):
            rest = self.dest
        else:
            rest = ""
        return "    %-8s %-44s ; %s" % (mnemonic, rest, self.comment)


def nop():
    return Placed("nop", comment="wait for latency")


def serve_sources(fields, done, written_bank):
    """Sources read in one D cycle: order A, B, C, one word a bank, none from the bank W writes."""
    pending = [index for index, field in enumerate(fields) if field is not None and index not in done]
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


class Reduction:
    """A dot product: products into accumulator chains, merged into one partial for psum.

    releases maps broadcast groups to their latency after the partial's
    issue. before lists (op, latency) pairs that must follow the partial.
    """

    def __init__(self, name, tag, pool, releases, before=()):
        self.name = name
        self.tag = tag
        self.pool = list(pool)
        self.releases = dict(releases)
        self.before = list(before)
        self.products = []


class State:
    """Schedule so far: instructions, expected cycles and the banks that W writes."""

    def __init__(self):
        self.placed = []
        self.cycle = 0
        self.write_at = {}
        self.releases = {}

    def copy(self):
        other = State()
        other.placed = list(self.placed)
        other.cycle = self.cycle
        other.write_at = dict(self.write_at)
        other.releases = dict(self.releases)
        return other

    def issue_cycle(self, sources, earliest):
        """First cycle the instruction can leave D, reading its sources while it waits."""
        fields = [source if isinstance(source, int) else None for source in sources]
        done = set()
        cycle = self.cycle
        while True:
            served, all_read = serve_sources(fields, done, self.write_at.get(cycle))
            done.update(served)
            if all_read and cycle >= earliest:
                return cycle
            cycle += 1

    def append(self, item, issue):
        item.position = len(self.placed)
        item.issue = issue
        if item.op is not None:
            item.op.position = item.position
        if item.write() is not None:
            self.write_at[issue + WRITE_STAGE] = item.write() >> 8
        self.placed.append(item)
        self.cycle = issue + 1


class Requirement:
    """An accumulator value that a later instruction reads and that is still to be produced."""

    def __init__(self, address, earliest):
        self.address = address
        self.bank = address >> 8
        self.earliest = earliest


class Merge:
    """Adds a new chain into an accumulator, or two chains into the partial."""

    def __init__(self, reduction, target, address, root=False):
        self.reduction = reduction
        self.target = target
        self.address = address
        self.root = root


class Segment:
    """Operations between two broadcast waits.

    A plan is built backwards from the segment's last instruction, so that
    the tree of each dot product widens from its partial only as fast as
    the exposed latency allows. The plan fixes the accumulators. The
    instructions are then placed forwards, cycle by cycle, by their longest
    path to the end, taking the first one that issues at once, so that a
    bank hold is avoided where another instruction can go.
    """

    def __init__(self, name):
        self.name = name
        self.ops = []
        self.reductions = {}
        self.head_banks = None
        self.head_count = 0
        self.tail_banks = None
        self.tail_count = 0
        self.fifo_release = {}
        self.release_floor = {}

    def add(self, op):
        op.index = len(self.ops)
        self.ops.append(op)
        if op.accumulate is not None:
            self.reductions[op.accumulate].products.append(op)
        return op

    def reduction(self, name, tag, pool, releases, before=()):
        self.reductions[name] = Reduction(name, tag, pool, releases, before)
        return self.reductions[name]

    def compute_depths(self):
        """Earliest position of each op after the segment start, by latency and FIFO words."""
        members = {id(op) for op in self.ops}
        memo = {}

        def depth(op):
            if id(op) in memo:
                return memo[id(op)]
            best = self.fifo_release.get(op.fifo, 0) if op.fifo is not None else 0
            for pred in op.raw:
                if id(pred) in members:
                    best = max(best, depth(pred) + LATENCY)
            for pred in op.after:
                if id(pred) in members:
                    best = max(best, depth(pred) + 1)
            memo[id(op)] = best
            return best

        for op in self.ops:
            op.depth = depth(op)

    # backward plan

    def plan(self, policy, rng):
        """Instructions of the segment in forward order, planned from the last one back."""
        jitter = policy.get("jitter", 0.0)
        key_weight = policy.get("key_weight", 0.0)
        chains = policy.get("chains", 3)
        send_window = policy.get("send_window", 24)
        products_first = policy.get("products_first", True)
        shallow_root = policy.get("shallow_root", False)
        merge_root = policy.get("merge_root", False)
        self.compute_depths()
        members = {id(op) for op in self.ops}
        successors = {id(op): [] for op in self.ops}
        for op in self.ops:
            for pred in op.raw:
                if id(pred) in members:
                    successors[id(pred)].append((op, LATENCY))
            for pred in op.after:
                if id(pred) in members:
                    successors[id(pred)].append((op, 1))
        noise = {id(op): rng.random() * jitter for op in self.ops}
        slot = {}
        backward = []
        unplaced = list(self.ops)
        requirements = {name: [] for name in self.reductions}
        rooted = {name: False for name in self.reductions}

        def priority(op, tier):
            return (tier, -op.depth - key_weight * op.key + noise[id(op)], -op.index)

        def ready(op, k):
            return all(id(successor) in slot and k >= slot[id(successor)] + latency
                       for successor, latency in successors[id(op)])

        def conflicts(item, k):
            if item.write() is None or k < WRITE_STAGE:
                return False
            return item.write() >> 8 in banks(backward[k - WRITE_STAGE].reads())

        k = 0
        while unplaced or any(requirements.values()):
            if k > 6 * len(self.ops) + 200:
                raise RuntimeError("segment %s does not converge" % self.name)
            leads = sum(1 for op in unplaced if op.role == "lead")
            products = {name: [op for op in unplaced if op.accumulate == name] for name in self.reductions}

            # ops whose later consumers are placed: leads come first of all, sends near the start
            candidates = []
            for op in unplaced:
                if op.accumulate is not None or not ready(op, k):
                    continue
                if op.role == "lead" and len(unplaced) > leads:
                    continue
                if op.role == "send" and len(unplaced) > send_window:
                    continue
                candidates.append((priority(op, 3 if op.role == "filler" else 1), op, None))

            # the partial, products and merges of each dot product
            for name, reduction in self.reductions.items():
                left = products[name]
                if not rooted[name]:
                    if not all(id(op) in slot and k >= slot[id(op)] + latency for op, latency in reduction.before):
                        continue
                    if merge_root and len(left) >= 2:
                        first, second = self.root_pair(reduction, left)
                        candidates.append(((0, FIRST, 0), Merge(reduction, first, second, root=True), None))
                        continue
                    for op in left:
                        rank = (0, op.depth + noise[id(op)], -op.index) if shallow_root else priority(op, 0)
                        candidates.append((rank, op, "root"))
                    continue
                usable = [item for item in requirements[name] if item.earliest <= k]
                if not usable:
                    continue
                for op in left:
                    fits = [item for item in usable if item.bank not in banks(op.reads())]
                    tier = 0 if products_first else 1
                    if not fits:
                        fits, tier = usable, 2
                    candidates.append((priority(op, tier), op, min(fits, key=lambda item: item.earliest)))
                taken = {item.address for item in requirements[name]}
                if len(taken) < chains and len(taken) + 1 <= len(left):
                    target = min(usable, key=lambda item: item.earliest)
                    free = [address for address in reduction.pool if address not in taken]
                    if free:
                        address = max(free, key=lambda address: (self.demand(address, left, requirements[name]),
                                                                  address >> 8 != target.bank))
                        candidates.append(((0, FIRST, 0), Merge(reduction, target, address), None))

            # take the best candidate that keeps W off the banks read six slots later
            candidates.sort(key=lambda candidate: candidate[0])
            chosen = None
            for candidate in candidates:
                item = self.build(candidate, requirements, products)
                if not conflicts(item, k):
                    chosen = (candidate, item)
                    break
            if chosen is None and candidates:
                chosen = (candidates[0], self.build(candidates[0], requirements, products))
            if chosen is None:
                backward.append(nop())
                k += 1
                continue

            (_, op, choice), item = chosen
            self.commit(op, choice, item, k, requirements, rooted)
            if isinstance(op, Op):
                slot[id(op)] = k
                unplaced.remove(op)
            backward.append(item)
            k += 1
        return [item for item in reversed(backward) if item.mnemonic != "nop"]

    def build(self, candidate, requirements, products):
        """The instruction a candidate would place, without changing any state."""
        _, op, choice = candidate
        if isinstance(op, Merge) and op.root:
            return Placed("fma", "psum:%d" % op.reduction.tag, [op.target, "one", op.address],
                          "send %s partial" % op.reduction.name)
        if isinstance(op, Merge):
            return Placed("fma", op.target.address, [op.target.address, "one", op.address],
                          "combine %s" % op.reduction.name)
        sources = list(op.sources)
        dest = op.dest
        comment = op.comment
        if op.accumulate is not None:
            reduction = self.reductions[op.accumulate]
            left = len(products[reduction.name]) - 1
            if choice == "root":
                dest = "psum:%d" % reduction.tag
                comment += ", send %s partial" % reduction.name
                addend = self.free_address(reduction, requirements, op, products[reduction.name]) if left else "zero"
            else:
                # continue the chain while products remain for every open chain, else start it here
                dest = choice.address
                addend = choice.address if len(requirements[reduction.name]) <= left else "zero"
            sources = [addend if source == ACC else source for source in sources]
        return Placed(op.mnemonic, dest, sources, comment, op, op.negate_product, op.negate_addend)

    def demand(self, address, products, requirements):
        """Products that an accumulator in this bank can take, per chain already open for them."""
        fits = [op for op in products if address >> 8 not in banks(op.reads())]
        if not fits:
            return -1.0
        serving = sum(1 for item in requirements if all(item.bank not in banks(op.reads()) for op in fits))
        return len(fits) / (1.0 + serving)

    def root_pair(self, reduction, products):
        """Two accumulators in different banks for a partial that adds two chains."""
        first = max(reduction.pool, key=lambda address: self.demand(address, products, []))
        others = [address for address in reduction.pool if address >> 8 != first >> 8]
        second = max(others, key=lambda address: self.demand(address, products, [Requirement(first, 0)]))
        return first, second

    def free_address(self, reduction, requirements, op, products):
        taken = {item.address for item in requirements[reduction.name]}
        free = [address for address in reduction.pool if address not in taken and address >> 8 not in banks(op.reads())]
        if not free:
            raise RuntimeError("no accumulator left for %s" % reduction.name)
        others = [other for other in products if other is not op]
        return max(free, key=lambda address: self.demand(address, others, requirements[reduction.name]))

    def commit(self, op, choice, item, k, requirements, rooted):
        if isinstance(op, Merge):
            if op.root:
                rooted[op.reduction.name] = True
                added = [op.target, op.address]
            else:
                requirements[op.reduction.name].remove(op.target)
                added = [op.target.address, op.address]
            requirements[op.reduction.name].extend(Requirement(address, k + LATENCY) for address in added)
            return
        if op.accumulate is None:
            return
        if choice == "root":
            rooted[op.accumulate] = True
        else:
            requirements[op.accumulate].remove(choice)
        addend = item.sources[2]
        if isinstance(addend, int):
            requirements[op.accumulate].append(Requirement(addend, k + LATENCY))

    # forward placement

    def schedule(self, state, policy=None, rng=None):
        """Place every op after state, and return the new state with the expected cycles."""
        policy = policy or {}
        plan = self.plan(policy, rng or random.Random(0))
        state = state.copy()
        for op in self.ops:
            op.position = None
        raw, after = self.dependences(plan)
        height = self.heights(plan, raw, after)
        order = {id(item): index for index, item in enumerate(plan)}
        weight = policy.get("plan_weight", 0.0)
        window = policy.get("window", 48)
        start = len(state.placed) + sum(1 for item in plan if item.op is not None and item.op.role == "lead")
        pending = sorted(plan, key=lambda item: (-height[id(item)] + weight * order[id(item)], order[id(item)]))
        sink = [item for item in plan if item.op is not None and item.op.role == "sink"]

        def tail_safe(item):
            return item.write() is None or item.write() >> 8 not in self.tail_banks

        idle = 0
        while pending:
            position = len(state.placed)
            offset = position - start
            rest = len(pending) - len(sink)
            if offset > 4 * len(plan) + 200:
                raise RuntimeError("segment %s does not converge" % self.name)

            # The last instructions before the branch keep W off the banks the loop's first ones read. Ops that
            # may end the loop are kept for the end, unless nothing else has issued for a while.
            relax = idle > 2 * LATENCY
            reserve = False
            if self.tail_banks is not None and not relax:
                unsafe = sum(1 for item in pending if item not in sink and not tail_safe(item))
                reserve = unsafe > 0 and rest - unsafe <= self.tail_count

            # the first instruction that issues at once, else the one that issues first
            best = None
            waiting = None
            looked = 0
            for item in pending:
                if looked >= window:
                    break
                if item in sink and rest > 0:
                    continue
                if any(pred.position is None for pred in after[id(item)] + raw[id(item)]):
                    continue
                op = item.op
                if op is not None and op.release is not None and op.release not in state.releases:
                    continue
                if self.head_banks is not None and 0 <= offset < self.head_count:
                    if not banks(item.reads()) <= self.head_banks:
                        continue
                if self.tail_banks is not None and item not in sink and not relax:
                    if tail_safe(item) and reserve:
                        continue
                    if not tail_safe(item) and rest <= self.tail_count:
                        continue
                looked += 1
                short = max([LATENCY - (position - pred.position) for pred in raw[id(item)]] + [0])
                if short > 0:
                    waiting = short if waiting is None else min(waiting, short)
                    continue
                earliest = state.cycle
                if op is not None and op.release is not None:
                    earliest = max(earliest, state.releases[op.release])
                if op is not None and op.fifo is not None:
                    earliest = max(earliest, self.fifo_release.get(op.fifo, 0))
                issue = state.issue_cycle(item.sources, earliest)
                if best is None or issue < best[0]:
                    best = (issue, item)
                if issue == state.cycle:
                    break

            # wait for latency when nothing may go here, or when waiting is shorter than the hold
            if best is None or (waiting is not None and best[0] - state.cycle > waiting):
                state.append(nop(), state.cycle)
                idle += 1
                continue
            idle = 0
            issue, item = best
            pending.remove(item)
            state.append(item, issue)
            if item.partial():
                reduction = next(reduction for reduction in self.reductions.values()
                                 if item.dest == "psum:%d" % reduction.tag)
                for group, latency in reduction.releases.items():
                    state.releases[group] = max(issue + latency, self.release_floor.get(group, 0))
        return state

    def heights(self, plan, raw, after):
        """Longest latency path from each instruction to the end of the segment."""
        successors = {id(item): [] for item in plan}
        for item in plan:
            for pred in raw[id(item)]:
                successors[id(pred)].append((item, LATENCY))
            for pred in after[id(item)]:
                successors[id(pred)].append((item, 1))
        height = {}
        for item in reversed(plan):
            # a word for a neighbor goes as early as it can, since the neighbor waits for it
            own = SEND_HEIGHT if item.op is not None and item.op.role == "send" else 0
            height[id(item)] = max([latency + height[id(successor)] for successor, latency in successors[id(item)]]
                                   + [own])
            if item.op is not None and item.op.role == "filler":
                height[id(item)] = -1
        return height

    def dependences(self, plan):
        """Order the plan's instructions must keep: words written and read, and the ops' own order."""
        raw = {id(item): [] for item in plan}
        after = {id(item): [] for item in plan}
        by_op = {id(item.op): item for item in plan if item.op is not None}
        writer = {}
        readers = {}
        partials = {}
        for item in plan:
            for address in item.reads():
                if address in writer:
                    raw[id(item)].append(writer[address])
            written = item.write()
            if written is not None:
                if written in writer:
                    after[id(item)].append(writer[written])
                after[id(item)].extend(reader for reader in readers.get(written, []) if reader is not item)
            op = item.op
            if op is not None:
                raw[id(item)].extend(by_op[id(pred)] for pred in op.raw if id(pred) in by_op)
                after[id(item)].extend(by_op[id(pred)] for pred in op.after if id(pred) in by_op)
                if op.release in partials:
                    after[id(item)].append(partials[op.release])
            for address in item.reads():
                readers.setdefault(address, []).append(item)
            if written is not None:
                writer[written] = item
                readers[written] = []
            if item.partial():
                for reduction in self.reductions.values():
                    if item.dest == "psum:%d" % reduction.tag:
                        for group in reduction.releases:
                            partials[group] = item
        return raw, after


def assign_pops(placed, groups):
    """Set the pop flag on the last reader of each broadcast word."""
    last = {}
    for item in placed:
        if item.op is not None and item.op.release in groups and item.op.reads_bcast():
            last[item.op.release] = item
    for item in last.values():
        item.pop = True
