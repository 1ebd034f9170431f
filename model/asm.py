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

# B0 stepping
# The tree's package is A0's, so the B0 opcodes and the fields in bits 12:0
# are constants here.
REVISIONS = ("A0", "B0")
REVISION_IDS = {"A0": 0xA0, "B0": 0xB0}
OP_LOOP = 4
OP_SETX = 5
BIT_END = 12
SELECT_SHIFTS = (("D", 9), ("A", 6), ("B", 3), ("C", 0))
INDEX_REGISTERS = 4
INDEX_NAMES = ["ix%d" % register for register in range(INDEX_REGISTERS)]
LOOP_DEPTH = 2
COUNT_MAX = 1023
OFFSET_WORDS = 256
STRIDE_MIN = -128
STRIDE_MAX = 127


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
        self.end = (word >> BIT_END) & 1
        self.selects = {position: (word >> shift) & 7 for position, shift in SELECT_SHIFTS}

    @property
    def target(self):
        return self.dest & 0x1FF

    # LOOP and SETX operands
    @property
    def count(self):
        return self.dest & 0x3FF

    @property
    def index_register(self):
        return (self.word >> 10) & 3

    @property
    def base(self):
        return self.dest & 0xFF

    @property
    def stride(self):
        value = self.word & 0xFF
        return value - 0x100 if value & 0x80 else value

    def field(self, position):
        return {"D": self.dest, "A": self.a, "B": self.b, "C": self.c}[position]

    def source_positions(self):
        if self.opcode in (OP_FMA, OP_FMAS):
            return "ABC"
        if self.opcode == OP_DIV:
            return "AB"
        return ""

    def sources(self):
        """Source fields that the operation reads, in the order A, B, C."""
        return [self.field(position) for position in self.source_positions()]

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

    # B0 index registers

    def named_registers(self):
        """Index registers that step when the instruction issues on B0."""
        if self.opcode in (OP_LOOP, OP_SETX):
            return []
        return sorted({select - 1 for select in self.selects.values() if 1 <= select <= INDEX_REGISTERS})

    def address(self, position, index_values):
        """The field at position with its index register added to the offset, as B0 forms it."""
        field = self.field(position)
        select = self.selects[position]
        if field & KIND or not 1 <= select <= INDEX_REGISTERS or self.opcode in (OP_LOOP, OP_SETX) \
                or self.opcode in BRANCHES:
            return field
        return indexed_address(field, index_values[select - 1])

    def indexed_sources(self, index_values):
        return [self.address(position, index_values) for position in self.source_positions()]

    def successors(self, address):
        if self.opcode == OP_HALT:
            return []
        if self.opcode == OP_JMP:
            return [self.target]
        if self.opcode in (OP_BRN, OP_BRP):
            return [address + 1, self.target]
        return [address + 1]


def indexed_address(field, offset):
    """The bank comes from the field, and only its offset adds the register, modulo 256."""
    return (field & ~(OFFSET_WORDS - 1)) | ((field + offset) % OFFSET_WORDS)


def encode(opcode, dest=FIELD_NONE, a=FIELD_ZERO, b=FIELD_ZERO, c=FIELD_ZERO, np=0, nc=0, pop=0,
           end=0, selects=(0, 0, 0, 0)):
    word = ((opcode << SHIFT_OPCODE) | (nc << BIT_NC) | (np << BIT_NP) | (pop << BIT_POP)
            | (dest << SHIFT_D) | (a << SHIFT_A) | (b << SHIFT_B) | (c << SHIFT_C) | (end << BIT_END))
    for (_, shift), select in zip(SELECT_SHIFTS, selects):
        word |= select << shift
    return word


def encode_loop(count, pop=0, end=0):
    return encode(OP_LOOP, dest=count, pop=pop, end=end)


def encode_setx(register, base, stride, pop=0, end=0):
    return encode(OP_SETX, dest=base, pop=pop, end=end) | (register << 10) | (stride & 0xFF)


def format_select(select):
    if not select:
        return ""
    if select <= INDEX_REGISTERS:
        return "+ix%d" % (select - 1)
    return "+select%d" % select


def format_field(field, destination=False, select=0):
    if not field & KIND:
        return "r[0x%03x%s]" % (field, format_select(select))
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
    return name + format_select(select)


