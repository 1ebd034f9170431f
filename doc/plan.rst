Lepe-PEA cluster specification
==============================

The Lepe-PEA cluster is a four-tile FP32 solver cluster for a physics-simulation
accelerator, built in ASAP7 for a 900 MHz core clock. Each PE tile runs its own
program from a 512-word control store and issues one FP32 multiply-add per
cycle, so the cluster issues four. The accelerator places 64 clusters in rows.
Abutting clusters exchange words over registered mesh links, the DMA fabric
loads and unloads the tiles over two 128-bit AXI4-Stream ports, and the chip's
reduction network completes each conjugate-gradient (CG) dot product across
clusters. The PE organization and the wave-style loading follow "HELLAS: A
Specialized Architecture for Interactive Deformable Object Modeling", sections
3.1 to 3.3.

This document is the specification. Ports, registers and transfer rules are in
"Lepe-PEA cluster interface", and the placement of every partition, macro, pin
and strap in "Lepe-PEA cluster floorplan".

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, estimate
     - Macros
   * - Top
     - ``cluster``
     - 1
     - 11,000 of its own (planned 10,000)
     - none of its own
   * - PE tile partition
     - ``pe_tile``
     - ``u_tile0`` to ``u_tile3``
     - 13,000 each (planned 20,000)
     - 2 x ``fakeram_256x64``, 4 x ``fakeram7_256x32``
   * - Reduction partition
     - ``reduction``
     - ``u_reduction``
     - 8,000 (planned 20,000)
     - none

The partitions are hardened once and placed as macros. The four tiles are
identical and need no strap: a ring node is addressed by hop count, and the
load wave tells each tile its lane by position.

