#!/usr/bin/env python3
# Cluster model tests

import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import asm  # noqa: E402
import cluster  # noqa: E402
import fp32  # noqa: E402

passed = 0
failed = 0
WAIT = "    nop\n" * 6


def report(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
        print("pass %s" % name)
    else:
        failed += 1
        print("FAIL %s %s" % (name, detail))


def run(sources, data=None, revision="A0"):
    programs = [asm.assemble(source, "tile%d" % index, revision) for index, source in enumerate(sources)]
    for program in programs:
        checked = asm.check_program(program)
        if checked.violations:
            raise AssertionError(checked.violations)
    images = []
    for index in range(4):
        image = [0] * asm.OMEM_WORDS
        for address, value in (data or [{}] * 4)[index].items():
            image[address] = value
        images.append(image)
    model = cluster.Cluster(programs, images, revision=revision)
    model.run()
    return model


def bits(value):
    return fp32.from_float(value)


# Add the partials as (p0 + p1) + (p2 + p3) with tile 0's tag
print("sum tree")
tiny = bits(2.0 ** -24)
partials = [fp32.ONE, tiny, tiny, tiny]
tags = [1, 0, 3, 2]
sources = ["    mov psum:%d, r[0x000]\n    nop.pop\n    halt\n" % tag for tag in tags]
model = run(sources, [{0: value} for value in partials])
report("tree order", model.net == [(1 << 32) | 0x3F800001], ["%09x" % word for word in model.net])
report("tile 0 tag, keep and broadcast", model.bcast == [0x3F800001] and model.numerator == 0x3F800001)

# Run every tag action in order
print("tag actions")
values = [bits(4.0), bits(2.0), bits(8.0), bits(5.0), bits(16.0)]
program = ""
for tag, address in zip((1, 2, 3, 0, 2), range(5)):
    program += "    mov psum:%d, r[0x%03x]\n" % (tag, address)
program += "    nop.pop\n" * 6 + "    halt\n"
quarter = {address: fp32.fma(value, bits(0.25), fp32.POS_ZERO) for address, value in enumerate(values)}
model = run([program] * 4, [quarter] * 4)
want = [bits(4.0), bits(2.0), bits(8.0), bits(2.0), bits(5.0), bits(0.5)]
report("broadcast words", model.bcast == want, [fp32.to_float(word) for word in model.bcast])
report("numerator after tag 3", model.numerator == bits(8.0))
report("network sums and tags", [(word >> 32, word & 0xFFFFFFFF) for word in model.net]
       == list(zip((1, 2, 3, 0, 2), values)))

# Read the broadcast head without popping it
print("broadcast FIFO")
program = ("    mov psum:0, r[0x000]\n    mov r[0x010], bcast\n    fma.pop r[0x011], bcast, bcast, zero\n"
           + WAIT + "    halt\n")
model = run([program] * 4, [{0: bits(0.75)}] * 4)
report("head read twice, popped once", model.tiles[0].omem[0x010] == bits(3.0)
       and model.tiles[0].omem[0x011] == bits(9.0) and not model.tiles[0].bcast)

# Pass words east and west, and out of the cluster edges
print("links")
sources = []
for index in range(4):
    sources.append("    fma e:%d, r[0x000], one, zero\n    fma w:2, r[0x001], one, zero\n" % index
                   + ("    mov r[0x010], w\n" if index > 0 else "") + ("    mov r[0x011], e\n" if index < 3 else "")
                   + "    halt\n")
data = [{0: bits(10.0 + index), 1: bits(20.0 + index)} for index in range(4)]
model = run(sources, data)
report("east word arrives on w", all(model.tiles[index].omem[0x010] == bits(9.0 + index) for index in (1, 2, 3)))
report("west word arrives on e", all(model.tiles[index].omem[0x011] == bits(21.0 + index) for index in (0, 1, 2)))
report("edge words keep their tags", model.edge_out == {"e": [(3 << 32) | bits(13.0)],
                                                        "w": [(2 << 32) | bits(20.0)]}, model.edge_out)

# Set the sign flag and branch
print("sign flag")
program = ("    fmas none, r[0x000], one, zero\n    brn taken\n    mov r[0x010], one\n    halt\n"
           "taken:\n    mov r[0x011], one\n    halt\n")
model = run([program] * 4, [{0: bits(-1.0)}, {0: bits(1.0)}, {0: fp32.NEG_ZERO}, {0: fp32.QNAN}])
report("negative result branches", model.tiles[0].omem[0x011] == fp32.ONE and model.tiles[0].omem[0x010] == 0)
report("positive result falls through", model.tiles[1].omem[0x010] == fp32.ONE)
report("-0 plus +0 is +0 and clears the flag", model.tiles[2].omem[0x010] == fp32.ONE)
report("quiet NaN clears the flag", model.tiles[3].omem[0x010] == fp32.ONE)

# Divide through the tile divide
print("divide")
program = "    div r[0x010], r[0x000], r[0x101]\n" + WAIT + "    halt\n"
model = run([program] * 4, [{0: bits(2.0 ** 100), 0x101: bits(2.0 ** 127)}] * 4)
report("2^100 / 2^127", model.tiles[0].omem[0x010] == bits(2.0 ** -27))

# Detect a deadlock
print("deadlock")
try:
    run(["    mov r[0x010], w\n    halt\n"] + ["    halt\n"] * 3)
    report("empty FIFO is a deadlock", False)
except cluster.Deadlock as error:
    report("empty FIFO is a deadlock", "FIFO w empty" in str(error), str(error))
try:
    run(["    mov psum:0, one\n    mov r[0x010], bcast\n    halt\n"] + ["    halt\n"] * 3)
    report("missing partials are a deadlock", False)
except cluster.Deadlock as error:
    report("missing partials are a deadlock", "broadcast FIFO empty" in str(error), str(error))

# B0 index registers: one step a word, the offset wraps in its bank
print("B0 index registers")
program = ("    setx ix0, 0xfe, 3\n    mov r[0x305+ix0], r[0x300+ix0]\n    mov r[0x306+ix0], r[0x301+ix0]\n"
           "    setx ix1, 0x01, -2\n    mov r[0x010+ix1], r[0x000+ix1]\n    mov r[0x020+ix1], r[0x000+ix1]\n"
           "    setx ix2, 0x20, 0\n    mov r[0x100+ix2], r[0x200+ix2]\n    mov r[0x101+ix2], r[0x200+ix2]\n"
           + WAIT + "    halt\n")
words = {address: bits(float(address + 1)) for address in (0x3fe, 0x302, 0x001, 0x0ff, 0x220)}
model = run([program] * 4, [words] * 4, "B0")
omem = model.tiles[0].omem
report("SETX is used by the next word, the offset wraps in bank 3", omem[0x303] == bits(0x3ff))
report("two fields of one register step it once", omem[0x307] == bits(0x303))
report("negative stride wraps below 0 in bank 0", omem[0x011] == bits(0x002) and omem[0x01f] == bits(0x100))
report("zero stride keeps the register", omem[0x120] == bits(0x221) and omem[0x121] == bits(0x221))
report("registers after the run", model.tiles[0].index_registers[:3] == [0x04, 0xfd, 0x20]
       and model.tiles[0].strides[:3] == [3, -2, 0], (model.tiles[0].index_registers, model.tiles[0].strides))

# B0 loops: passes, the inner loop reopened, a count of 1 and the word after the end
print("B0 loops")
program = ("    setx ix0, 0x00, 1\n    setx ix1, 0x40, 1\n    setx ix2, 0x80, 1\n"
           "    loop 3\n    loop 4\n    mov.end r[0x300+ix0], one\n"
           "    loop 1\n    mov.end r[0x300+ix1], one\n    mov.end r[0x300+ix2], one\n"
           "    mov r[0x3ff], one\n    halt\n")
model = run([program] * 4, None, "B0")
tile = model.tiles[0]
report("inner loop runs 4 passes on each of 3", tile.index_registers[0] == 12
       and all(tile.omem[0x300 + k] == fp32.ONE for k in range(12)) and tile.omem[0x30c] == 0)
report("count of 1 runs once a pass", tile.index_registers[1] == 0x43)
report("outer loop runs 3 passes", tile.index_registers[2] == 0x83)
report("every loop closed", tile.loops == [] and tile.omem[0x3ff] == fp32.ONE)
report("LOOP and SETX are executed, not issued", tile.executed == 3 + 1 + 3 * (1 + 4 + 1 + 1 + 1) + 2
       and tile.issued == 3 * 6 + 1, (tile.executed, tile.issued))

# A0 runs the B0 words as no-operations and ignores bits 12:0
print("A0 stepping")
program = asm.assemble("    setx ix0, 0x010, 1\n    mov r[0x000+ix0], one\n    halt\n", "b0", "B0")
images = [[0] * asm.OMEM_WORDS for _ in range(4)]
halts = [asm.assemble("    halt\n", "halt")] * 3
model = cluster.Cluster([program] + halts, images)
model.run()
report("SETX is a no-operation and the select is ignored", model.tiles[0].omem[0x000] == fp32.ONE
       and model.tiles[0].omem[0x010] == 0)

# Ring ID of each node
print("ring ID")
report("A0 IDs", [cluster.node_id(hop) for hop in range(6)] == [0xA001, 0xA002, 0xA002, 0xA002, 0xA002, 0xA003])
report("B0 IDs, tiles only", [cluster.node_id(hop, "B0") for hop in range(6)] == [0xA001] + [0xB002] * 4 + [0xA003])
report("B1 IDs, reduction 0xA1", [cluster.node_id(hop, "B0", "B1") for hop in range(6)]
       == [0xA001] + [0xB002] * 4 + [0xA103])

# Return chosen words in place of the sums, under each divide rule
print("returned words and divide rules")
program = "    nop.pop\n" * 5 + "    halt\n"
network = [(1 << 32) | fp32.POS_ZERO, (2 << 32) | fp32.NEG_ZERO, (1 << 32) | 0x00000001, (3 << 32) | bits(-2.0)]
programs = [asm.assemble(program, "tile%d" % index) for index in range(4)]
images = [[0] * asm.OMEM_WORDS for _ in range(4)]
for revision, want in (("A0", [0, fp32.QNAN, 0x00000001, bits(-2.0), fp32.NEG_INF]),
                       ("B1", [0, 0, 0x00000001, bits(-2.0), 0])):
    model = cluster.Cluster(programs, images, network=network, reduction_revision=revision)
    model.run()
    report("%s rule broadcasts" % revision, model.bcast == want, ["%08x" % word for word in model.bcast])
    report("%s rule keeps N of tag 3" % revision, model.numerator == bits(-2.0))

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