def disassemble(word, revision="A0"):
    inst = Instruction(word)
    b0 = revision == "B0"
    if b0 and inst.opcode == OP_LOOP:
        return "loop     %d" % inst.count
    if b0 and inst.opcode == OP_SETX:
        return "setx%s ix%d, 0x%02x, %d" % (".end    " if inst.end else "    ", inst.index_register, inst.base,
                                           inst.stride)
    name = MNEMONICS.get(inst.opcode, "op%d" % inst.opcode)
    if inst.pop:
        name += ".pop"
    if b0 and inst.end:
        name += ".end"

    def operand(position, destination=False):
        return format_field(inst.field(position), destination, inst.selects[position] if b0 else 0)

    if inst.opcode in BRANCHES:
        return "%-8s %d%s" % (name, inst.target, format_select(inst.selects["D"]) if b0 else "")
    if inst.opcode in (OP_FMA, OP_FMAS):
        a = ("-" if inst.np else "") + operand("A")
        c = ("-" if inst.nc else "") + operand("C")
        return "%-8s %s, %s, %s, %s" % (name, operand("D", True), a, operand("B"), c)
    if inst.opcode == OP_DIV:
        return "%-8s %s, %s, %s" % (name, operand("D", True), operand("A"), operand("B"))
    return name


# Parsing

class Program:
    """An assembled program: control words, operand data and symbols."""

    def __init__(self, revision="A0"):
        self.code = {}
        self.data = {}
        self.labels = {}
        self.symbols = {}
        self.name = ""
        self.revision = revision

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
    def __init__(self, source_name, revision="A0"):
        if revision not in REVISIONS:
            raise AsmError("unknown revision %r" % revision)
        self.source_name = source_name
        self.revision = revision
        self.program = Program(revision)
        self.program.name = source_name
        self.pending = []

    def fail(self, line, message):
        raise AsmError("%s:%d: %s" % (self.source_name, line, message))

    def need_b0(self, line, what):
        if self.revision != "B0":
            self.fail(line, "%s belongs to revision B0, assemble with --revision B0" % what)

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

    def indexed_address(self, line, text):
        """Return (address, select) of the inside of r[...]."""
        terms = [term.strip() for term in text.split("+")]
        registers = [term for term in terms if term.lower() in INDEX_NAMES]
        if not registers:
            return self.address(line, text), 0
        self.need_b0(line, "an index register")
        if len(registers) > 1:
            self.fail(line, "one index register per operand: r[%s]" % text)
        rest = "+".join(term for term in terms if term.lower() not in INDEX_NAMES)
        address = self.address(line, rest) if rest else 0
        return address, INDEX_NAMES.index(registers[0].lower()) + 1

    def operand(self, line, text, destination=False):
        """Return (field, negated, select)."""
        text = text.strip()
        negated = text.startswith("-")
        if negated:
            text = text[1:].strip()
        match = re.fullmatch(r"r\[(.+)\]", text)
        if match:
            address, select = self.indexed_address(line, match.group(1))
            return address, negated, select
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
            return KIND | (tag << 8) | PORT_LINK[name], negated, 0
        if destination:
            if name == "psum":
                return KIND | (tag << 8) | PORT_PSUM, negated, 0
            if name == "none":
                return FIELD_NONE, negated, 0
        else:
            if name == "bcast":
                return KIND | PORT_BCAST, negated, 0
            if name in ("zero", "0.0"):
                return FIELD_ZERO, negated, 0
            if name in ("one", "1.0"):
                return FIELD_ONE, negated, 0
        if name in self.program.symbols:
            return self.address(line, name), negated, 0
        self.fail(line, "unknown %s operand: %r" % ("destination" if destination else "source", text))

    def instruction(self, line, mnemonic, operand_text, text):
        # split the suffixes off the mnemonic
        base, *suffixes = mnemonic.split(".")
        pop = end = 0
        for suffix in suffixes:
            if suffix == "pop" and not pop:
                pop = 1
            elif suffix == "end" and not end:
                self.need_b0(line, "the loop end .end")
                end = 1
            else:
                self.fail(line, "unknown mnemonic %r" % mnemonic)
        mnemonic = base
        operands = [item.strip() for item in operand_text.split(",")] if operand_text.strip() else []

        def expect(count):
            if len(operands) != count:
                self.fail(line, "%s takes %d operands, got %d" % (mnemonic, count, len(operands)))

        def plain(field_text, destination=False):
            field, negated, select = self.operand(line, field_text, destination)
            if negated:
                self.fail(line, "operand cannot be negated here: %r" % field_text)
            return field, select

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
            dest, select_d = plain(dest_text, True)
            a, negate_a, select_a = self.operand(line, a_text)
            b, negate_b, select_b = self.operand(line, b_text)
            c, nc, select_c = self.operand(line, c_text)
            if negate_a and negate_b:
                self.fail(line, "negate A or B, not both")
            return encode(opcode, dest, a, b, c, np=int(negate_a or negate_b), nc=int(nc), pop=pop, end=end,
                          selects=(select_d, select_a, select_b, select_c))
        if mnemonic == "div":
            expect(3)
            dest, select_d = plain(operands[0], True)
            a, select_a = plain(operands[1])
            b, select_b = plain(operands[2])
            return encode(OP_DIV, dest, a, b, pop=pop, end=end, selects=(select_d, select_a, select_b, 0))
        if mnemonic in ("jmp", "brn", "brp"):
            expect(1)
            self.pending.append((self.location, line, operands[0]))
            return encode(OPCODES[mnemonic], 0, pop=pop, end=end)
        if mnemonic in ("nop", "halt"):
            expect(0)
            return encode(OPCODES[mnemonic], pop=pop, end=end)
        if mnemonic == "loop":
            self.need_b0(line, "loop")
            expect(1)
            count = self.value(line, operands[0])
            if not 1 <= count <= COUNT_MAX:
                self.fail(line, "loop count %d outside 1 to %d" % (count, COUNT_MAX))
            return encode_loop(count, pop, end)
        if mnemonic == "setx":
            self.need_b0(line, "setx")
            expect(3)
            register = operands[0].lower()
            if register not in INDEX_NAMES:
                self.fail(line, "not an index register: %r" % operands[0])
            base = self.value(line, operands[1])
            if not 0 <= base < OFFSET_WORDS:
                self.fail(line, "offset %d outside 0 to %d" % (base, OFFSET_WORDS - 1))
            stride = self.value(line, operands[2])
            if not STRIDE_MIN <= stride <= STRIDE_MAX:
                self.fail(line, "stride %d outside %d to %d" % (stride, STRIDE_MIN, STRIDE_MAX))
            return encode_setx(INDEX_NAMES.index(register), base, stride, pop, end)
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
                        "bcast", "psum", "zero", "one", "none") or name.lower() in INDEX_NAMES:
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


