#!/usr/bin/env python3
# Assembler and program rule tests

import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "asm_reject")
ASM = os.path.join(ROOT, "model", "asm.py")
sys.path.insert(0, os.path.join(ROOT, "model"))

import asm  # noqa: E402

passed = 0
failed = 0


def report(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
        print("pass %s" % name)
    else:
        failed += 1
        print("FAIL %s %s" % (name, detail))


def run(arguments):
    result = subprocess.run([sys.executable, ASM] + arguments, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# Reject one bad program per rule
REJECTS = [
    ("rule1_straight.s", [], "rule 1:"),
    ("rule1_loop.s", [], "rule 1:"),
    ("rule1_branch.s", [], "rule 1:"),
    ("rule2_fifo_words.s", ["--depth", "2"], "rule 2:"),
    ("rule3_halo", ["--cluster"], "rule 3:"),
    ("rule4_reserved_bits.cmem.hex", ["--check-hex"], "rule 4: reserved bits"),
    ("rule4_reserved_opcode.cmem.hex", ["--check-hex"], "rule 4: reserved opcode"),
    ("rule4_reserved_source.cmem.hex", ["--check-hex"], "rule 4: reserved source"),
    ("rule4_reserved_dest.cmem.hex", ["--check-hex"], "rule 4: reserved destination"),
    ("rule4_unused_source.cmem.hex", ["--check-hex"], "rule 4: unused source"),
    ("path_fall_off.s", [], "holds no instruction"),
    ("syntax_source_tag.s", [], "a tag is only given"),
]
print("rejected programs")
listed = set()
for name, options, expected in REJECTS:
    listed.add(name)
    path = os.path.join(CASES, name)
    code, output = run(options + [path])
    report(name, code != 0 and expected in output, "exit %d\n%s" % (code, output))

# Check that every case in the folder is exercised
for name in sorted(os.listdir(CASES)):
    report("listed " + name, name in listed)

# Accept the same programs where the rule allows them
print("accepted programs")
code, output = run([os.path.join(CASES, "rule2_fifo_words.s")])
report("rule 2 holds at the package depth", code == 0, output)
code, output = run(["--cluster", os.path.join(CASES, "rule3_halo"), "--depth", "8"])
report("rule 3 holds at depth 8", code == 0, output)

# Report bank conflicts without rejecting
source = """
    fma   r[0x010], r[0x101], r[0x102], r[0x203]
    nop
    halt
"""
program = asm.assemble(source, "bank_conflict")
checked = asm.check_program(program)
report("bank conflict is legal", not checked.violations, checked.violations)
report("bank conflict is reported", checked.bank_extra == 1 and len(checked.notes) == 1, checked.notes)

# Check the encoding against the control word table
print("encoding")
word = asm.assemble("fmas.pop e:3, -r[0x105], bcast, -one\n", "encode").code[0].word
fields = {
    "opcode": (word >> 60) & 0xF, "np": (word >> 57) & 1, "nc": (word >> 58) & 1, "pop": (word >> 59) & 1,
    "dest": (word >> 46) & 0x7FF, "a": (word >> 35) & 0x7FF, "b": (word >> 24) & 0x7FF,
    "c": (word >> 13) & 0x7FF, "reserved": word & 0x1FFF,
}
want = {"opcode": 2, "np": 1, "nc": 1, "pop": 1, "dest": 0x400 | (3 << 8) | 1, "a": 0x105, "b": 0x404,
        "c": 0x409, "reserved": 0}
report("fields of fmas.pop", fields == want, "%r" % fields)
branch = asm.assemble("top:\n    nop\n    brn top\n", "branch").code[1].word
report("branch target in 54:46", (branch >> 46) & 0x1FF == 0 and branch >> 60 == 9, "%016x" % branch)
report("disassembly", asm.disassemble(word).split() == ["fmas.pop", "e:3,", "-r[0x105],", "bcast,", "-one"],
       asm.disassemble(word))

# Check the package constants the assembler reads
print("package")
depth = asm.check_package()
report("LINK_FIFO_DEPTH read from the package", depth == asm.LINK_FIFO_DEPTH and 2 <= depth <= 6, depth)
report("opcodes agree with the control word table",
       (asm.OP_NOP, asm.OP_FMA, asm.OP_FMAS, asm.OP_DIV, asm.OP_JMP, asm.OP_BRN, asm.OP_BRP, asm.OP_HALT)
       == (0, 1, 2, 3, 8, 9, 10, 15))

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
