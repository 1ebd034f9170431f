#!/usr/bin/env python3
# Cluster functional reference model

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm  # noqa: E402
import fp32  # noqa: E402

NUM_TILES = asm.PKG["NUM_TILES"]
BCAST_FIFO_DEPTH = asm.PKG["BCAST_FIFO_DEPTH"]
PSUM_FIFO_DEPTH = asm.PKG["PSUM_FIFO_DEPTH"]
TAG_BROADCAST = asm.PKG["TAG_BROADCAST"]
TAG_KEEP = asm.PKG["TAG_KEEP"]
TAG_ALPHA = asm.PKG["TAG_ALPHA"]
TAG_BETA = asm.PKG["TAG_BETA"]
LINKS = ("w", "e", "n", "s")
OPPOSITE = {"w": "e", "e": "w", "n": "s", "s": "n"}
EDGE_NAMES = ["w", "e"] + ["%s%d" % (side, index) for side in "ns" for index in range(NUM_TILES)]
STEP_LIMIT = 5_000_000


class Deadlock(Exception):
    pass


def neighbor(index, link):
    """Return (tile, link) at the other end, or None for a cluster edge."""
    if link == "e" and index + 1 < NUM_TILES:
        return index + 1, "w"
    if link == "w" and index > 0:
        return index - 1, "e"
    return None


def edge_name(index, link):
    return link if link in ("w", "e") else "%s%d" % (link, index)


# The reduction partition's own revisions, which set its divide rule and ID
REDUCTION_REVISIONS = ("A0", "B1")
REDUCTION_REVISION_IDS = {"A0": 0xA0, "B1": 0xA1}


def node_id(hop, revision="A0", reduction_revision="A0"):
    """The ring's ID register of the node at hop.

    B0 changes only the tiles, so only they read 0xB0, and B1 only the
    reduction partition, which then reads 0xA1.
    """
    if hop == 0:
        return (asm.REVISION_IDS["A0"] << 8) | asm.PKG["NODE_TOP"]
    if hop <= NUM_TILES:
        return (asm.REVISION_IDS[revision] << 8) | asm.PKG["NODE_TILE"]
    return (REDUCTION_REVISION_IDS[reduction_revision] << 8) | asm.PKG["NODE_REDUCTION"]


class Tile:
    def __init__(self, index, program, omem, depth):
        self.index = index
        self.program = program
        self.code = program.code
        self.omem = list(omem)
        self.depth = depth
        self.pc = 0
        self.flag = 0
        self.halted = False
        self.fifo = {name: deque() for name in LINKS}
        self.bcast = deque()
        self.written = set()
        self.executed = 0
        self.issued = 0
        self.trace = []
        self.blocked = ""

        # B0 loops and index registers, cleared by reset and START
        self.index_registers = [0] * asm.INDEX_REGISTERS
        self.strides = [0] * asm.INDEX_REGISTERS
        self.loops = []

    def read(self, field, popped):
        if not field & asm.KIND:
            return self.omem[field]
        code = field & 0xF
        if code in asm.LINK_NAMES:
            return popped[asm.LINK_NAMES[code]].popleft()
        if code == asm.PORT_BCAST:
            return self.bcast[0]
        if code == asm.PORT_ZERO:
            return fp32.POS_ZERO
        if code == asm.PORT_ONE:
            return fp32.ONE
        raise Deadlock("tile %d: reserved source code 0x%03x at cmem %d" % (self.index, field, self.pc))