``LINK_FIFO_DEPTH`` in ``lepe_pkg`` sets the depth of every neighbor-link
receive FIFO. It was planned at 4 and may be set from 2 to 6. It is fixed
at 6, after the first synthesis and before the CG programs were generated,
because the program rules depend on it. The first synthesis at full size gave
68,475 cells for the cluster at depth 4 and 70,971 at depth 6 (12,974 a tile,
7,876 for the reduction partition and 11,156 of the top's own), so the largest
accepted depth comes nearest to the planned 110,000 cells. The estimates in the
table above are corrected to the synthesized sizes. The planned sizes assumed
far more logic than the function needs, and no level is padded to reach them.
The locked cell limits (40,000 a partition, 20,000 for the top's own cells)
are ceilings on the synthesized netlists, which the sign-off's size check
counts, and are met. Layout adds repair, hold and clock tree cells on top.

Number format
-------------

Every datapath word is IEEE 754 binary32 with these simplifications, which the
multiply-add, the adder of the sum tree and both dividers share.

* Rounding is to nearest, ties to even.
* A subnormal operand is read as a zero of the same sign.
* A result is first rounded to 24 significant bits with an unbounded exponent.
  If its magnitude is then below 2^-126 it is replaced by a zero of its sign,
  and if it is at or above 2^128 it becomes an infinity of its sign.
* Every NaN result is the quiet NaN ``0x7FC00000``. Any NaN operand gives it,
  as do infinity times zero, infinity minus infinity, 0/0 and
  infinity/infinity.
* An exact zero sum has sign + unless both addends are -0.

Multiply-add
------------

The multiply-add computes ``D = (-1)^np * A * B + (-1)^nc * C`` with a single
rounding (fused). ``np`` and ``nc`` are flags of the control word. It accepts one
operation per cycle and has four stages, X1 to X4.

Tile divide
-----------

``DIV`` computes ``A / B`` by Newton iteration through the multiply-add
datapath. The special cases are decided first.

.. list-table::
   :header-rows: 1

   * - A
     - B
     - Quotient
   * - NaN, or any
     - NaN
     - NaN
   * - 0
     - 0
     - NaN
   * - infinity
     - infinity
     - NaN
   * - infinity
     - finite
     - infinity, sign of A xor B
   * - finite
     - infinity
     - zero, sign of A xor B
   * - finite, not 0
     - 0
     - infinity, sign of A xor B
   * - 0
     - finite, not 0
     - zero, sign of A xor B

Subnormal operands count as zeros here too. Otherwise let ``a`` and ``d`` be the
significands of A and B as FP32 values in [1, 2), and let ``e`` be the
difference of the unbiased exponents of A and B. The seed ``x0`` comes from a
128-entry table indexed by the top seven fraction bits ``i`` of ``d``:
``x0 = round(256 / (1 + (2i + 1) / 256)) / 256``, with round to nearest, so every
seed has eight fraction bits and lies in [0.5, 1). Each of the following steps
is one multiply-add with the rounding above::

   e0 = fma(-d, x0, 1.0)
   x1 = fma(x0, e0, x0)
   e1 = fma(-d, x1, 1.0)
   x2 = fma(x1, e1, x1)
   q0 = fma(a, x2, 0.0)
   r  = fma(-d, q0, a)
   q  = fma(r, x2, q0)

The quotient is ``q * 2^e`` with the sign of A xor B, rounded once more only by
the range rule above: a result below 2^-126 becomes a signed zero and one at or
above 2^128 an infinity. The significand ``q`` itself never leaves (0.5, 2), so
a quotient whose reciprocal would be subnormal is still right (2^100 / 2^127 is
2^-27). The quotient is not always correctly rounded. The reference model
follows these steps bit for bit.

Reduction divide
----------------

The reduction partition's divider computes the correctly rounded quotient of
its operands (nearest, ties to even) with the same special cases and range rule
as the tile divide. It is a digit-recurrence divider, three quotient bits a
cycle, with a fixed latency of 11 cycles. Its quotient can differ from the tile divide's in the last bit.

PE tile
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Sequencer
     - 9-bit PC, which wraps from 511 to 0, over 512 control words in
       ``cmem0`` (words 0 to 255) and ``cmem1`` (words 256 to 511), both
       256x64. Branch on the sign flag, jump, halt.
   * - Operand store
     - Four 256x32 single-port banks ``omem0`` to ``omem3``, 1,024 FP32 words.
       A 10-bit operand address is {bank[1:0], offset[7:0]}.
   * - Multiply-add
     - The fused multiply-add above, and the Newton divide through it.
   * - Neighbor links
     - Links ``w``, ``e``, ``n`` and ``s``. Each carries a 34-bit word (a 32-bit
       value and a 2-bit tag) each way, with a receive FIFO of
       ``LINK_FIFO_DEPTH`` entries and a credit returned for each word popped.
   * - Ports and nodes
     - Load and unload chain nodes, the partial-sum output, the broadcast
       receive FIFO (four entries) and a ring node with status and performance
       counters.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F
     - The PC is presented to the cmem address pins.
   * - D
     - The control word leaves cmem. Decode, hold check, next PC to the cmem
       address pins, operand addresses to the omem address pins, FIFO pops and
       credits at issue.
   * - R
     - omem read data, FIFO words and constants are selected into the
       multiply-add's operand registers.
   * - X1 to X4
     - Multiply-add.
   * - W
     - The result is written to omem, loaded into a link's transmit register
       or into the partial-sum register, and the sign flag is set.

An instruction issues in the last cycle it spends in D. An instruction issued
in cycle t is in R in t+1, in X1 to X4 in t+2 to t+5 and in W in t+6. The path
from cmem's read data through decode to the omem address pins, and through the
next-PC logic back to the cmem address pins, is macro to macro in one cycle, so
a taken branch costs no cycle. There is no bypass.

Exposed latency
~~~~~~~~~~~~~~~

The exposed latency L is 7. An instruction that issues in cycle t writes omem
at the end of cycle t+6. An instruction sees that result only if it enters D in
cycle t+7 or later. L is counted to the cycle in which the consumer enters D
(its first possible read), not to its issue, because an instruction held in D
may already have read some of its operands. Since every instruction spends at
least one cycle in D, a program meets L when every consumer lies at least seven
instructions after its producer on every path through the program. The
assembler checks this rule in instruction counts.

The same holds for the sign flag, except that a branch waits in D for a pending
flag (see Holds), and for a divide, whose quotient is written as if it were a
multiply-add issued 25 cycles after the ``DIV``.

Control word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:57
     - flags: bit 57 negates the product (np), bit 58 negates the addend (nc),
       bit 59 pops the broadcast FIFO at issue
   * - 56:46
     - destination D, or the branch target in bits 54:46
   * - 45:35
     - source A
   * - 34:24
     - source B
   * - 23:13
     - source C
   * - 12:0
     - reserved, must be zero (loop end and index selects on B0)

.. list-table::
   :header-rows: 1

   * - Opcode
     - Mnemonic
     - Operation
   * - 0
     - ``NOP``
     - nothing
   * - 1
     - ``FMA``
     - D = (-1)^np A B + (-1)^nc C
   * - 2
     - ``FMAS``
     - as ``FMA``, and the sign flag takes bit 31 of the result at W
   * - 3
     - ``DIV``
     - D = A / B (tile divide). np, nc and C are ignored.
   * - 8
     - ``JMP``
     - PC = target
   * - 9
     - ``BRN``
     - PC = target if the sign flag is 1
   * - 10
     - ``BRP``
     - PC = target if the sign flag is 0
   * - 15
     - ``HALT``
     - stop fetching, and halt once the pipeline is empty

The other opcodes are reserved and execute as ``NOP``. ``FMA``, ``FMAS`` and
``DIV`` are the multiply-add operations that the issue counter counts. The pop
flag acts with any opcode. Unused source fields must name the constant +0.0 so
that they neither pop a FIFO nor take a bank access.

An operand field has a kind bit (bit 10) and ten bits. With kind 0 the ten bits
are an omem address. With kind 1 they select a port.

.. list-table::
   :header-rows: 1

   * - Kind 1 code (bits 3:0)
     - As a source
     - As a destination
   * - 0 to 3
     - pop one word of link FIFO ``w``, ``e``, ``n`` or ``s``
     - send on link ``w``, ``e``, ``n`` or ``s``
   * - 4
     - head of the broadcast FIFO, not popped
     - partial-sum port
   * - 8
     - constant +0.0
     - (reserved)
   * - 9
     - constant +1.0
     - (reserved)
   * - 15
     - (reserved)
     - no write (only the sign flag of ``FMAS``)

For a link or partial-sum destination, bits 9:8 give the tag sent with the
word. A link source takes only the 32-bit value. Each source that names a link
FIFO pops one word, in the order A, B, C, so an instruction that names FIFO
``w`` twice takes two words. Reserved codes must not be used.

Holds
~~~~~

D holds the instruction while any of the conditions below is true. The control
word is captured into a register in the instruction's first D cycle, and the
held instruction decodes from that register. Meanwhile cmem reads the address
after the instruction in D again in every cycle (its output is unknown after a
cycle without a read), so the hold decision stays off the path from cmem's read
data to its address pins. D holds while:

* a named link FIFO holds fewer words than the instruction takes from it;
* the broadcast FIFO is empty and a source reads it or the pop flag is set;
* a link or partial-sum destination has no credit;
* a bank that a source has still to read is written by W in this cycle;
* the instruction still has an operand word to read: two sources that name
  different words of one bank take one extra cycle for each extra access,
  sources being read in the order A, B, C, one word per bank per cycle (two
  sources naming the same word take one access);
* it is a ``BRN`` or ``BRP`` and an ``FMAS`` is in R to W;
* a divide runs: a ``DIV`` issued in cycle t holds every later instruction
  until cycle t+26.

Credits are taken at issue, so W never waits. FIFO words are popped at issue,
so a later instruction never counts a word that an earlier one has taken.

Halt and start
~~~~~~~~~~~~~~

After reset every tile is halted with PC 0. ``HALT`` passes through the holds
like any instruction, so its source fields should name +0.0. While a tile runs,
the PC in its status snapshot is that of the instruction in D, and after a halt
it is the address of the ``HALT``. A ``START`` command of the load
wave sets the PC and starts fetching. ``HALT`` stops fetching when it reaches
D. The tile reports halted once ``HALT`` has reached D and stages R to W are
empty and no divide runs, so an unload that follows a halt reads every result.
A halted tile does not touch omem or cmem except for load and unload beats.

Credit loops and program rules
------------------------------

A word sent on a link holds its credit from the sender's D to the receiver's
pop. Inside the cluster the loop is about 10 cycles (issue, six cycles to W and
the link register, one cycle to the neighbor's FIFO, its pop in D, and one
cycle for the credit), and about 14 across clusters, where the top's boundary
registers add one cycle each way on both sides. One link therefore carries at
most ``LINK_FIFO_DEPTH`` words in 10 cycles (14 across clusters).

A program must follow these rules, which the assembler checks:

1. L: a consumer lies at least seven instructions after its producer on every
   path, for omem words and for the sign flag read by a branch that follows a
   multiply-add without a hold. The hold on a pending ``FMAS`` covers the
   branch itself.
2. One instruction takes at most ``LINK_FIFO_DEPTH`` words from one link FIFO.
   An instruction that names a FIFO more often can never issue.
3. A tile never has more unread words on a link than ``LINK_FIFO_DEPTH``
   unless the receiver reads them without waiting on the sender. Two tiles
   exchanging halos therefore cannot stall each other. Likewise a tile has at
   most four broadcast words due when it sends a partial sum, counting the new
   sum's words and those of its earlier sums that it has not popped (two for a
   tag 3 sum, one for the others), unless the network takes every sum without
   waiting for its returns to be taken. Every action then finds room in the
   broadcast FIFOs. The assembler does not check the bound on broadcast words.
4. The reserved bits are zero and reserved codes are unused.
5. Bank conflicts are legal. They cost cycles, and the scheduler avoids them.

Revision B0
-----------

Revision A0 is the base RTL. Revision B0 adds two nested hardware loops and
four auto-incrementing index registers to each tile, so that the solver's
inner loop fits the control store. B0 has no new ports and the same outline
and pins, and only the tile changes. It is kept as a patch to the frozen A0
RTL and testbench, and both revisions ship. The ring's ``ID`` register of
each tile reads revision ``0xB0``, and those of the top and the reduction
partition read ``0xA0`` on both revisions.

B0 gives the 13 reserved bits of the control word a meaning. Zero in all of
them means no index register and no loop, so an A0 program runs unchanged on
B0. Opcodes 4 and 5 and these bits stay reserved on A0, so a B0 program must
not be loaded into an A0 tile. The loader can read the revision from the
tile's ``ID`` register before ``START``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12
     - loop end (E)
   * - 11:9
     - index select of the destination
   * - 8:6
     - index select of source A
   * - 5:3
     - index select of source B
   * - 2:0
     - index select of source C

An index select of 0 names no register, and 1 to 4 name ``IX0`` to ``IX3``.
Codes 5 to 7 are reserved and act as 0. Each index register holds an 8-bit
offset and an 8-bit stride. For a field of kind 0, the register is added to
the field's offset, bits 7:0, modulo 256, and the bank, bits 9:8, is taken
from the field as it stands. The bank of every access, and so every bank
check and hold, therefore follows from the control word as on A0, and the
adder feeds only the offset going to the omem address pins. A field of kind 1
and a branch target are never changed. When an instruction other than
``LOOP`` and ``SETX`` issues, every register that one of its selects names
adds its stride once, however many fields name it. A register keeps its value
while the instruction is held. Two sources take one access when their fields
and selects are equal. Sources whose indexed addresses happen to be equal
otherwise take an access each, which costs a cycle and keeps the index adder
off the hold decision.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Mnemonic
     - Operation
   * - 4
     - ``LOOP``
     - Open a loop of N iterations (bits 55:46, 1 to 1,023) whose body starts
       at the next word.
   * - 5
     - ``SETX``
     - ``IXn`` = offset (bits 53:46), its stride = bits 7:0 as a two's
       complement number, where n is bits 11:10.

``LOOP`` and ``SETX`` take no operands, so their source fields name +0.0 like
those of ``HALT``. Bit 12 is E in every word, so it is zero in ``LOOP`` and
``SETX``, and the bits that their operation does not use are zero. A ``SETX``
acts at issue, so the next instruction already adds the new value. N = 0 is
reserved.

The first ``LOOP`` opens the outer loop and a ``LOOP`` inside its body opens
the inner one, which runs to its end on every pass of the outer body. An
instruction with E set ends the body of the innermost open loop. When it
issues with iterations left, the next PC is the body's first word, like a
taken branch and at no cost in cycles. At the last iteration the loop closes
and the program goes on with the next word. E with no loop open does nothing,
and E is ignored on ``LOOP``, ``SETX`` and every opcode from 8 up.
Reset and
``START`` close both loops and clear every index register and stride.
``HALT`` may stand in a body, and the loops stay open until the next
``START``.

On B0, rule 4 covers only the bits and codes that B0 leaves reserved. B0 adds
these program rules, which the assembler checks:

6. Loops nest at most two deep, so a ``LOOP`` is never used with two loops
   open, and N is 1 to 1,023. A body ends at the first word with E after its
   ``LOOP`` that does not end a loop opened inside it. A body is entered only
   through its ``LOOP`` and left only through its end or a ``HALT``.
7. E is set only on the last word of a body, never on a branch, ``HALT``,
   ``LOOP`` or ``SETX``, and the selects of a branch and of ``HALT`` are 0.
8. Selects name registers only in fields of kind 0.

Rule 1 applies on the loop's path back to the body's first word as on any
other, with each operand taken at its indexed address. The assembler follows
the loop counters and index registers along every path, from the zeros that
``START`` leaves, and takes each branch on the sign flag both ways. It rejects
a program whose walk passes its limit of 2,000,000 steps.

SRAM clock gates (release 1.3)
------------------------------

Release 1.3 is revision B0 at 900 MHz with each of the tile's six SRAMs
clocked only in the cycles that access it. In B0 every macro sees every edge
of ``clk`` whether its chip enable is asserted or not, and the macro's clock
pin draws its power on each edge. The release has the same function, ports,
outline, pins and pin order as B0 at every level, and only the tile changes.
The tiles' ``ID`` register still reads ``0xB0``, because a program cannot
tell the two apart. The release ships as a patch on B0's RTL beside A0 and
B0, with its own sign-off configurations (``pe_tile_lp``, ``cluster_lp``)
whose limits are B0's at 900 MHz with a power goal of 25.0 mW for the tile
and 105.0 mW for the cluster. The 1.0 GHz grade stays a grade of B0 and
takes no gates.

Gates
~~~~~

Each SRAM wrapper holds a clock gate (the clock-gate wrapper, one integrated
clock gate cell) between ``clk`` and the macro's clock pin. The gate's enable
is the macro's chip enable of the same cycle, the signal that also drives the
macro's ``ce`` pin. Its test enable is ``scan_en``, as on every clock gate of
the design. In the cycles below, cycle t ends with the edge at which the
macro performs the access.

.. list-table::
   :header-rows: 1

   * - Macro
     - Gate enable (the chip enable) in cycle t
     - Source
   * - ``cmem0``, ``cmem1``
     - running or a load write, and bit 8 of the cmem address is 0
       (``cmem0``) or 1 (``cmem1``)
     - the next PC, which the control word leaving cmem selects (branch
       target, loop start or PC + 1), or flops while the instruction in D
       holds or a load writes
   * - ``omem0`` to ``omem3``
     - the port names the bank (a W result write, a load write or an unload
       read), or a source in D that has not been read names the bank
     - the memory bit and bank bits 9:8 of each source field of the control
       word, and flops for the port

Running is set by ``START`` and cleared when ``HALT`` issues, so cmem is
also clocked while a ``HALT`` waits in D. Only loads write cmem, and no port
reads it. A macro is clocked at an edge only when its chip enable was
asserted before that edge, which is exactly when B0 performs an access. In
B0 an edge with the chip enable low does nothing to the array.

Layout
~~~~~~

The release's tile is an ECO on the routed B0 tile after its clock trim, not
a new placement. In B0 each macro has a leaf buffer of its own beside its
clock pin, which drives that pin alone from a fourth-stage net of the tree.
The gate takes the buffer's place, one stage below the same net and within
2 um of the pin, and is sized so that the macro's clock arrives within 5 ps
of B0's at SS and at FF. B0's arrivals at the macros' clock pins are 233 to
249 ps at SS and 110 to 120 ps at FF. The registers keep B0's tree,
placement and wires, so their insertion stays the tile's budget of 223.7 ps
at SS and 105.8 ps at FF (integration notes, "Partition insertion budgets").
Hold buffers that the gates need go only on paths that end at a macro pin
or a gate and stay off the path from cmem read data to the SRAM address
pins.

Timing
~~~~~~

The gate closes at the rising edge of ``clk`` at its own clock pin, one gate
delay (about 30 ps at SS) before the edge reaches the macro. The enable loses
that delay against the chip enable at the macro, and the difference between
the gate's enable setup and the macro's ``ce`` setup. The enables leave the
index adder aside: the omem bank comes from the control word as it stands
(see Revision B0), and the cmem half is one bit of the next PC. In B0 at SS
and 1,111 ps, by sign-off, the chip enables meet the macros with at least
125 ps of setup slack (cmem) and 189 ps (omem). The macro-to-macro path,
cmem read data through the index adder to the omem address pins, has 70 ps,
and the tile's worst path, inside the multiply-add, 36.5 ps.
Each gate's enable must meet setup at SS with at least the 20 ps margin that
the tile's flow keeps, and the tile's worst setup slack at SS must stay within
10 ps of B0's. A 5 ps move of the macros' clocks moves the cmem to omem path
by up to 10 ps, which that bound covers.

The gate's enable has its hold check at the gate's clock pin, which is
earlier than the macro's, so it holds wherever the chip enable held at the
macro. The macros' input hold checks lose at most the 5 ps by which their
clocks may move. B0's smallest hold slack at a macro pin at FF is 17.9 ps
(an ``omem0`` address pin), and the tile must keep at least 10 ps at FF.

Read data between accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~

Without an edge, a macro's read data hold the word of its last access, or
stay unknown in simulation until the first access after power-up. Every use
of read data is qualified by the access that produced it. The operand store
takes omem read data only in the cycle after the edge at which its bank
served a source. The unload port takes the macro's output in the cycle after
the edge of its read. The sequencer uses cmem read data only in D, from the
half that was enabled for the fetch in the cycle before. B0's simulation
model returns random data after an edge with the chip enable low, and the
testbench passes on it, so a held word is one of the values that B0 was
already shown to ignore. The four-state reset simulation on the release's
netlist, with the macros' outputs unknown until their first access, shows
that no control output is unknown after reset.

Test and reset
~~~~~~~~~~~~~~

In ``shift`` the gates are open, so every macro is clocked at every shift
edge as in B0. The macros are in no chain. In capture (``scan_en`` = 0) the
gates follow the enables. The reset is synchronous, so an access that is
asserted in the first cycle of a reset in mid-traffic still takes its edge,
as in B0. From the second cycle of reset until the first access after it,
no enable is asserted and the macros see no edge. Reset is not added to the
enables, which would change B0's function and put the gates on the reset
path.

Power
~~~~~

At SS on the workload, B0's tile draws 27.9 mW, of which 14.5 mW is the six
macros' clock pins (1.345 pJ on each edge, from the SRAMs' only view, which
is typical) and 8.8 mW is the figure that the sign-off configuration adds to
the views for each macro (2.0 mW for each 256x64 and 1.2 mW for each 256x32
macro, the specification's SRAM power for the IR analysis). No change of the
design moves that figure. With the workload's access rates (``cmem0`` 24.6%,
``cmem1`` 35.6% and each omem bank 42 to 45% of the cycles), a macro clocked
only when accessed would save 9.0 mW, for a tile of 18.9 mW. B0's cluster
draws 116.2 mW, of which the top's own cells take 3.7 mW and the reduction
partition 1.2 mW, so four tiles at the 25.0 mW goal leave the cluster at
104.9 mW, within its goal of 105.0 mW. These figures rest on the SRAMs'
abstract views and are estimates.

