#!/usr/bin/env python3
# Control-word assembler and program rule checker

import argparse
import os
import re
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "lepe_pkg.sv")

CMEM_WORDS = 512
OMEM_WORDS = 1024
LATENCY = 7


def read_package(path=PACKAGE):
    """Return the integer localparams of the RTL package by name."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*localparam\s+[\w\s\[\]:]*?\b(\w+)\s*=\s*(?:\d+'[dD])?(\d+)\s*;", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    return values


PKG = read_package()
LINK_FIFO_DEPTH = PKG["LINK_FIFO_DEPTH"]

# opcodes
OP_NOP = PKG["OP_NOP"]
OP_FMA = PKG["OP_FMA"]
OP_FMAS = PKG["OP_FMAS"]
OP_DIV = PKG["OP_DIV"]
OP_JMP = PKG["OP_JMP"]
OP_BRN = PKG["OP_BRN"]
OP_BRP = PKG["OP_BRP"]
OP_HALT = PKG["OP_HALT"]
ARITHMETIC = (OP_FMA, OP_FMAS, OP_DIV)
BRANCHES = (OP_JMP, OP_BRN, OP_BRP)
OPCODES = {
    "nop": OP_NOP, "fma": OP_FMA, "fmas": OP_FMAS, "div": OP_DIV,
    "jmp": OP_JMP, "brn": OP_BRN, "brp": OP_BRP, "halt": OP_HALT,
}
MNEMONICS = {value: key for key, value in OPCODES.items()}

# operand codes
PORT_LINK = {"w": PKG["PORT_LINK_W"], "e": PKG["PORT_LINK_E"], "n": PKG["PORT_LINK_N"], "s": PKG["PORT_LINK_S"]}
LINK_NAMES = {value: key for key, value in PORT_LINK.items()}
PORT_BCAST = PKG["PORT_BCAST"]
PORT_PSUM = PKG["PORT_PSUM"]
PORT_ZERO = PKG["PORT_ZERO"]
PORT_ONE = PKG["PORT_ONE"]
PORT_NONE = PKG["PORT_NONE"]
KIND = 1 << 10
FIELD_ZERO = KIND | PORT_ZERO
FIELD_ONE = KIND | PORT_ONE
FIELD_NONE = KIND | PORT_NONE

# control word fields
SHIFT_OPCODE = PKG["OPCODE_LSB"]
BIT_NP = PKG["FLAG_NEG_PRODUCT"]
BIT_NC = PKG["FLAG_NEG_ADDEND"]
BIT_POP = PKG["FLAG_POP_BCAST"]
SHIFT_D = PKG["DEST_LSB"]
SHIFT_A = PKG["SRC_A_LSB"]
SHIFT_B = PKG["SRC_B_LSB"]
SHIFT_C = PKG["SRC_C_LSB"]
FIELD_MASK = (1 << PKG["FIELD_BITS"]) - 1
RESERVED_MASK = (1 << SHIFT_C) - 1


class AsmError(Exception):
    pass


class Instruction:
    """One decoded control word."""

    def __init__(self, word, line=0, text=""):
        self.word = word
        self.line = line
        self.text = text
        self.opcode = (word >> SHIFT_OPCODE) & 0xF
        self.np = (word >> BIT_NP) & 1
        self.nc = (word >> BIT_NC) & 1
        self.pop = (word >> BIT_POP) & 1
        self.dest = (word >> SHIFT_D) & FIELD_MASK
        self.a = (word >> SHIFT_A) & FIELD_MASK
        self.b = (word >> SHIFT_B) & FIELD_MASK
        self.c = (word >> SHIFT_C) & FIELD_MASK
        self.reserved = word & RESERVED_MASK

    @property
    def target(self):
        return self.dest & 0x1FF

    def sources(self):
        """Source fields that the operation reads, in the order A, B, C."""
        if self.opcode in (OP_FMA, OP_FMAS):
            return [self.a, self.b, self.c]
        if self.opcode == OP_DIV:
            return [self.a, self.b]
        return []

    def all_sources(self):
        return [self.a, self.b, self.c]

    def reads(self):
        """omem addresses read by the sources."""
        return [field for field in self.sources() if not field & KIND]

    def writes(self):
        """omem address written, or None."""
        if self.opcode in ARITHMETIC and not self.dest & KIND:
            return self.dest
        return None

    def fifo_counts(self):
        counts = {}
        for field in self.sources():
            if field & KIND and (field & 0xF) in LINK_NAMES:
                name = LINK_NAMES[field & 0xF]
                counts[name] = counts.get(name, 0) + 1
        return counts

    def reads_bcast(self):
        return any(field & KIND and (field & 0xF) == PORT_BCAST for field in self.sources())

    def send_port(self):
        """('link', name, tag), ('psum', tag) or None for the destination."""
        if self.opcode not in ARITHMETIC or not self.dest & KIND:
            return None
        code = self.dest & 0xF
        tag = (self.dest >> 8) & 3
        if code in LINK_NAMES:
            return ("link", LINK_NAMES[code], tag)
        if code == PORT_PSUM:
            return ("psum", None, tag)
        return None

    def is_multiply_add(self):
        return self.opcode in ARITHMETIC

    def successors(self, address):
        if self.opcode == OP_HALT:
            return []
        if self.opcode == OP_JMP:
            return [self.target]
        if self.opcode in (OP_BRN, OP_BRP):
            return [address + 1, self.target]
        return [address + 1]


def encode(opcode, dest=FIELD_NONE, a=FIELD_ZERO, b=FIELD_ZERO, c=FIELD_ZERO, np=0, nc=0, pop=0):
    return ((opcode << SHIFT_OPCODE) | (nc << BIT_NC) | (np << BIT_NP) | (pop << BIT_POP)
            | (dest << SHIFT_D) | (a << SHIFT_A) | (b << SHIFT_B) | (c << SHIFT_C))


def format_field(field, destination=False):
    if not field & KIND:
        return "r[0x%03x]" % field
    code = field & 0xF
    tag = (field >> 8) & 3
    if code in LINK_NAMES:
        name = LINK_NAMES[code]
    elif code == PORT_BCAST:
        name = "psum" if destination else "bcast"
    elif code == PORT_ZERO:
        name = "zero"
    elif code == PORT_ONE:
        name = "one"
    elif code == PORT_NONE:
        name = "none"
    else:
        name = "port%d" % code
    if destination and tag:
        name += ":%d" % tag
    return name


def disassemble(word):
    inst = Instruction(word)
    name = MNEMONICS.get(inst.opcode, "op%d" % inst.opcode)
    if inst.pop:
        name += ".pop"
    if inst.opcode in BRANCHES:
        return "%-8s %d" % (name, inst.target)
    if inst.opcode in (OP_FMA, OP_FMAS):
        a = ("-" if inst.np else "") + format_field(inst.a)
        c = ("-" if inst.nc else "") + format_field(inst.c)
        return "%-8s %s, %s, %s, %s" % (name, format_field(inst.dest, True), a, format_field(inst.b), c)
    if inst.opcode == OP_DIV:
        return "%-8s %s, %s, %s" % (name, format_field(inst.dest, True), format_field(inst.a), format_field(inst.b))
    return name


# Parsing

class Program:
    """An assembled program: control words, operand data and symbols."""

    def __init__(self):
        self.code = {}
        self.data = {}
        self.labels = {}
        self.symbols = {}
        self.name = ""

    def words(self):
        return [self.code[address].word if address in self.code else 0 for address in range(CMEM_WORDS)]

    def omem(self, base=None):
        image = list(base) if base is not None else [0] * OMEM_WORDS
        for address, value in self.data.items():
            image[address] = value
        return image


def parse_int(text):
    return int(text.replace("_", ""), 0)


class Parser:
    def __init__(self, source_name):
        self.source_name = source_name
        self.program = Program()
        self.program.name = source_name
        self.pending = []

    def fail(self, line, message):
        raise AsmError("%s:%d: %s" % (self.source_name, line, message))

    def value(self, line, text):
        text = text.strip()
        match = re.fullmatch(r"([A-Za-z_]\w*)\s*(?:([-+])\s*(\w+))?", text)
        if match and match.group(1) in self.program.symbols:
            offset = self.value(line, match.group(3)) if match.group(3) else 0
            return self.program.symbols[match.group(1)] + (-offset if match.group(2) == "-" else offset)
        try:
            return parse_int(text)
        except ValueError:
            self.fail(line, "not a number or symbol: %r" % text)

    def address(self, line, text):
        value = self.value(line, text)
        if not 0 <= value < OMEM_WORDS:
            self.fail(line, "omem address out of range: %r" % text)
        return value

    def operand(self, line, text, destination=False):
        """Return (field, negated)."""
        text = text.strip()
        negated = text.startswith("-")
        if negated:
            text = text[1:].strip()
        match = re.fullmatch(r"r\[(.+)\]", text)
        if match:
            return self.address(line, match.group(1)), negated
        name, _, tag_text = text.partition(":")
        name = name.strip()
        tag = 0
        if tag_text:
            if not destination or name not in ("w", "e", "n", "s", "psum"):
                self.fail(line, "a tag is only given on a link or psum destination: %r" % text)
            tag = self.value(line, tag_text)
            if not 0 <= tag <= 3:
                self.fail(line, "tag out of range: %r" % text)
        if name in PORT_LINK:
            return KIND | (tag << 8) | PORT_LINK[name], negated
        if destination:
            if name == "psum":
                return KIND | (tag << 8) | PORT_PSUM, negated
            if name == "none":
                return FIELD_NONE, negated
        else:
            if name == "bcast":
                return KIND | PORT_BCAST, negated
            if name in ("zero", "0.0"):
                return FIELD_ZERO, negated
            if name in ("one", "1.0"):
                return FIELD_ONE, negated
        if name in self.program.symbols:
            return self.address(line, name), negated
        self.fail(line, "unknown %s operand: %r" % ("destination" if destination else "source", text))

    def instruction(self, line, mnemonic, operand_text, text):
        pop = 0
        if mnemonic.endswith(".pop"):
            pop = 1
            mnemonic = mnemonic[:-4]
        operands = [item.strip() for item in operand_text.split(",")] if operand_text.strip() else []

        def expect(count):
            if len(operands) != count:
                self.fail(line, "%s takes %d operands, got %d" % (mnemonic, count, len(operands)))

        def plain(field_text, destination=False):
            field, negated = self.operand(line, field_text, destination)
            if negated:
                self.fail(line, "operand cannot be negated here: %r" % field_text)
            return field

        if mnemonic in ("fma", "fmas", "mul", "add", "mov"):
            opcode = OPCODES["fmas" if mnemonic == "fmas" else "fma"]
            if mnemonic in ("fma", "fmas"):
                expect(4)
                dest_text, a_text, b_text, c_text = operands
            elif mnemonic == "mul":
                expect(3)
                dest_text, a_text, b_text, c_text = operands + ["zero"]
            elif mnemonic == "add":
                expect(3)
                dest_text, a_text, c_text = operands
                b_text = "one"
            else:
                expect(2)
                dest_text, a_text, b_text, c_text = operands + ["one", "zero"]
            dest = plain(dest_text, True)
            a, negate_a = self.operand(line, a_text)
            b, negate_b = self.operand(line, b_text)
            c, nc = self.operand(line, c_text)
            if negate_a and negate_b:
                self.fail(line, "negate A or B, not both")
            return encode(opcode, dest, a, b, c, np=int(negate_a or negate_b), nc=int(nc), pop=pop)
        if mnemonic == "div":
            expect(3)
            return encode(OP_DIV, plain(operands[0], True), plain(operands[1]), plain(operands[2]), pop=pop)
        if mnemonic in ("jmp", "brn", "brp"):
            expect(1)
            self.pending.append((self.location, line, operands[0]))
            return encode(OPCODES[mnemonic], 0, pop=pop)
        if mnemonic in ("nop", "halt"):
            expect(0)
            return encode(OPCODES[mnemonic], pop=pop)
        self.fail(line, "unknown mnemonic %r" % mnemonic)

    def data_values(self, line, directive, text):
        values = []
        for item in text.split(","):
            item = item.strip()
            if directive == ".word":
                value = self.value(line, item)
                if not 0 <= value < (1 << 32):
                    self.fail(line, "word out of range: %r" % item)
                values.append(value)
            else:
                try:
                    values.append(fp32.from_fraction(Fraction(item)) if item.lower() not in ("inf", "-inf", "nan")
                                  else fp32.from_float(float(item)))
                except (ValueError, ZeroDivisionError):
                    self.fail(line, "not a number: %r" % item)
        return values

    def parse(self, text):
        section = "text"
        self.location = 0
        data_location = 0
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.split(";", 1)[0].strip()
            while True:
                match = re.match(r"([A-Za-z_.][\w.]*)\s*:(?!\d)\s*(.*)", line)
                if not match or match.group(1).startswith("."):
                    break
                label = match.group(1)
                if label in self.program.labels or label in self.program.symbols:
                    self.fail(number, "label defined twice: %s" % label)
                if section == "text":
                    self.program.labels[label] = self.location
                else:
                    self.program.symbols[label] = data_location
                line = match.group(2).strip()
            if not line:
                continue
            head, _, rest = line.partition(" ")
            head = head.lower()
            rest = rest.strip()
            if head == ".text":
                section = "text"
            elif head == ".data":
                section = "data"
            elif head in (".equ", ".set"):
                name, _, value = rest.partition(",")
                name = name.strip()
                if not re.fullmatch(r"[A-Za-z_]\w*", name) or name in PORT_LINK or name in (
                        "bcast", "psum", "zero", "one", "none"):
                    self.fail(number, "bad symbol name %r" % name)
                self.program.symbols[name] = self.value(number, value)
            elif head == ".org":
                value = self.value(number, rest)
                if section == "text":
                    if not 0 <= value < CMEM_WORDS:
                        self.fail(number, "cmem address out of range")
                    self.location = value
                else:
                    data_location = self.address(number, rest)
            elif head in (".word", ".float"):
                if section != "data":
                    self.fail(number, "%s belongs in .data" % head)
                for value in self.data_values(number, head, rest):
                    if data_location >= OMEM_WORDS:
                        self.fail(number, "data past the end of omem")
                    if data_location in self.program.data:
                        self.fail(number, "omem word 0x%03x given twice" % data_location)
                    self.program.data[data_location] = value
                    data_location += 1
            elif head.startswith("."):
                self.fail(number, "unknown directive %s" % head)
            else:
                if section != "text":
                    self.fail(number, "instruction in .data")
                if self.location >= CMEM_WORDS:
                    self.fail(number, "program longer than %d words" % CMEM_WORDS)
                if self.location in self.program.code:
                    self.fail(number, "cmem word %d given twice" % self.location)
                word = self.instruction(number, head, rest, line)
                self.program.code[self.location] = Instruction(word, number, line)
                self.location += 1

        # resolve branch targets
        for address, number, label in self.pending:
            if label in self.program.labels:
                target = self.program.labels[label]
            else:
                target = self.value(number, label)
            if not 0 <= target < CMEM_WORDS:
                self.fail(number, "branch target out of range: %r" % label)
            inst = self.program.code[address]
            word = inst.word | (target << SHIFT_D)
            self.program.code[address] = Instruction(word, inst.line, inst.text)
        return self.program


def assemble(text, source_name="<input>"):
    return Parser(source_name).parse(text)


def assemble_file(path):
    with open(path) as handle:
        return assemble(handle.read(), path)


def from_words(words, source_name="<words>"):
    program = Program()
    program.name = source_name
    for address, word in enumerate(words):
        program.code[address] = Instruction(word, address + 1, disassemble(word))
    return program


# Rule checks

class Report:
    def __init__(self, name):
        self.name = name
        self.violations = []
        self.notes = []

    def violation(self, rule, inst, address, message):
        where = "%s:%d" % (self.name, inst.line) if inst is not None else self.name
        text = "%s: rule %s: %s" % (where, rule, message)
        if address is not None:
            text += " (cmem %d)" % address
        self.violations.append(text)

    def note(self, inst, address, message):
        self.notes.append("%s:%d: %s (cmem %d)" % (self.name, inst.line, message, address))


def check_encoding(report, address, inst):
    """Rule 4: reserved bits zero and reserved codes unused."""
    if inst.reserved:
        report.violation(4, inst, address, "reserved bits 12:0 are 0x%04x" % inst.reserved)
    if inst.opcode not in MNEMONICS:
        report.violation(4, inst, address, "reserved opcode %d" % inst.opcode)
        return
    for position, field in zip("ABC", inst.all_sources()):
        if inst.opcode in (OP_FMA, OP_FMAS) or (inst.opcode == OP_DIV and position != "C"):
            if field & KIND and ((field & 0xF) not in list(LINK_NAMES) + [PORT_BCAST, PORT_ZERO, PORT_ONE]
                                 or field & 0x3F0):
                report.violation(4, inst, address, "reserved source code 0x%03x in %s" % (field, position))
        elif field != FIELD_ZERO:
            report.violation(4, inst, address, "unused source %s must name the constant +0.0" % position)
    if inst.opcode in ARITHMETIC and inst.dest & KIND:
        code = inst.dest & 0xF
        if code not in list(LINK_NAMES) + [PORT_PSUM, PORT_NONE] or inst.dest & 0xF0:
            report.violation(4, inst, address, "reserved destination code 0x%03x" % inst.dest)
        elif code == PORT_NONE and inst.dest & 0x300:
            report.violation(4, inst, address, "tag bits set on a destination without a write")
    if inst.opcode in BRANCHES and inst.dest >> 9:
        report.violation(4, inst, address, "bits 56:55 of a branch must be zero")
    if inst.opcode not in (OP_FMA, OP_FMAS) and (inst.np or inst.nc):
        if inst.opcode != OP_DIV:
            report.violation(4, inst, address, "negate flags set on %s" % MNEMONICS[inst.opcode])


def check_fifo_words(report, address, inst, depth):
    """Rule 2: at most depth words from one link FIFO in one instruction."""
    for name, count in inst.fifo_counts().items():
        if count > depth:
            report.violation(2, inst, address, "takes %d words from FIFO %s, more than LINK_FIFO_DEPTH %d"
                             % (count, name, depth))


def check_latency(report, code):
    """Rule 1: every consumer at least L instructions after its producer on every path."""
    for address, inst in sorted(code.items()):
        written = inst.writes()
        if written is None:
            continue
        frontier = {address}
        for distance in range(1, LATENCY):
            following = set()
            for current in frontier:
                if current not in code:
                    continue
                following.update(code[current].successors(current))
            for consumer in sorted(following):
                if consumer in code and written in code[consumer].reads():
                    report.violation(1, code[consumer], consumer,
                                     "reads r[0x%03x] %d instruction%s after its write at line %d (cmem %d), L is %d"
                                     % (written, distance, "s" if distance > 1 else "", inst.line, address, LATENCY))
            frontier = following


def check_paths(report, code, entry):
    """Every reachable instruction exists and every branch target is code."""
    seen = set()
    stack = [entry]
    while stack:
        address = stack.pop()
        if address in seen:
            continue
        seen.add(address)
        if address not in code:
            report.violation("path", None, address, "execution reaches cmem %d, which holds no instruction" % address)
            continue
        for following in code[address].successors(address):
            if following >= CMEM_WORDS:
                report.violation("path", code[address], address, "execution runs past the end of cmem")
            else:
                stack.append(following)
    return seen


def check_banks(report, code):
    """Rule 5: bank conflicts are legal, so they are only reported."""
    extra_total = 0
    for address, inst in sorted(code.items()):
        banks = {}
        for field in inst.reads():
            banks.setdefault(field >> 8, set()).add(field)
        extra = sum(len(words) - 1 for words in banks.values())
        if extra:
            extra_total += extra
            report.note(inst, address, "bank conflict, %d extra cycle%s" % (extra, "s" if extra > 1 else ""))
    return extra_total


def check_program(program, depth=LINK_FIFO_DEPTH, entry=0):
    """Check rules 1, 2, 4 and 5 on one program and return the report."""
    report = Report(program.name)
    code = program.code
    for address, inst in sorted(code.items()):
        check_encoding(report, address, inst)
        check_fifo_words(report, address, inst, depth)
    check_latency(report, code)
    check_paths(report, code, entry)
    report.bank_extra = check_banks(report, code)
    return report


def check_package(path=PACKAGE):
    """Check that the package's LINK_FIFO_DEPTH lies in the accepted range."""
    depth = read_package(path)["LINK_FIFO_DEPTH"]
    if not 2 <= depth <= 6:
        raise AsmError("LINK_FIFO_DEPTH %d outside 2 to 6" % depth)
    return depth