class Cluster:
    """Four tiles, their links, the reduction partition and a one-cluster network."""

    def __init__(self, programs, images, depth=asm.LINK_FIFO_DEPTH, edge_inputs=None, record_trace=False,
                 revision="A0", reduction_revision="A0", network=None):
        if revision not in asm.REVISIONS:
            raise ValueError("unknown revision %r" % revision)
        if reduction_revision not in REDUCTION_REVISIONS:
            raise ValueError("unknown reduction revision %r" % reduction_revision)
        self.revision = revision
        self.divide_rule = reduction_revision
        self.depth = depth
        self.tiles = [Tile(index, programs[index], images[index], depth) for index in range(NUM_TILES)]
        self.psum = [deque() for _ in range(NUM_TILES)]
        self.numerator = fp32.POS_ZERO
        self.net = []
        self.bcast = []
        self.pending_bcast = deque()
        self.returned = deque()

        # A network given as words ((tag << 32) | value) returns them in order
        # in place of the cluster's own sums.
        self.network = network
        if network is not None:
            self.returned.extend((word >> 32, word & 0xFFFFFFFF) for word in network)
        self.edge_out = {}
        self.edge_in = {}
        self.record_trace = record_trace
        for port, words in (edge_inputs or {}).items():
            self.edge_in[port] = deque(words)

    # Links

    def room(self, index, link):
        """Free entries at the receiver of tile index's link."""
        other = neighbor(index, link)
        if other is None:
            return 1
        tile, port = other
        return self.depth - len(self.tiles[tile].fifo[port])

    def deliver(self, index, link, tag, value):
        other = neighbor(index, link)
        if other is None:
            self.edge_out.setdefault(edge_name(index, link), []).append((tag << 32) | value)
        else:
            tile, port = other
            self.tiles[tile].fifo[port].append(value)

    def feed_edges(self):
        moved = False
        for index, tile in enumerate(self.tiles):
            for link in LINKS:
                if neighbor(index, link) is not None:
                    continue
                source = self.edge_in.get(edge_name(index, link))
                while source and len(tile.fifo[link]) < self.depth:
                    tile.fifo[link].append(source.popleft() & 0xFFFFFFFF)
                    moved = True
        return moved

    # Reduction partition

    def reduce(self):
        moved = False
        while all(self.psum):
            partials = [queue.popleft() for queue in self.psum]
            values = [word & 0xFFFFFFFF for word in partials]
            total = fp32.add(fp32.add(values[0], values[1]), fp32.add(values[2], values[3]))
            tag = partials[0] >> 32
            self.net.append((tag << 32) | total)
            if self.network is None:
                self.returned.append((tag, total))
            moved = True
        while not self.pending_bcast and self.returned:
            tag, value = self.returned.popleft()
            if tag == TAG_BROADCAST:
                self.pending_bcast.append(value)
            elif tag == TAG_KEEP:
                self.numerator = value
                self.pending_bcast.append(value)
            elif tag == TAG_ALPHA:
                self.pending_bcast.append(fp32.divide(self.numerator, value, self.divide_rule))
            else:
                self.pending_bcast.append(value)
                self.pending_bcast.append(fp32.divide(value, self.numerator, self.divide_rule))
                self.numerator = value
            moved = True
        while self.pending_bcast and all(len(tile.bcast) < BCAST_FIFO_DEPTH for tile in self.tiles):
            word = self.pending_bcast.popleft()
            self.bcast.append(word)
            for tile in self.tiles:
                tile.bcast.append(word)
            moved = True
        return moved

    # Tile step

    def step(self, tile):
        """Execute one instruction of a tile if it can issue, return True if it did."""
        if tile.halted:
            return False
        if tile.pc not in tile.code:
            raise Deadlock("tile %d: no instruction at cmem %d" % (tile.index, tile.pc))
        inst = tile.code[tile.pc]

        # check the issue conditions
        for link, count in inst.fifo_counts().items():
            if len(tile.fifo[link]) < count:
                tile.blocked = "FIFO %s empty (cmem %d, line %d)" % (link, tile.pc, inst.line)
                return False
        if (inst.reads_bcast() or inst.pop) and not tile.bcast:
            tile.blocked = "broadcast FIFO empty (cmem %d, line %d)" % (tile.pc, inst.line)
            return False
        port = inst.send_port()
        if port is not None:
            if port[0] == "link" and self.room(tile.index, port[1]) <= 0:
                tile.blocked = "no credit on link %s (cmem %d, line %d)" % (port[1], tile.pc, inst.line)
                return False
            if port[0] == "psum" and len(self.psum[tile.index]) >= PSUM_FIFO_DEPTH:
                tile.blocked = "no partial-sum credit (cmem %d, line %d)" % (tile.pc, inst.line)
                return False
        tile.blocked = ""
        if self.record_trace:
            tile.trace.append(tile.pc)
        tile.executed += 1

        # execute
        next_pc = tile.pc + 1
        opcode = inst.opcode
        b0 = self.revision == "B0"
        if opcode in asm.ARITHMETIC:
            tile.issued += 1
            sources = inst.indexed_sources(tile.index_registers) if b0 else inst.sources()
            operands = [tile.read(field, tile.fifo) for field in sources]
            if opcode == asm.OP_DIV:
                result = fp32.tile_divide(operands[0], operands[1])
            else:
                result = fp32.fma(operands[0], operands[1], operands[2], inst.np, inst.nc)
                if opcode == asm.OP_FMAS:
                    tile.flag = fp32.sign_of(result)
            dest = inst.address("D", tile.index_registers) if b0 else inst.dest
            if not dest & asm.KIND:
                tile.omem[dest] = result
                tile.written.add(dest)
            elif port is not None and port[0] == "link":
                self.deliver(tile.index, port[1], port[2], result)
            elif port is not None:
                self.psum[tile.index].append((port[2] << 32) | result)
        elif opcode == asm.OP_JMP:
            next_pc = inst.target
        elif opcode == asm.OP_BRN and tile.flag:
            next_pc = inst.target
        elif opcode == asm.OP_BRP and not tile.flag:
            next_pc = inst.target
        elif opcode == asm.OP_HALT:
            tile.halted = True
        if b0:
            next_pc = self.step_b0(tile, inst, next_pc)
        if inst.pop:
            tile.bcast.popleft()
        tile.pc = next_pc % asm.CMEM_WORDS
        return True

    def step_b0(self, tile, inst, next_pc):
        """Index registers and loops of an issued instruction, return the next PC."""
        if inst.opcode == asm.OP_SETX:
            tile.index_registers[inst.index_register] = inst.base
            tile.strides[inst.index_register] = inst.stride
            return next_pc
        for register in inst.named_registers():
            stepped = tile.index_registers[register] + tile.strides[register]
            tile.index_registers[register] = stepped % asm.OFFSET_WORDS
        if inst.opcode == asm.OP_LOOP:
            if len(tile.loops) == asm.LOOP_DEPTH:
                raise Deadlock("tile %d: LOOP with %d loops open at cmem %d" % (tile.index, asm.LOOP_DEPTH, tile.pc))
            tile.loops.append([(tile.pc + 1) % asm.CMEM_WORDS, inst.count])
        elif asm.ends_loop(inst) and tile.loops:
            loop = tile.loops[-1]
            if loop[1] > 1:
                loop[1] -= 1
                return loop[0]
            tile.loops.pop()
        return next_pc

    def run(self, step_limit=STEP_LIMIT):
        steps = 0
        while not all(tile.halted for tile in self.tiles):
            moved = self.feed_edges()
            for tile in self.tiles:
                while self.step(tile):
                    moved = True
                    steps += 1
                    if steps > step_limit:
                        raise Deadlock("no halt after %d instructions" % step_limit)
                    if self.reduce():
                        break
            moved = self.reduce() or moved
            if not moved:
                lines = ["tile %d: %s" % (tile.index, "halted" if tile.halted else tile.blocked)
                         for tile in self.tiles]
                raise Deadlock("deadlock\n  " + "\n  ".join(lines))
        return steps

    def leftovers(self):
        """Words left in FIFOs at the end of a run."""
        notes = []
        for tile in self.tiles:
            for link in LINKS:
                if tile.fifo[link]:
                    notes.append("tile %d: %d words left in FIFO %s" % (tile.index, len(tile.fifo[link]), link))
            if tile.bcast:
                notes.append("tile %d: %d words left in the broadcast FIFO" % (tile.index, len(tile.bcast)))
        for index, queue in enumerate(self.psum):
            if queue:
                notes.append("reduction: %d partials of tile %d never summed" % (len(queue), index))
        return notes