Verification
~~~~~~~~~~~~

The release's RTL and netlists run the locked testbench with B0's figures,
and the release's netlist is proven equal to its own RTL. A check of the
project's own counts, in every testbench run, each macro's clock pulses
against its accesses, and fails a pulse without an access or an access
without a pulse.


Top layout (release 1.4)
------------------------

Release 1.4 is release 1.3's cluster with the top laid out again. The tiles
are release 1.3's and the reduction partition is A0's, each as released. The
top's RTL, its synthesized netlist, outline, pins, pin order and 900 MHz port
budgets are those of revision B0 and release 1.3. Only the top's own cells
and wires change, with its own scan chains, whose registers may be stitched
in another order. The release has its own sign-off configuration
(``cluster_lp2``). Its locked limits are release 1.3's, with two goals that
the sign-off enforces: at most 78.3 mW for the cluster on the workload at SS
(release 1.3: 78.58 mW) and at most 3,000 um2 of the top's own cell area
(release 1.3: 3,153 um2). The earlier releases keep their own flows. Every
setting of this release is appended to a copy of the layout scripts that
only ``cluster_lp2``'s top reads, so A0, B0, the grade and release 1.3
rebuild unchanged.

Hold buffers and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's top holds 5,999 hold buffers among its 22,547 cells after
layout (11,176 in its synthesized netlist). Each hold buffer was traced to
the worst hold path through it (run R18). Three causes account for nearly
all of them:

* Port inputs (3,292 buffers, 0.83 mW). An input's minimum budget of 0 counts
  from a reference register at the mean clock arrival. Clock reconvergence
  pessimism removal (CRPR) does not apply between the reference register and
  the capturing register, so the 5% derate falls on the whole insertion delay
  of both, 34.5 ps at FF on the median path. On the median path the
  capturing register is also clocked 19 ps after the reference. The cost
  grows with the insertion delay.
* Scan stitches (2,301 buffers). The chains are stitched by location before
  clock tree synthesis, so a hop from QN to SI often joins registers behind
  two clock gates whose branches part near the root.
* Estimates. Hold was repaired right after clock tree synthesis on placement
  estimates with a 20 ps margin. After routing and the clock balance stage,
  388 buffers on paths from the partitions to the top were no longer needed,
  and the buffered port paths met hold at FF by 67 ps on the median path and
  22 ps on the worst.

Changes
~~~~~~~

Each change below removes one of those causes. The constraints are unchanged.
No minimum delay, uncertainty or derate is eased, and no path is excepted.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause it removes
   * - No hold repair right after clock tree synthesis. On global routes, hold
       is repaired only where it misses by more than 20 ps, up to -20 ps. On
       the routed top, after extraction, every path is repaired to 8 ps of hold
       slack, in ``func`` and ``shift`` at SS and FF, and the repair keeps
       every path's setup slack.
     - Buffers for misses that routing does not confirm. On release 1.3's top
       the flow's routed timer read hold at FF 1.2 ps under sign-off, and on
       this release's top 0.1 ps over it, so the 8 ps repair target gives
       about 8 to 10 ps at sign-off.
   * - After clock tree synthesis, each chain is stitched again over its own
       registers, leaf by leaf, from the latest leaf to the earliest.
     - Hops between registers on different branches. Most hops then share
       their leaf, and a hop between leaves never goes from an earlier clock
       to a later one.
   * - The top's trees of ``clk`` and ``ring_clk`` are built from LVT buffers.
     - Part of the insertion delay, and with it part of the derate that every
       port input carries.
   * - The standard-cell library's RVT delay cells (``HB1xp67`` to
       ``HB4xp67``) may serve as hold buffers.
     - Hold delay bought one ``BUFx2`` at a time, about 11 ps at FF each.

