Plan review
===========

The plan was read against the requirements before design work, by readers who
had no part in it, with concrete cases worked through it. Each row gives the
failing case, its severity, the fix now in the specification and the test or run
that covers it. Runs are named as in the testbench (``+test=NAME``). A cover
marked "layout" is a report of the layout flow, not a simulation. Items B1 to
B5 come from the same kind of reading of the specification's B0 section, with
only the requirements and the specification, before the B0 RTL was final.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The returned r.r must stay as the numerator of the next alpha and also
       reach every tile for beta and the convergence branch. With one action
       per tag only one of the two happens.
     - serious
     - Four tag actions: broadcast, keep and broadcast, alpha = N/v, and
       broadcast v then beta = v/N with N = v.
     - ``workload`` and ``cg_stress`` (x, r and every network sum against
       the model), ``reduction`` (each tag, broadcast words, kept N)
   * - R2
     - The wave cannot stall and lane 3 comes 6 cycles after lane 0, so about
       10 reads are in flight when ``dma_out_tready`` falls. A two-entry slice
       drops about 8 beats.
     - serious
     - A 16-beat output FIFO, and each unload read is issued only against a
       free entry.
     - ``dma`` (random ``tready`` with long low stretches, every beat
       compared)
   * - R3
     - Four 32-bit lanes fill a 128-bit beat, so a beat cannot also carry the
       command, address and mask (144 bits for one write to two tiles).
     - serious
     - A header beat opens each packet, and each tile keeps an address counter.
     - ``dma`` (every lane mask, both memories, one-beat and full-length
       packets)
   * - R4
     - A credit taken at D returns only after the pipeline, the neighbor's
       FIFO and its pop: about 10 cycles, not 4, so depth 4 runs a link at about
       40% of its rate.
     - serious
     - The specification states the loop (about 10 cycles inside, 14 across
       clusters) and the program rules.
     - ``links`` (back-to-back sends), ``workload`` (``tile_issue_pct``)
   * - R5
     - Programs depend on ``LINK_FIFO_DEPTH``. Two tiles that each send four
       words and then read four run at depth 4 and deadlock at depth 2 or 3.
     - serious
     - The depth is fixed after the first synthesis and before the programs
       are generated. The rule bounds unread words per link by the depth.
     - assembler rule check and its reject cases, the bench watchdog
   * - R6
     - With pops in R, an instruction in D still counts a word that the one
       ahead has taken, reads a stale entry and returns two credits for one
       word.
     - serious
     - Words are popped at issue in D, and D holds unless the FIFO holds every
       word the instruction takes.
     - ``links`` (one-word-deep traffic, back-to-back readers, outstanding-word
       assertion)
   * - R7
     - A ring reset clears the command toggle and the core runs the command
       again. A core reset clears the core's copy and the command fires again.
     - serious
     - The core copies the sender's toggle only during a ring reset and holds
       it during a core reset (see S4).
     - ``reset_ring``, ``reset_core``
   * - R8
     - A load packet cut by a core reset leaves the fabric sending data beats,
       and the engine takes beat 5 as a header.
     - serious
     - ``rst_n`` is applied with the resets of the DMA channels, the network
       port and the abutting clusters. Output valids are low in reset.
     - ``reset_core`` (cut load, unload and reduction, first beat after reset)
   * - R9
     - Hold buffers at the SRAM address pins add 65 to 160 ps to the
       cmem-to-omem path and leave no room for B0's index adder.
     - serious
     - Hold delay goes on the flop-driven SRAM inputs ahead of the last
       select. A0 keeps at least 300 ps of slack on the path.
     - layout: placed and routed reports of ``pe_tile`` at SS give the path
       each run (422 ps routed), and no hold buffer stands on it
   * - R10
     - Dividing through a flush-to-zero datapath gives 0 for 2^100/2^127, and
       NaN for x/0 and x/infinity.
     - moderate
     - The divide iterates on significands, forms the exponent apart and
       decides zero, infinity and NaN operands directly.
     - ``fpvec``, the units' own vector tests
   * - R11
     - If every read pops the broadcast FIFO, the step size must be copied to
       omem first, costing about 14 idle cycles an iteration.
     - moderate
     - Sources read the head without popping, and a flag pops it.
     - ``workload``, ``reduction``
   * - R12
     - An A0 program with a reserved bit set would run with index registers or
       loops on B0.
     - moderate
     - Reserved bits must be zero, and zero means no index and no loop on B0.
     - assembler rule check and its reject case
   * - R13
     - With a 104 x 68 um tile core the B0 cells alone give 55.7%.
     - moderate
     - The tile core is 104 x 72 um, derived again from the first synthesis.
     - layout: utilization check of the placed tile
   * - R14
     - A partition fed over its whole M6 pins hides the drop along its own M6
       straps between the top's M7 straps.
     - moderate
     - The top's M7 straps have a fixed pitch, and each partition's IR
       analysis is fed only where they cross its M6 straps.
     - sign-off ``ir`` with those sources: tile 1.01% (0.48% fed over its
       whole pins), reduction 0.19%, against 2%
   * - Locked cells
     - The locked cell count of each level is twice its planned size.
     - none
     - Not changed. It is a ceiling, because synthesis settings alone move the
       count by half. The planned sizes are tracked against the specification.
     -
   * - S1
     - Tiles repeat every 112 um and the M7 straps every 20 um, so each tile
       instance sees the straps at other places (overhangs of 2 to 18 um), and
       one tile IR analysis cannot cover all four.
     - moderate
     - The M7 strap pitch is a whole fraction of the tile pitch: 8.16 um,
       fourteen to the tile pitch of 114.24 um in the derived outline (16 um,
       seven to 112.032 um, in the first one), so every tile meets the
       straps at the same points, and the tile's analysis uses them.
     - floorplan document's feed-point table, sign-off ``ir`` of the tile
       fed at those points
   * - S2
     - An instruction with a bank conflict reads its first word, is held while
       W writes it, and issues L cycles after the producer with the old value.
     - serious
     - L is counted to the cycle in which the consumer enters D. The assembler
       checks it in instruction counts, which is always safe.
     - ``hazards``
   * - S3
     - A tile that reports halted at ``HALT`` lets an unload read omem before
       the last results are written.
     - serious
     - Halted means ``HALT`` in D with R to W empty and no divide. The engine
       counts a tile as running from ``START`` until it reports a new halt.
     - ``hazards`` (HALT right after a multiply-add, then unload)
   * - S4
     - A ring command written during a core reset is copied into the core's
       last-seen register and lost.
     - serious
     - The core copies the toggle only during a ring reset, holds it during a
       core reset and takes the command once after it. The acknowledgement
       returns to the ring, which refuses another command while busy.
     - ``reset_core``, ``ring``
   * - S5
     - At depth 2 an instruction that names one link FIFO as A, B and C can
       never issue.
     - serious
     - One instruction takes at most ``LINK_FIFO_DEPTH`` words from one FIFO,
       and the assembler rejects more.
     - assembler reject case, ``links`` (the legal maximum)
   * - B1
     - ``SETX`` took its register number from bits 12:11, so ``SETX IX2`` set
       E, and a sequencer that reads E without the opcode looped on the
       ``SETX``.
     - serious
     - ``SETX`` takes n from bits 11:10, and bit 12 is E in every word.
     - assembler rule 7 reject case, ``b0_loops`` (every register set)
   * - B2
     - An index sum over ten bits decides the bank, so the carry out of bit 7
       reaches the bank checks, the source order and the omem enables on the
       path from cmem's read data to the omem pins.
     - serious
     - The index adds to the offset only, modulo 256. Banks, checks and holds
       come from the control word as on A0.
     - layout: placed slack of that path on the B0 tile
   * - B3
     - ``LOOP`` with N = 0 was undefined and no rule rejected it.
     - minor
     - N = 0 is reserved, and rule 6 asks for 1 to 1,023.
     - assembler rule 6 reject case
   * - B4
     - Read literally, "every body ends with exactly one word with E" rejects
       every nested loop, whose outer body holds two such words.
     - minor
     - A body ends at the first word with E after its ``LOOP`` that does not
       end a loop opened inside it.
     - assembler rule 6 reject case, ``b0_loops`` (nested loops)
   * - B5
     - Rule 4 still made the B0 bits reserved, and a B0 program loaded into an
       A0 tile runs ``LOOP`` and ``SETX`` as ``NOP`` without a sign.
     - minor
     - Rule 4 covers on B0 only what B0 leaves reserved. The loader reads the
       tile's revision from its ``ID`` register.
     - ``b0_loops`` (revision read from every tile)