def assemble(text, source_name="<input>", revision="A0"):
    return Parser(source_name, revision).parse(text)


def assemble_file(path, revision="A0"):
    with open(path) as handle:
        return assemble(handle.read(), path, revision)


def from_words(words, source_name="<words>", revision="A0"):
    program = Program(revision)
    program.name = source_name
    for address, word in enumerate(words):
        program.code[address] = Instruction(word, address + 1, disassemble(word, revision))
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


def check_encoding(report, address, inst, revision="A0"):
    """Rule 4: reserved bits zero and reserved codes unused."""
    if revision == "B0":
        check_encoding_b0(report, address, inst)
        if inst.opcode in (OP_LOOP, OP_SETX):
            return
    elif inst.reserved:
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


def check_encoding_b0(report, address, inst):
    """Rule 4 on the B0 fields: LOOP and SETX words and the reserved selects."""
    if inst.opcode in (OP_LOOP, OP_SETX):
        name = "LOOP" if inst.opcode == OP_LOOP else "SETX"
        for position, field in zip("ABC", inst.all_sources()):
            if field != FIELD_ZERO:
                report.violation(4, inst, address, "unused source %s must name the constant +0.0" % position)
        if inst.np or inst.nc or inst.pop:
            report.violation(4, inst, address, "flag bits 59:57 set on %s" % name)
        if inst.opcode == OP_LOOP:
            if inst.dest & KIND:
                report.violation(4, inst, address, "bit 56 of LOOP must be zero")
            if inst.reserved & ~(1 << BIT_END):
                report.violation(4, inst, address, "bits 11:0 of LOOP must be zero")
        else:
            if inst.dest & ~0xFF:
                report.violation(4, inst, address, "bits 56:54 of SETX must be zero")
            if inst.word & 0x300:
                report.violation(4, inst, address, "bits 9:8 of SETX must be zero")
        return
    for position, select in inst.selects.items():
        if select > INDEX_REGISTERS:
            report.violation(4, inst, address, "reserved index select %d in %s" % (select, position))


def check_selects(report, address, inst):
    """Rules 6 to 8 on one word: the LOOP count, and where E and the selects may stand."""
    if inst.opcode in (OP_LOOP, OP_SETX):
        name = "LOOP" if inst.opcode == OP_LOOP else "SETX"
        if inst.end:
            report.violation(7, inst, address, "E set on %s" % name)
        if inst.opcode == OP_LOOP and inst.count == 0:
            report.violation(6, inst, address, "LOOP count 0, it must be 1 to %d" % COUNT_MAX)
        return
    if inst.opcode in BRANCHES or inst.opcode == OP_HALT:
        name = MNEMONICS[inst.opcode].upper()
        if inst.end:
            report.violation(7, inst, address, "E set on %s" % name)
        for position, select in inst.selects.items():
            if select:
                report.violation(7, inst, address, "%s with select %d in %s" % (name, select, position))
        return
    for position in "DABC":
        select = inst.selects[position]
        if 1 <= select <= INDEX_REGISTERS and inst.field(position) & KIND:
            report.violation(8, inst, address, "%s names ix%d in a field of kind 1 (0x%03x)"
                             % (position, select - 1, inst.field(position)))