The leaves are ordered by the mean early arrival at FF of their registers'
clock pins, with the constraints' derates, on the estimates after clock tree
synthesis. Within a leaf the registers run in bands of four rows (1.08 um),
west to east and east to west in turn. A synchronizer's first stage stays
just ahead of its second stage and is ordered with it, so no chain ends on
a first stage. Restitching never moves a register between chains. The
top's chains are these.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Head
     - Output
   * - 0 to 7
     - ``clk``
     - the reduction partition's ``scan_out[i]``
     - ``scan_out[i]``
   * - ring
     - ``ring_clk``
     - the reduction partition's ``scan_ring_out``
     - ``scan_ring_out``

Each chain's registers and their count, and the partitions' chains, are
unchanged. The shift order of every chain is listed for the scan check as
before.

The top's tree is built by the tool from the west clock port over the top's
registers, its clock gates and the partitions' clock pins, as in every
earlier top. The partitions' own trees stay RVT. The clock balance stage then
ties each partition's clock pin to the top's registers that it meets at SS
and FF, so a difference in how LVT and RVT cells scale between the corners is
taken up there. The cross-level skew limit of 30 ps (the skew S of the port
budgets) holds in every class at SS and FF.

Aims
~~~~

The aims below are the project's, set from the trace. Only the two goals
above are enforced by the sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Aim for 1.4
   * - Hold buffers in the top, delay cells included
     - 5,999
     - 2,000 at most
   * - The top's own cells after layout
     - 22,547
     - under 17,000
   * - Mean insertion of the top's registers at SS
     - 628 ps
     - under 500 ps
   * - Setup at SS, sign-off
     - +29.6 ps
     - +28 ps or more
   * - Hold at FF, sign-off
     - +8.3 ps
     - +10 ps or more