# Case folders

HALT_ONLY = "halt\n"


def load_case(folder, revision="A0"):
    """Assemble tileN.s and read tileN.omem.hex of a case folder."""
    programs = []
    images = []
    if not any(os.path.exists(os.path.join(folder, "tile%d.s" % index)) for index in range(NUM_TILES)):
        raise asm.AsmError("%s: no tile program (tile0.s to tile3.s)" % folder)
    for index in range(NUM_TILES):
        source = os.path.join(folder, "tile%d.s" % index)
        if os.path.exists(source):
            program = asm.assemble_file(source, revision)
        else:
            program = asm.assemble(HALT_ONLY, "tile%d (no program, halts)" % index, revision)
        image_path = os.path.join(folder, "tile%d.omem.hex" % index)
        base = asm.read_hex(image_path, asm.OMEM_WORDS) if os.path.exists(image_path) else None
        if base is not None:
            for address, value in program.data.items():
                if base[address] != value:
                    raise asm.AsmError("%s: .data word 0x%03x differs from %s" % (source, address, image_path))
        programs.append(program)
        images.append(program.omem(base))
    edge_inputs = {}
    for name in EDGE_NAMES:
        path = os.path.join(folder, "edge_in_%s.hex" % name)
        if os.path.exists(path):
            edge_inputs[name] = asm.read_hex(path)
    return programs, images, edge_inputs


def check_rules(programs, depth):
    failures = []
    for program in programs:
        report = asm.check_program(program, depth=depth)
        failures.extend(report.violations)
    return failures