def ends_loop(inst):
    """E acts on opcodes 0 to 7 other than LOOP and SETX, as the sequencer decodes it."""
    return bool(inst.end) and inst.opcode < 8 and inst.opcode not in (OP_LOOP, OP_SETX)


def loop_context(report, code):
    """Rule 6 by address: return the loops open at each word, outer first."""
    context = {}
    open_loops = []
    for address in range(CMEM_WORDS):
        context[address] = tuple(open_loops)
        inst = code.get(address)
        if inst is None:
            continue
        if inst.opcode == OP_LOOP:
            if len(open_loops) == LOOP_DEPTH:
                report.violation(6, inst, address, "LOOP with %d loops open" % LOOP_DEPTH)
            else:
                open_loops.append(address)
        elif ends_loop(inst):
            if open_loops:
                open_loops.pop()
            else:
                report.violation(6, inst, address, "E set with no loop body open")
    for loop in open_loops:
        report.violation(6, code[loop], loop, "loop body has no word with E set")
    return context


def check_loops(report, code, reachable, entry):
    """Rule 6 on every path: bodies are entered through their LOOP and left through their end or a HALT."""
    context = loop_context(report, code)
    if context[entry]:
        report.violation(6, None, entry, "execution starts inside the body of the loop at cmem %d"
                         % context[entry][-1])
    for address in sorted(reachable):
        inst = code.get(address)
        if inst is None:
            continue
        here = context[address]
        if inst.opcode not in BRANCHES:
            continue
        there = context[inst.target]
        for loop in here:
            if loop not in there:
                report.violation(6, inst, address, "branch to cmem %d leaves the body of the loop at cmem %d"
                                 % (inst.target, loop))
        for loop in there:
            if loop not in here:
                report.violation(6, inst, address, "branch to cmem %d enters the body of the loop at cmem %d"
                                 % (inst.target, loop))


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


# The B0 walk runs the program's control flow without its data: loop
# counters, index registers and strides are exact, and each branch on the
# sign flag is taken both ways. A state is the PC with those registers. At
# branch targets the walk merges, for each state, the words written in the
# last L - 1 instructions by distance, and stops once a state comes back with
# nothing new.
WALK_LIMIT = 2_000_000


def loop_position(loops):
    return "".join(", pass %d of %d of the loop at cmem %d" % (count - left + 1, count, start - 1)
                   for start, count, left in loops)


def walk_table(code):
    """Each word's indexed reads and write, stepped registers and kind of next PC."""
    table = {}
    for address, inst in code.items():
        def indexed(position):
            select = inst.selects[position]
            return inst.field(position), select - 1 if 1 <= select <= INDEX_REGISTERS else -1

        reads = tuple(indexed(position) for position in inst.source_positions()
                      if not inst.field(position) & KIND)
        write = indexed("D") if inst.writes() is not None else None
        if inst.opcode in (OP_HALT, OP_JMP, OP_LOOP, OP_SETX):
            flow = inst.opcode
        elif inst.opcode in (OP_BRN, OP_BRP):
            flow = OP_BRN
        elif ends_loop(inst):
            flow = "end"
        else:
            flow = None
        table[address] = (reads, write, tuple(inst.named_registers()), flow)
    return table