A tree designed for the strip (a trunk from the west port along the north
band, with a tap for each partition's clock pin and a delayed branch for
each region of the top's registers) would cut the insertion further than
LVT cells do. It is not part of this release.

Spare cells (release 1.5)
-------------------------

Release 1.5 is release 1.4's cluster with spare cells in every level, so that
a late functional change can be made in metal alone. Each level is its
released routed database before fill: release 1.3's tile (``pe_tile_sp``),
the reduction partition (``reduction_sp``) and release 1.4's top
(``cluster_sp``). The spares are placed into free sites of the routed level,
and only their tie nets are routed. No released cell moves, and every clock
net, scan chain and cell connection of 1.3 and 1.4 stays as released. The
router does detour a few signal wires beside the new tie pins (11 nets in
the reduction partition and 23 each in the tile and the top, none of them a
clock net), so each spared level is signed off again rather than taking the
released figures. A level's spares could go in after global placement
instead, but the clock tree and the hold repair would then be rebuilt, and
1.4's top figures would have to be reached again.

Each cluster holds one fixed mix of 17 cells, small drive and RVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - an inverted signal, the select's complement of a 2:1 select
   * - ``BUFx2``
     - 1
     - a copy of a net to a far load, or a delay on a short path
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - a gating term or a qualified enable
   * - ``AOI21xp5``, ``OAI21xp5``
     - 1 each
     - a condition added to an existing term, the most common small fix
   * - ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - two terms joined, or a select with inverted output
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - an inverted condition under control, a parity or compare bit
   * - ``AO22x1``
     - 1
     - a 2:1 select with an ``INVx1`` on the select (the library has no
       multiplexer cell)
   * - ``SDFHx1``
     - 1
     - a register, the design's own flip-flop (output QN only), with or
       without a reset made in its D logic as the design's own synchronous
       resets are
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the cluster's own ties. Every input of the cluster is tied low, and
       the high tie is a spare constant

The clusters lie on a regular grid over each level's standard-cell area.
Each region is divided into equal grid cells no larger than the pitch in the
table below, and a cluster is placed at the center of each. The top's grid
skips the row of partitions with its channels, so its regions are the west
region, the north and south bands and the east margin. A grid point on an
SRAM moves sideways to the nearest SRAM edge that is free within half a
pitch, and is dropped if there is none (no point is dropped on these
levels). In the tile, six of the 20 points lie in the three SRAM pin
channels (four of them moved there), next to the SRAM pins, and four in the
rows west and east of the SRAM row. They take only free sites there. One
more cluster sits at the centroid of each unit where late changes are
likeliest.

The spares come to about 2% of each level's routed standard cells, taps
and spares not counted: 374 of 18,249 in the tile, 187 of 9,310 in the
reduction partition and 408 of 19,134 in the top. The top has two clusters
more than 2% asks, because its pitch is set by the reach below.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid pitch x, y (um)
     - Units with a cluster of their own
     - Clusters
     - Spare cells
   * - ``pe_tile_sp``
     - 21.1, 17.1
     - sequencer, operand store (the operand address path)
     - 22
     - 374
   * - ``reduction_sp``
     - 15.66, 13.7
     - divider (inside the control)
     - 11
     - 187
   * - ``cluster_sp``
     - 60.0, 45.0
     - load and unload engine, west link
     - 24
     - 408

A cell lies at most half a grid cell's diagonal from a grid point: 13.5 um
in the tile (5 by 4 cells of 21.09 x 17.01 um), 10.4 um in the reduction
partition (2 by 5 cells of 15.66 x 13.61 um) and 30.5 um in the top, whose
bands are each one row of nine cells of 59.97 x 10.9 um. The spare report
measures 14.9, 11.5 and 30.4 um from the farthest cell to the centre of a
cluster's placed cells, since legalization moves a cluster's cells up to
12.2 um from its point.
The reduction partition's control has no cluster of its own beyond the
divider's, because every cell of the partition is within 10.4 um of a grid
cluster.

In the top, the channels between partitions hold no spares. A channel is
68.04 um long, so its middle lies at least 39.5 um from any cluster in a
band. The channel between ``u_tile1`` and ``u_tile2`` holds the
reduction-network slices (all of ``u_red_in_slice`` and most of
``u_red_out_slice``), and the one between ``u_tile3`` and ``u_reduction``
holds about half of the east link (``u_link_e``). The channels' cells lie
up to 42.8 um from a cluster, and every cell outside them is within
30.4 um.

Every spare has its inputs tied, its output unconnected and dont_touch set,
and its placement is fixed, so no later stage moves or resizes it. The spare
flip-flops stay outside the scan chains, and their clock pins are tied low
rather than hung on a leaf of the tree, so an unused spare costs no clock
power and adds no load or skew to the tree. The cost falls on the change
that uses one. It routes a clock wire from the nearest leaf of the
register's clock domain, which adds one load to that leaf's buffer, so the
timing of every register on the leaf must be checked again. To keep full
scan, the change also connects SE to the level's scan enable and splices the
register into the nearest chain of its clock (SI from the preceding
register's QN, QN to the next register's SI), and the chain's shift order is
listed again for the scan check.

Because ``SDFHx1`` has only a QN output, its D input is built inverted. A
register that resets to 0 takes D from a ``NAND2`` of the data and the
active-low reset, or from an ``AOI21`` with its B input low. A register that
resets to 1 takes D from a ``NOR2`` of the data and the inverted reset,
which costs an ``INVx1`` where no inverted reset is at hand.

Every spare's instance name begins with ``spare_``, and a spare keeps its
name when a change uses it. The scan shift check exempts only a spare
flip-flop whose QN drives nothing, so a used one that was left out of a
chain fails.

Revision B1 (release 1.6)
-------------------------

Revision B1 changes the reduction partition's step-size divide, as a change
in metal alone on release 1.5's reduction partition (``reduction_b1``). A
divisor that reads as zero (a zero or a subnormal, of either sign) gives
+0.0 for every dividend that is not a NaN, and a NaN dividend still gives
``0x7FC00000``. Other operands keep the rule of the reduction divide.

.. list-table::
   :header-rows: 1

   * - Dividend
     - Divisor
     - A0, B0
     - B1
   * - NaN
     - zero or subnormal
     - NaN
     - NaN
   * - zero or subnormal
     - zero or subnormal
     - NaN
     - +0
   * - infinity
     - zero or subnormal
     - infinity, sign of A xor B
     - +0
   * - normal
     - zero or subnormal
     - infinity, sign of A xor B
     - +0

The rule holds for both divides of the tag table, alpha = N / v (tag 2) and
beta = v / N (tag 3), whose divisor is N. N is zero after reset, after
reduction command 1 and after a tag 3 that returned a zero r.r, so a tag 3
in any of these states broadcasts v and then +0 on B1 (an infinity, or a NaN
for a zero v, on A0).

Once a CG solve has converged exactly, r.r and p.Ap are both zero, and so
is N. Under A0's rule alpha and beta are then 0/0, a NaN, which the tiles
carry into x and p on every further iteration. Under B1's rule both are +0,
so a solver that runs a fixed count of iterations past convergence keeps its
answer.

Note that B1 no longer signals a breakdown. If p.Ap reads as zero while r.r
does not, alpha is +0 where A0 gave an infinity, and that iteration leaves x
and r unchanged with no NaN or infinity to show it. Software that must tell
a converged solve from a stalled one tests r.r.

The ring's ``ID`` register of the reduction partition reads revision ``0xA1``
on B1. The tiles keep ``0xB0`` and the top ``0xA0``. Nothing else changes:
ports, pins, port timing, the reduction's latency (at most 10 cycles) and the
step size's (at most 20), and the tile's multiply-add unit and divide.

B1's RTL is the release 1.3 copy of the sources with a patch of the divider
(``fp_divider``), the package (``lepe_pkg``, which gains
``REDUCTION_REVISION``) and the reduction partition's instance of its ring
node. The instance must pass ``REDUCTION_REVISION`` as the ring node's
``REVISION``, whose default is the package's ``REVISION`` (0xA0), because
the new constant alone changes nothing. In the layout the ID is logic of the
ring clock domain (bit 8 of the ring node's read data), so the change
reaches both clock domains of the partition.

B1's layout is release 1.5's routed reduction partition with the new logic
on spare cells, and no cell is added, removed, moved or resized. The gates
whose outputs B1 no longer reads stay in place with their outputs unloaded,
because removing them would change the base layers. Release 1.6's top
(``cluster_b1``) is release 1.5's top unchanged, with release 1.5's tiles and
B1's reduction partition.

Reduction partition
-------------------

Each tile's partial sums enter a four-entry FIFO with credit flow control. The
n-th partial of every tile forms the n-th sum. The sum tree adds ``p0 + p1`` and
``p2 + p3``, then adds the two results, each FP32 add pipelined in two stages.
The sum leaves on the network link (valid and ready) with the tag of tile 0's
partial. Returned sums come back on the same link, and the tag of a returned
sum v selects the action. The numerator N is a register of the partition,
zero after reset.

.. list-table::
   :header-rows: 1

   * - Tag
     - Action
     - CG use
   * - 0
     - broadcast v
     - any global sum
   * - 1
     - N = v, broadcast v
     - first r.r
   * - 2
     - broadcast N / v
     - step size alpha = r.r / p.Ap
   * - 3
     - broadcast v, then v / N, then N = v
     - new r.r for the convergence test, and beta

A broadcast goes to all four tiles in one cycle, once each tile's broadcast
FIFO has a free entry. The partition takes one returned sum at a time:
``net_in_ready`` is low while an action is in progress.

Top
---

The load/unload engine takes packets on ``dma_in`` and returns data on
``dma_out``, behind register slices at the ports. A packet opens with a header
beat and ends with ``tlast`` (formats in the interface document). The engine
sends each beat into tile 0 with the header's command and lane mask. Each tile
uses lane 0, shifts the lanes and the mask down by one and passes the beat east
after one register, so tile i sees a beat i cycles after tile 0. A 64-bit
control word takes two beats. Unload reads travel on the same wave. Each tile
inserts its read data into lane 0 of a westward chain after shifting the lanes
up, so lane k reaches the engine 2k cycles late, and the engine realigns the
lanes into an output FIFO of 16 beats ahead of ``dma_out``. The wave cannot
stall, so the engine issues an unload read only against a free FIFO entry.

The engine holds a command until every tile that the command names is halted.
It counts a tile as running from the cycle it sends ``START`` until that tile
reports a new halt.

The top holds one register stage, each way, on every mesh link and on the
reduction network link (two-entry slices for valid and ready), the ring's first
node, the reset synchronizers and the scan-chain concatenation.

Fixed latencies
---------------

Latencies are counted in clock edges.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Path and plan
     - Planned
     - Limit
   * - Neighbor transfer
     - link register in tile i to FIFO register in tile i+1
     - 1
     - 1
   * - Reduction
     - from the edge that loads the last partial into its tile's partial-sum
       register: band wire 1, tree 4, output register 1, band to the west
       slice 1, slice to ``red_out_valid`` 1
     - 8
     - 10
   * - Step size
     - from the edge that accepts the returned sum at ``red_in`` to the edge
       that writes the step size into the last tile's broadcast FIFO: slice 1,
       band to the reduction 1, divide 12, broadcast register 1, band to the
       tiles 1
     - 16
     - 20

The tile's own pipeline latencies, which the testbench uses to measure these at
the cluster's ports, follow from the pipeline:

* A mesh word sampled at the cluster's ``link_*_rx`` port by edge E is in the
  tile's FIFO at edge E+1. An instruction waiting for it issues in the next
  cycle, and its result is loaded into the partial-sum register at edge E+8, or
  leaves on ``link_*_tx`` of the cluster after edge E+9.
* A word written into the broadcast FIFO by edge B, read by an instruction
  waiting for it and sent on a link, leaves on the cluster's ``link_*_tx``
  after edge B+8.

The testbench prints ``FIGURE reduce_cycles N`` and ``FIGURE step_cycles N``
(the largest in the run), and ``FIGURE tile_issue_pct N``: issued multiply-add
operations over active cycles, read from the tiles' counters, for the tile
with the lowest figure on the CG workload.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Use
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - 10 ns
     - core logic in every level
   * - ``ring_clk``
     - ``ring_clk``
     - 20 ns
     - 10 ns
     - configuration ring, asynchronous to ``clk``

Uncertainty is 30 ps for setup and 10 ps for hold in both modes. Timing is
signed off at SS (0.63 V, 100 C) with maximum RC, and at FF with minimum RC
for hold, with 5% OCV and 10% on the SRAMs, whose only view is typical.

The modes are ``func`` and ``shift``. In ``shift`` each clock shifts its own
chains at 100 MHz from its own port while ``scan_en`` is 1, and ``scan_en`` is
timed to every scan flop and clock gate, so that it can switch between shift
and capture. Capture uses the ``func`` constraints, with ``scan_en`` held at 0.
Clock gates take ``scan_en`` as their test enable.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous at the cluster's pins and are synchronized once, at the top. The
top then sends each partition a synchronous reset through two pipeline
registers, and uses the same depth for its own logic, so every partition leaves
reset in the same cycle. Every register uses a synchronous reset, because the
ASAP7 scan flops have no reset pin. What each reset does alone is in the
interface document.

Port budgets
------------

Each partition is timed alone against budgets at its ports, and the top joins
the partitions with wires, repeaters and registers of its own. A budget is the
time that the outside of a port takes, counted from the mean clock arrival at
the registers. For an input it is the arrival at the pin, and for an output it
is the time that the outside still needs after the pin. Every minimum is 0.
The cluster's budgets at its own pins are the targets of the requirements. The
partitions' budgets below are derived from the top's paths, so that a path
across a partition boundary meets the clock whenever each side meets its own
budget.

A core-clock path from a register in one block to a register in another has
T - U = 1,111 - 30 = 1,081 ps. With an output budget O at the sending pin and
an input budget I at the receiving pin, the sender keeps T - U - O and the
receiver T - U - I. The top's part of the path, its wire and repeater delay W
and the clock skew S between the two blocks, then fits when

.. code-block:: text

   O + I >= T - U + W + S

S is taken as 30 ps. All figures are in ps at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Path through the top
     - W
     - O
     - I
     - Sender keeps
     - Receiver keeps
     - Margin
   * - ``link_*``, ``load_*``, ``unload_*`` of the tile
     - tile to tile across the 8 um channel, flop to flop
     - 5
     - 600
     - 600
     - 481
     - 481
     - 84
   * - ``psum_*``, ``bcast_*`` of both partitions, ``net_*`` of the reduction
       partition
     - up to 520 um of band wire with repeaters, one register at each end
     - 250
     - 800
     - 700
     - 281
     - 381
     - 139
   * - ``scan_in*``, ``scan_out*`` of both partitions
     - a chain between partitions, which may cross the band
     - 250
     - 800
     - 700
     - 281
     - 381
     - 139

The margin is O + I - (T - U + W + S). A tile's ``link_n``, ``link_s``, tile
0's ``link_w`` and tile 3's ``link_e`` meet a boundary register of the top in
the band instead of another tile. The top then keeps 600 ps for that
register's clock-to-output and its wire to the tile's pin, and 481 ps from the
tile's output to the register, which covers tile 3's east link as it passes
the reduction partition in the south band.

``rst_n`` of each partition has an input budget of 300 ps. The second stage of
the top's reset pipeline must therefore be placed in the band beside the
partition's reset pin, where its clock-to-output and wire take less than
300 ps less the skew. The partition keeps 781 ps for the buffer tree that
takes the reset to every register.

The ring ports (``ring_in_*``, ``ring_out_*``, ``ring_rst_n``,
``scan_ring_*``) have 12,000 ps each way at the partitions. Each ring node is
one register stage, so O + I = 24,000 ps covers the 19,970 ps of the ring
cycle and the band with 3,750 ps to spare. At the cluster's pins they keep the
8,000 ps of the requirements.

In shift mode every port of every level has 6,000 ps each way against its own
clock. O + I = 12,000 ps covers the 9,970 ps of the shift cycle, the band and
the skew with 1,750 ps to spare. ``scan_en`` reaches registers of both clocks
and has the input budget against each, at the registers that the clock
drives. Counted from the other clock it is a crossing, bounded to one shift
period.

Two rules follow from the budgets. A path from an input port straight to an
output port of a partition gets T - U - I - O. That is negative for every pair
of ports but ``rst_n`` and an output of the 600 ps class, which leaves it
181 ps, so partition outputs must come from registers, and only a link, load
or unload output may be gated by the reset on its way out. Hold across a
boundary is not covered by the partitions' budgets, since every minimum is 0. It rests on the launching register's
clock-to-output against the top's skew between the partitions, which flat
timing of the whole cluster checks.

The cluster's own budgets are these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget (ps)
     - Source
   * - ``link_*``
     - ``clk``
     - 400
     - requirements
   * - ``red_*``
     - ``clk``
     - 550
     - requirements
   * - ``dma_*``
     - ``clk``
     - 600
     - requirements
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 8,000
     - requirements
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 600
     - as the DMA streams, on the same west edge
   * - ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - 8,000
     - as the ring ports

``rst_n`` and ``ring_rst_n`` are asynchronous at the cluster's pins and have no
budget. Each is bounded to 1,111 ps from its pin to its synchronizer, with no
hold check. Every path between ``clk`` and ``ring_clk`` is bounded the same
way in both modes, which keeps the skew among held bits far below the two
destination cycles of a synchronizer.

The 1.0 GHz grade of revision B0 keeps the cluster's budgets above, which
belong to the neighbors and the network, and bounds the resets and the
crossings to 1,000 ps. The partitions' budgets are derived again with
T - U = 970 ps and the margins of the table above, so that each side of a
boundary gives up the same share of the shorter period.

.. list-table::
   :header-rows: 1

   * - Ports
     - W
     - O
     - I
     - Sender keeps
     - Receiver keeps
     - Margin
   * - ``link_*``, ``load_*``, ``unload_*`` of the tile
     - 5
     - 545
     - 545
     - 425
     - 425
     - 85
   * - ``psum_*``, ``bcast_*``, ``net_*``, ``scan_in*``, ``scan_out*`` of
       both partitions
     - 250
     - 745
     - 645
     - 225
     - 325
     - 140

``rst_n`` keeps its 300 ps, which leaves the partition 670 ps for its reset
tree, and the ring and shift budgets do not depend on the core clock.

Outline
-------

The outline is derived from the first synthesis of A0 and of the B0 patch,
each measured by this specification's definition of utilization: the area of
the cells, taps and end caps over the core area that the macros leave free,
on the netlist with scan flops before timing repair. The tile is sized for
B0 at 55% and the reduction partition at 58%, and both partitions share one
row height.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized
     - Cell area with scan, taps and end caps (um2)
     - Utilization in the outline
   * - PE tile, A0
     - 13,333
     - 2,250
     - 51.5%
   * - PE tile, B0
     - 14,288
     - 2,393
     - 54.8%
   * - Reduction partition
     - 7,876
     - 1,228
     - 57.6%

The B0 row was measured on the netlist that still kept 300 ps on every path
out of the control store for the index adders. The final B0 netlist, which
holds the adders and keeps no reserve, has 13,743 cells and fills 53.0% of
the outline, so the outline keeps the earlier, larger figure as its margin.

The six SRAMs take 2,809 um2 of the tile, so the tile core needs at least
2,809 + 2,393 / 0.55 = 7,160 um2, and the reduction core at least
1,228 / 0.58 = 2,117 um2. The die is six times as wide as it is high. Its
height is the row height H plus the two bands of about 10.95 um, and its
width is the west region, four tiles, four channels, the reduction partition
and an east margin. With the tile width at 7,160 / H and the reduction width
at 2,117 / H, the row closes at H = 68 um. At 252 rows (68.04 um) the
dimensions are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Basis
   * - West region
     - 44.976
     - engine, unload FIFO and slices; the top's west-region cells filled
       44% of it at the first outline
   * - Tiles
     - 4 x 105.462
     - 1,953 sites, at least 7,160 / 68.04 = 105.23 um
   * - Channels between tiles
     - 3 x 8.778
     - the tile pitch of 114.24 um less the tile
   * - Channel to the reduction partition
     - 7.914
     - the reduction partition's x on the M5 grid
   * - Reduction partition
     - 31.320
     - 580 sites, at least 2,117 / 68.04 = 31.11 um
   * - East margin
     - 7.308
     - the east link's boundary registers and the ring's exit
   * - Die
     - 539.700
     - 6 x 89.95

The die height is 10.944 + 68.04 + 10.966 = 89.95 um. The south band starts
the row at 10.944 um, a multiple of the M4 and M6 pitches, and the top's core
rows stop at least two rows short of each edge. The tile pitch is a multiple of the
M5 pitch (0.048 um) and fourteen times the top's M7 strap pitch of 8.16 um,
so every tile meets the same tracks and the same feed points. At 251 rows the
east margin would shrink to about 5 um, and at 253 rows the channels would
pass 9 um.

The outline is the same for both revisions, with the same pins. Its areas
(die_area_um2) are 7,175.6 um2 for the tile, 2,131.0 um2 for the reduction
partition and 48,546.0 um2 for the cluster.

RTL freeze
----------

The A0 RTL is frozen from the commit that declares it, after the outline
above was derived and every level was rebuilt and run through sign-off in
it. From then on an RTL change needs a reason from a report, a review or a
failing test, and is named with it in its commit. The B0 drop stays a patch
on the frozen RTL and testbench. The outline (die, pins and partition
ports) is fixed for both revisions.
