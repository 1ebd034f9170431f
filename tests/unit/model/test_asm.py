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
    ("rule1_indexed_loop.s", ["--revision", "B0"], "rule 1: reads r[0x210] 3 instructions"),
    ("rule4_reserved_select.cmem.hex", ["--revision", "B0", "--check-hex"], "rule 4: reserved index select"),
    ("rule6_depth.s", ["--revision", "B0"], "rule 6: LOOP with 2 loops open"),
    ("rule6_branch_out.s", ["--revision", "B0"], "rule 6: branch to cmem 5 leaves"),
    ("rule6_enter.s", ["--revision", "B0"], "rule 6: branch to cmem 2 enters"),
    ("rule6_no_end.s", ["--revision", "B0"], "rule 6: loop body has no word with E set"),
    ("rule6_count_zero.cmem.hex", ["--revision", "B0", "--check-hex"], "rule 6: LOOP count 0"),
    ("rule7_end_on_branch.s", ["--revision", "B0"], "rule 7: E set on JMP"),
    ("rule7_branch_select.cmem.hex", ["--revision", "B0", "--check-hex"], "rule 7: JMP with select 2 in D"),
    ("rule7_setx_end.s", ["--revision", "B0"], "rule 7: E set on SETX"),
    ("rule8_select_on_port.cmem.hex", ["--revision", "B0", "--check-hex"], "rule 8: A names ix0 in a field of kind 1"),
    ("revision_a0_loop.s", [], "loop belongs to revision B0"),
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
code, output = run(["--revision", "B0", os.path.join(CASES, "revision_a0_loop.s")])
report("LOOP assembles for B0", code == 0, output)
with open(os.path.join(CASES, "rule1_indexed_loop.s")) as handle:
    strided = handle.read().replace("setx  ix1, 0x010, 1", "setx  ix1, 0x010, 2")
checked = asm.check_program(asm.assemble(strided, "stride_2", "B0"))
report("rule 1 holds with a stride of 2", not checked.violations, checked.violations)
checked = asm.check_program(asm.assemble(strided.replace("loop  4", "loop  1"), "one_pass", "B0"))
report("rule 1 holds with a count of 1", not checked.violations, checked.violations)

# Follow the registers through a branch that skips a step
source = """
    setx  ix0, 0x010, 1
    loop  3
    fmas  none, r[0x000+ix0], one, zero
    brn   skip
    mov   r[0x200+ix0], one
skip:
    mov.end r[0x300+ix0], r[0x1f0+ix0]
    halt
"""
checked = asm.check_program(asm.assemble(source, "skip", "B0"))
report("branch inside a body is legal", not checked.violations, checked.violations)
checked = asm.check_program(asm.assemble(source.replace("r[0x1f0+ix0]", "r[0x2ff+ix0]"), "skip", "B0"))
report("indexed read meets the write on the path that does not branch",
       len(checked.violations) == 1 and "rule 1: reads r[0x211] 1 instruction after" in checked.violations[0],
       checked.violations)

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

# Check the B0 fields
source = "    loop 1023\n    setx ix3, 0xff, -128\n    fma.end r[0x010+ix3], r[ix0], r[2+ix1], -r[ix2+0x3ff]\n"
words = [inst.word for _, inst in sorted(asm.assemble(source, "b0", "B0").code.items())]
report("LOOP count in 55:46", words[0] >> 60 == 4 and (words[0] >> 46) & 0x7FF == 1023
       and words[0] & 0x1FFF == 0, "%016x" % words[0])
report("SETX offset, register and stride", words[1] >> 60 == 5 and (words[1] >> 46) & 0x7FF == 0xFF
       and words[1] & 0x1FFF == (3 << 10) | 0x80, "%016x" % words[1])
report("E and the four selects", words[2] & 0x1FFF == (1 << 12) | (4 << 9) | (1 << 6) | (2 << 3) | 3
       and (words[2] >> 13) & 0x7FF == 0x3FF and (words[2] >> 58) & 1, "%016x" % words[2])
report("B0 disassembly", [asm.disassemble(word, "B0").split() for word in words]
       == [["loop", "1023"], ["setx", "ix3,", "0xff,", "-128"],
           ["fma.end", "r[0x010+ix3],", "r[0x000+ix0],", "r[0x002+ix1],", "-r[0x3ff+ix2]"]])
a0 = [inst.word for inst in asm.assemble("    fmas.pop e:3, -r[0x105], bcast, -one\n", "a0", "B0").code.values()]
report("A0 syntax assembles to the same word for B0", a0 == [word])

# Check the package constants the assembler reads
print("package")
depth = asm.check_package()
report("LINK_FIFO_DEPTH read from the package", depth == asm.LINK_FIFO_DEPTH and 2 <= depth <= 6, depth)
report("opcodes agree with the control word table",
       (asm.OP_NOP, asm.OP_FMA, asm.OP_FMAS, asm.OP_DIV, asm.OP_JMP, asm.OP_BRN, asm.OP_BRP, asm.OP_HALT)
       == (0, 1, 2, 3, 8, 9, 10, 15))

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