# Output files

def hex_header(comment_lines):
    return "".join("// %s\n" % line for line in comment_lines)


def write_cmem(path, words, comment_lines):
    with open(path, "w") as handle:
        handle.write(hex_header(comment_lines))
        for word in words:
            handle.write("%016x\n" % word)


def write_omem(path, words, comment_lines):
    with open(path, "w") as handle:
        handle.write(hex_header(comment_lines))
        for word in words:
            handle.write("%08x\n" % word)


def read_hex(path, count=None):
    values = []
    with open(path) as handle:
        for raw in handle:
            line = raw.split("//", 1)[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                raise AsmError("%s: address records are not supported" % path)
            values.append(int(line, 16))
    if count is not None and len(values) != count:
        raise AsmError("%s: %d words, expected %d" % (path, len(values), count))
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(description="Assemble a tile program and check the program rules.")
    parser.add_argument("source", nargs="?", help="program source (.s)")
    parser.add_argument("-o", "--output", help="cmem image to write (512 lines of 16 hex digits)")
    parser.add_argument("-m", "--omem", help="omem image to write from the .data section (1024 lines)")
    parser.add_argument("--check-hex", help="check a cmem image in place of a source")
    parser.add_argument("--cluster", help="case folder: also run the four programs for rule 3")
    parser.add_argument("--depth", type=int, default=LINK_FIFO_DEPTH,
                        help="link FIFO depth for the checks (default from the RTL package)")
    parser.add_argument("--entry", type=int, default=0, help="start PC (default 0)")
    parser.add_argument("-q", "--quiet", action="store_true", help="do not list bank conflicts")
    args = parser.parse_args(argv)

    try:
        check_package()
        if args.cluster:
            import cluster
            failures = cluster.check_case(args.cluster, depth=args.depth)
            return 1 if failures else 0
        if args.check_hex:
            words = read_hex(args.check_hex)
            if len(words) > CMEM_WORDS:
                raise AsmError("%s: more than %d words" % (args.check_hex, CMEM_WORDS))
            while len(words) > 1 and words[-1] == 0:
                words.pop()
            program = from_words(words, args.check_hex)
        elif args.source:
            program = assemble_file(args.source)
        else:
            parser.error("give a source file, --check-hex or --cluster")
    except (AsmError, OSError, KeyError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1

    report = check_program(program, depth=args.depth, entry=args.entry)
    if not args.quiet:
        for note in report.notes:
            print("note: " + note)
    for violation in report.violations:
        print("error: " + violation, file=sys.stderr)
    print("%s: %d instructions, %d bank conflict cycles, %d violations"
          % (program.name, len(program.code), report.bank_extra, len(report.violations)))
    if report.violations:
        return 1

    command = " ".join(["python3 model/asm.py"] + (argv if argv is not None else sys.argv[1:]))
    if args.output:
        write_cmem(args.output, program.words(), ["generated by the assembler from " + program.name,
                                                  "command: " + command])
    if args.omem:
        write_omem(args.omem, program.omem(), ["generated by the assembler from " + program.name,
                                               "command: " + command])
    return 0


if __name__ == "__main__":
    sys.exit(main())