def walk_b0(report, code, entry):
    """Rule 1 on every path with the index registers at each step."""
    table = walk_table(code)

    # Every cycle of states passes a branch target, because loop counters
    # only count down between one LOOP and the next, so merging there ends
    # the walk.
    joins = {entry} | {inst.target for inst in code.values() if inst.opcode in BRANCHES}
    merged = {}
    flagged = set()
    steps = 0
    empty = (frozenset(),) * (LATENCY - 1)
    pending = [(entry, (), (0,) * INDEX_REGISTERS, (0,) * INDEX_REGISTERS, empty)]
    while pending:
        pc, loops, index, strides, window = pending.pop()
        while pc in table:
            reads, write, named, flow = table[pc]

            # merge at a join and stop when nothing is new
            if pc in joins:
                key = (pc, loops, index, strides)
                known = merged.get(key)
                if known is not None:
                    window = tuple(old | new for old, new in zip(known, window))
                    if window == known:
                        break
                merged[key] = window
            steps += 1
            if steps > WALK_LIMIT:
                report.violation(1, None, None, "not checked, the walk of the index registers passed %d "
                                 "instructions" % WALK_LIMIT)
                return

            # reads against the writes of the last L - 1 instructions
            addresses = [field if select < 0 else indexed_address(field, index[select]) for field, select in reads]
            for distance, writes in enumerate(window, 1):
                for written, producer in writes:
                    if written in addresses and (producer, pc) not in flagged:
                        flagged.add((producer, pc))
                        report.violation(1, code[pc], pc, "reads r[0x%03x] %d instruction%s after its write at "
                                         "line %d (cmem %d)%s, L is %d"
                                         % (written, distance, "s" if distance > 1 else "", code[producer].line,
                                            producer, loop_position(loops), LATENCY))
            if write is None:
                window = (frozenset(),) + window[:-1]
            else:
                field, select = write
                written = field if select < 0 else indexed_address(field, index[select])
                window = (frozenset([(written, pc)]),) + window[:-1]

            # step the index registers
            if flow == OP_SETX:
                inst = code[pc]
                register = inst.index_register
                index = index[:register] + (inst.base,) + index[register + 1:]
                strides = strides[:register] + (inst.stride,) + strides[register + 1:]
            elif named:
                stepped = list(index)
                for register in named:
                    stepped[register] = (stepped[register] + strides[register]) % OFFSET_WORDS
                index = tuple(stepped)

            # next PC
            if flow is None or flow == OP_SETX:
                pc += 1
            elif flow == OP_HALT:
                break
            elif flow == OP_JMP:
                pc = code[pc].target
            elif flow == OP_BRN:
                pending.append((code[pc].target, loops, index, strides, window))
                pc += 1
            elif flow == OP_LOOP:
                if len(loops) == LOOP_DEPTH:
                    break
                count = code[pc].count
                loops = loops + ((pc + 1, count, count),)
                pc += 1
            elif loops:
                start, count, left = loops[-1]
                if left > 1:
                    loops = loops[:-1] + ((start, count, left - 1),)
                    pc = start
                else:
                    loops = loops[:-1]
                    pc += 1
            else:
                pc += 1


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


def bank_extra(inst, revision="A0"):
    """Extra read cycles of one word. On B0 the bank and the words come from the control word."""
    banks = {}
    for position in inst.source_positions():
        field = inst.field(position)
        if not field & KIND:
            select = inst.selects[position] if revision == "B0" and inst.selects[position] <= INDEX_REGISTERS else 0
            banks.setdefault(field >> 8, set()).add((field, select))
    return sum(len(words) - 1 for words in banks.values())


def check_banks(report, code, revision="A0"):
    """Rule 5: bank conflicts are legal, so they are only reported."""
    extra_total = 0
    for address, inst in sorted(code.items()):
        extra = bank_extra(inst, revision)
        if extra:
            extra_total += extra
            report.note(inst, address, "bank conflict, %d extra cycle%s" % (extra, "s" if extra > 1 else ""))
    return extra_total


def check_program(program, depth=LINK_FIFO_DEPTH, entry=0, revision=None):
    """Check rules 1, 2, 4 and 5, and 6 to 8 on B0, on one program and return the report."""
    revision = revision or program.revision
    report = Report(program.name)
    code = program.code
    for address, inst in sorted(code.items()):
        check_encoding(report, address, inst, revision)
        check_fifo_words(report, address, inst, depth)
        if revision == "B0":
            check_selects(report, address, inst)
    if revision == "B0":
        reachable = check_paths(report, code, entry)
        check_loops(report, code, reachable, entry)
        walk_b0(report, code, entry)
        report.bank_extra = check_banks(report, code, revision)
        return report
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
    parser.add_argument("--revision", choices=REVISIONS, default="A0",
                        help="stepping whose control word and rules apply (default A0)")
    parser.add_argument("-q", "--quiet", action="store_true", help="do not list bank conflicts")
    args = parser.parse_args(argv)

    try:
        check_package()
        if args.cluster:
            import cluster
            failures = cluster.check_case(args.cluster, depth=args.depth, revision=args.revision)
            return 1 if failures else 0
        if args.check_hex:
            words = read_hex(args.check_hex)
            if len(words) > CMEM_WORDS:
                raise AsmError("%s: more than %d words" % (args.check_hex, CMEM_WORDS))
            while len(words) > 1 and words[-1] == 0:
                words.pop()
            program = from_words(words, args.check_hex, args.revision)
        elif args.source:
            program = assemble_file(args.source, args.revision)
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