def check_case(folder, depth=asm.LINK_FIFO_DEPTH, revision="A0"):
    """Check the rules on a case folder, rule 3 by running the four programs."""
    programs, images, edge_inputs = load_case(folder, revision)
    failures = check_rules(programs, depth)
    if not failures:
        try:
            Cluster(programs, images, depth, edge_inputs, revision=revision).run()
        except Deadlock as bounded:
            try:
                Cluster(programs, images, 1 << 30, edge_inputs, revision=revision).run()
                failures.append("%s: rule 3: the programs deadlock at LINK_FIFO_DEPTH %d and finish with "
                                "unbounded FIFOs, so a tile has more unread words on a link than the depth: %s"
                                % (folder, depth, bounded))
            except Deadlock as unbounded:
                failures.append("%s: %s" % (folder, unbounded))
    for failure in failures:
        print("error: " + failure, file=sys.stderr)
    print("%s: %d violations" % (folder, len(failures)))
    return failures


def write_lines(path, header, lines):
    with open(path, "w") as handle:
        for line in header:
            handle.write("// %s\n" % line)
        for line in lines:
            handle.write(line + "\n")


def write_case(folder, cluster, programs, images, header, mask_mode="all", write_inputs=True):
    """Write the expected results and the images the testbench loads."""
    for index, tile in enumerate(cluster.tiles):
        prefix = os.path.join(folder, "tile%d" % index)
        if write_inputs:
            write_lines(prefix + ".cmem.hex", header, ["%016x" % word for word in programs[index].words()])
            if not os.path.exists(prefix + ".omem.hex") or programs[index].data:
                write_lines(prefix + ".omem.hex", header, ["%08x" % word for word in images[index]])
        write_lines(prefix + ".expect.hex", header, ["%08x" % word for word in tile.omem])
        if mask_mode == "all":
            mask = [1] * asm.OMEM_WORDS
        else:
            mask = [1 if address in tile.written else 0 for address in range(asm.OMEM_WORDS)]
        write_lines(prefix + ".mask.hex", header, ["%d" % bit for bit in mask])
    write_lines(os.path.join(folder, "net.hex"), header, ["%09x" % word for word in cluster.net])
    write_lines(os.path.join(folder, "bcast.hex"), header, ["%08x" % word for word in cluster.bcast])
    for name, words in sorted(cluster.edge_out.items()):
        write_lines(os.path.join(folder, "edge_out_%s.hex" % name), header, ["%09x" % word for word in words])


def write_counts(folder, model, edge_inputs, header, extra=()):
    """Write case.hex: the counts the testbench reads before the expected words."""
    info = [len(model.net), len(model.bcast)]
    info += [len(edge_inputs.get(name, [])) for name in EDGE_NAMES]
    info += [len(model.edge_out.get(name, [])) for name in EDGE_NAMES]
    info += [tile.issued for tile in model.tiles]
    info += [tile.executed for tile in model.tiles]
    info += [model.numerator]
    info += list(extra)
    write_lines(os.path.join(folder, "case.hex"), header, ["%x" % value for value in info])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a case folder on the cluster model and write its expected results.")
    parser.add_argument("folder", help="case folder with tileN.s and, optionally, tileN.omem.hex")
    parser.add_argument("--mask", choices=("all", "written"), default="all",
                        help="compare every omem word (default) or only the words the programs write")
    parser.add_argument("--depth", type=int, default=asm.LINK_FIFO_DEPTH, help="link FIFO depth")
    parser.add_argument("--revision", choices=asm.REVISIONS, default="A0",
                        help="stepping to assemble for and run (default A0)")
    parser.add_argument("--reduction-revision", choices=REDUCTION_REVISIONS, default="A0",
                        help="the reduction partition's revision, which sets its divide rule (default A0)")
    args = parser.parse_args(argv)

    try:
        programs, images, edge_inputs = load_case(args.folder, args.revision)
    except (asm.AsmError, OSError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    failures = check_rules(programs, args.depth)
    for failure in failures:
        print("error: " + failure, file=sys.stderr)
    if failures:
        return 1

    print("running %s" % args.folder)
    model = Cluster(programs, images, args.depth, edge_inputs, revision=args.revision,
                    reduction_revision=args.reduction_revision)
    try:
        model.run()
    except Deadlock as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    for index, tile in enumerate(model.tiles):
        print("tile %d: %d instructions, %d multiply-add operations, halted at cmem %d"
              % (index, tile.executed, tile.issued, tile.pc - 1))
    print("%d sums on the network, %d broadcast words" % (len(model.net), len(model.bcast)))
    for note in model.leftovers():
        print("note: " + note)

    command = " ".join(["python3 model/cluster.py"] + (argv if argv is not None else sys.argv[1:]))
    header = ["generated by the cluster model, do not edit", "command: " + command]
    write_case(args.folder, model, programs, images, header, args.mask)
    write_counts(args.folder, model, edge_inputs, header)
    print("wrote expected results to %s" % args.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
