Plan review
===========

The plan was read against the requirements before design work, by readers who
had no part in it, with concrete cases worked through it. Each row gives the
failing case, its severity, the fix now in the specification and the test or run
that covers it. Runs are named as in the testbench (``+test=NAME``). A cover
marked "layout" is a report of the layout flow, not a simulation. Items B1 to
B5 come from the same kind of reading of the specification's B0 section, with
only the requirements and the specification, before the B0 RTL was final.
Items L1 to L11 come from such a reading of the section on the SRAM clock
gates of release 1.3, before its layout was signed off, and items T1 to T11
from a reading of the section on release 1.4's top layout, before its
sign-off. Items S6 to S17 and D1 to D7 come from such a reading of the
sections on release 1.5's spare cells and revision B1, before their sign-off.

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
   * - L1
     - The enable slacks were given without a period, and release 1.3, being
       B0, might be taken to carry the 1.0 GHz grade, where the cmem enable
       would miss by 16 ps.
     - serious
     - Every slack is stated at 1,111 ps. The release is at 900 MHz only and
       the grade stays a grade of B0 without gates.
     - ``pe_tile_lp`` sign-off (slack at 1,111 ps)
   * - L2
     - The enable was said to lose only the gate delay, leaving out the
       gate's enable setup against the macro's ``ce`` setup and the 5 ps by
       which the macros' clocks may move, which also moves the cmem to omem
       path by up to 10 ps.
     - minor
     - Each gate's enable must keep 20 ps at SS on the flow's timer, and the
       tile's worst setup slack must stay within 10 ps of B0's.
     - layout: the tile gate stage's report (enable slack of each gate),
       ``pe_tile_lp`` sign-off (setup)
   * - L3
     - "No enable during reset" is false for a reset in mid-traffic: the
       reset is synchronous, so a W write or a fetch in its first cycle is
       still enabled.
     - minor
     - The macros take the edge of an access in the first cycle of reset, as
       in B0, and none after it until the next access. Reset is not added to
       the enables.
     - ``reset_core`` under the macro clock check (pulses equal accesses
       through every reset)
   * - L4
     - A new synthesis and tree would balance the gate's clock pin and clock
       the macro one gate delay later, so "within 5 ps of B0" and "the
       registers keep B0's tree" had no basis, and the budget was undefined.
     - minor
     - The tile is an ECO on the routed B0 tile: each gate takes the place of
       the macro's own leaf buffer beside its pin. B0's arrivals and the
       tile's insertion budget are stated.
     - layout: the tile gate stage's report (each macro's clock against
       B0's at SS and FF), ``make lp-clock-trees``
   * - L5
     - With no edge after reset, a macro's read data stay unknown in
       four-state simulation, which B0's random model never produced, and
       only the qualifying logic keeps them off the control outputs.
     - minor
     - Every use of read data is qualified by the access that produced it,
       and the four-state reset simulation runs on the release's netlist.
     - four-state reset check on the release's netlists (``make lp-checks``)
   * - L6
     - "Two cycles after the read" for the unload port can be read as
       sampling the macro one cycle too late on back-to-back beats of one
       bank.
     - minor
     - The unload port takes the macro's output in the cycle after the edge
       of its read. No port reads cmem.
     - ``dma`` (every unloaded word compared)
   * - L7
     - "Running" was undefined, and a ``HALT`` waiting in D behind a divide
       keeps cmem enabled although fetching has stopped.
     - minor
     - Running is set by ``START`` and cleared when ``HALT`` issues, so cmem
       is clocked while a ``HALT`` waits, as B0 accesses it.
     - macro clock check on every run (pulses equal accesses)
   * - L8
     - The saving rounded the access rates, the 1.345 pJ comes from a
       typical-only view, and the added 8.8 mW was not defined, so it could
       count a macro twice.
     - minor
     - Rates from the testbench, the view named as typical-only, and the
       8.8 mW stated as the figure that the sign-off configuration adds to
       the views, which no design change moves.
     - run R16 (power split of the B0 tile)
   * - L9
     - Four tiles at the 25.0 mW goal leave 5.0 mW for the top and the
       reduction partition, a figure the section did not give.
     - minor
     - B0's cluster (116.2 mW), its top (3.7 mW) and reduction partition
       (1.2 mW) are stated, which gives 104.9 mW at the tile's goal.
     - ``cluster_lp`` sign-off (power)
   * - L10
     - How the release is shown equal in function to B0, and whether it
       replaces B0, was not stated.
     - minor
     - The section names the testbench on the release's RTL and netlists,
       its own equivalence, the macro clock check, and the release's own
       configurations beside A0 and B0.
     - ``pe_tile_lp`` and ``cluster_lp`` sign-off (bench, gatesim, equiv)
   * - L11
     - A macro clock up to 5 ps later costs up to 5 ps of input hold at the
       macros, which "keeps B0's margins" did not bound.
     - minor
     - The loss is bounded by 5 ps against B0's smallest macro hold slack of
       17.9 ps at FF, and the tile keeps 10 ps.
     - ``pe_tile_lp`` sign-off (hold at FF)
   * - T1
     - The top's netlist was called unchanged, though layout adds hold and
       clock cells and restitches the chains, and the port budgets were not
       tied to a clock, though the 1.0 GHz grade has its own.
     - minor
     - The section names the synthesized netlist and the 900 MHz budgets.
     - ``cluster_lp2`` sign-off (rtl, frozen)
   * - T2
     - The 8 ps repair target was said to give 10 ps at sign-off, which a
       1.2 ps offset measured on another layout does not support.
     - serious
     - The section gives the offset measured on both tops (1.2 ps under
       sign-off on release 1.3's, 0.1 ps over on this one) and expects 8 to
       10 ps.
     - ``cluster_lp2`` sign-off (hold at FF)
   * - T3
     - The repair targets named FF alone, with no word on SS, the shift mode
       or the setup slack that delay cells take.
     - serious
     - The routed repair times ``func`` and ``shift`` at SS and FF and keeps
       every path's setup slack.
     - ``cluster_lp2`` sign-off (slack, every mode and corner), own flat
       timing check
   * - T4
     - Release 1.3's 22,547 own cells seemed to break the ceiling of 20,000.
     - serious
     - The ceilings are stated as counts of the synthesized netlists (11,176
       for the top), which the size check counts, and the layout counts are
       named as such.
     - ``cluster_lp2`` sign-off (size)
   * - T5
     - The power and area goals were not derived, and it was not said
       whether the sign-off enforces them or only aims at them.
     - serious
     - The two goals are the locked limits of ``cluster_lp2``, stated beside
       release 1.3's figures, and the aims are stated as the project's own.
     - ``cluster_lp2`` sign-off (goals)
   * - T6
     - An LVT tree feeding RVT partition trees scales differently between
       SS and FF, and no arrival at the partitions' pins was given.
     - serious
     - The clock balance stage ties each partition to the top's registers at
       SS and at FF, and the cross-level skew limit of 30 ps holds in every
       class at both corners. The arrivals are in the integration notes.
     - own cross-level skew check, R19
   * - T7
     - The tree is still the tool's build with another cell list, where the
       requirements ask for a clock structure designed from the data flow.
     - serious
     - Not fixed. The balance stage and the scan order are the project's
       own, and the trunk for the strip is named as not done and listed as a
       weakness.
     - none
   * - T8
     - It was not said how A0, B0, the grade and release 1.3 rebuild
       unchanged when the top's flow changes.
     - serious
     - The release's settings go into a copy of the scripts that only its
       top reads, and every new setting defaults to the old behavior.
     - R19 (every released layout identical, DEF for DEF)
   * - T9
     - The chains' heads and clocks were unclear, and the ring chain might
       have been taken to hop between clock domains.
     - minor
     - A table gives each chain's clock, head and output, and no register
       moves between chains.
     - own scan shift check
   * - T10
     - The leaf order left its corner, mode and derate, the bands and the
       synchronizer pairs undefined.
     - minor
     - The order is the leaves' mean early arrival at FF with the
       constraints' derates, bands are four rows, and a synchronizer pair
       moves as one.
     - own scan shift check, ``cluster_lp2`` sign-off (crossings)
   * - T11
     - Terms: "no credit for the shared clock path", "tree stage", "the
       kit's delay cells".
     - minor
     - CRPR, clock tree synthesis and the library's RVT delay cells.
     - none
   * - S6
     - The section gave each level's clusters and spare cells but no rule for
       their number, so a check could not tell whether 22 clusters in the
       tile are enough. The requirement is about 2% of each level's routed
       cells.
     - minor
     - The section now states the 2% rule with the counts of each level's
       spare report, about 2% in the tile and the reduction partition and
       a little more in the top, where the reach sets the pitch.
     - layout (spare report of each level)
   * - S7
     - The reach of about 30 um was stated, not derived. In the top a grid
       cell of 60 x 45 um has a half diagonal of 37.5 um, so the pitch alone
       does not give 30 um, and it holds only because each band is about
       11 um high. The pitch also read as exact, while the script divides
       each region into equal cells no larger than it.
     - minor
     - The section now gives the grid rule and the reach of each level:
       13.5 um in the tile, 10.4 um in the reduction partition and 30.5 um
       in the top's bands, against 13.4, 10.2 and 30.4 um measured.
     - layout (spare report, farthest cell)
   * - S8
     - The spare report measures each cell's distance to a cluster's point,
       but legalization moved spares up to 12.24 um from their point in the
       tile, 7.72 um in the reduction partition and 5.61 um in the top. In
       the tile, clusters 0 and 1 were split across ``omem0`` (x 4.37 to
       16.69 um). The reach to a placed spare can therefore exceed the
       reported one, in the top by up to about 6 um.
     - minor
     - The spare report now measures the reach to the centre of each
       cluster's placed cells: 14.9 um in the tile, 11.5 um in the
       reduction partition and 30.4 um in the top outside the channels.
       Keeping each cluster's run on one side of an SRAM is open.
     - layout (spare report, farthest cell)
   * - S9
     - A late change at the top's links near the channels cannot be served
       within 30 um. The section said that only repeaters and hold buffers
       lie in the channels. The channel between ``u_tile1`` and ``u_tile2``
       holds all 70 cells of ``u_red_in_slice`` and 55 of the 70 of
       ``u_red_out_slice``, and the one between ``u_tile3`` and
       ``u_reduction`` holds 39 of the 74 cells of ``u_link_e``. They lie up
       to 39.5 um and 42.0 um from a cluster.
     - moderate
     - The section now says what these channels hold and why a channel's
       middle is at least 39.5 um from any band cluster. A cluster in each
       band at the mouths of these two channels would bring their cells to
       about 35 um, the least that empty channels allow. That change to the
       spare script is open.
     - layout (spare report: farthest cell 42.8 um, 30.4 um outside the
       channels)
   * - S10
     - The requirement names the top's links among the places where late
       changes are likeliest, but only the west link has a cluster of its
       own. The eight north and south boundary links (74 cells each, in the
       bands) lie on the sparsest grid of the design, their farthest cells
       29.7 to 30.0 um from a cluster.
     - minor
     - Open. A group cluster for each boundary link in the spare settings,
       whose centroids lie in the bands.
     - open
   * - S11
     - A change that uses a spare flip-flop leaves a functional register
       outside every chain, which breaks full scan, and the scan shift check
       would pass it. The check exempts every flip-flop whose name begins
       with ``spare_``, and a used spare keeps its name, as B1's spares do
       (``spare_06_aoi21xp5_0`` and others).
     - moderate
     - The section now requires such a change to connect SE to the scan
       enable and splice the register into the nearest chain of its clock,
       and says that the check exempts only a spare flip-flop whose QN
       drives nothing. The scan shift check now counts a spare flip-flop
       with a load on its output as a register, which its chains must hold.
     - ``make sp-scan-reject``: a renamed spare and a spare with a load on
       its output each fail
   * - S12
     - The tied-low clock pin of the spare flip-flops was given with its
       benefit only. Its cost was not stated: a change that uses one needs a
       clock wire from a leaf, which loads that leaf's buffer and moves the
       clock of every register on it.
     - minor
     - The section now states that cost and that the timing of every
       register on the leaf must be checked again.
     - open (no change has used a spare flip-flop)
   * - S13
     - A late change that needs a reset flop was said to take a spare NOR2
       or AOI21. ``SDFHx1`` has a QN output only and the reset is active
       low, so for a register that resets to 0 a NOR2 would need both its
       inputs inverted. Worked through, one cluster builds either kind: a
       NAND2 (or an AOI21 with B low) for reset to 0, and a NOR2 with an
       INVx1 on the reset for reset to 1. The design's registers are all
       ``SDFH`` scan flip-flops with their resets in D logic, so one type
       serves registers with and without reset.
     - minor
     - The section now states the QN-only output and the gate for each reset
       value.
     - open
   * - S14
     - The section said that a point on an SRAM moves into the nearest gap
       between SRAMs. In the tile, 6 of the 20 grid points end in the three
       SRAM pin channels, which the floorplan keeps under soft blockages for
       the SRAM inputs' hold buffers and the channel wires, and 4 in the rows
       beside the SRAM row. The script also drops a point with no free edge
       within half a pitch, which the section did not say.
     - minor
     - The section now says where these points land, that they take only
       free sites, and when a point is dropped (none is on these levels).
     - layout (spare list, and 0 router markers and 0 DRC markers in the
       tile's spare report)
   * - S15
     - B1, the first late change, took 15 spares from five clusters of the
       reduction partition, among them 4 of its 11 ``AOI21xp5`` and 3 of its
       11 ``AO22x1``, and the divider's own cluster gave only 4 of the 13
       cells for the divider. None of the four clusters that gave an AOI21
       has one left, though the mix table calls it the most common small
       fix.
     - minor
     - Open. The mix in the spare settings needs more AOI21 cells, or the
       divider a second cluster.
     - open (the ECO plan's count of spares used)
   * - S16
     - The requirement names the reduction partition's control and its
       divider. The section gave the divider a cluster of its own and the
       rest of the control none, without a reason.
     - minor
     - The section now gives the reason: every cell of the partition lies
       within 10.4 um of a grid cluster.
     - layout (reduction partition's spare report, 10.2 um)
   * - S17
     - The section said that every wire of 1.3 and 1.4 stays as released
       and that the timing figures stay theirs. Compared DEF for DEF with
       the released levels, routing the tie nets rerouted 11 nets of the
       reduction partition and 23 each of the tile and the top, beside the
       new pins. No clock net changed.
     - minor
     - The section now says so, and that each spared level is signed off
       again rather than taking the released figures.
     - ``pe_tile_sp``, ``reduction_sp`` and ``cluster_sp`` sign-off (slack,
       electrical)
   * - D1
     - Each row of the B1 table, with both signs, through the patched
       divider. A divisor exponent field of 0 clears ``special_inf`` and
       sets ``special_zero``, and only a NaN operand sets ``special_nan``.
       So +0/+0, -0/-0, a subnormal over -0, an infinity over a subnormal
       and a normal over +0 all give 0x00000000, and a NaN over a zero
       gives 0x7FC00000. A zero over a NaN divisor still gives 0x7FC00000,
       and infinity over infinity, a finite value over an infinity and every
       normal divisor keep A0's results.
     - none
     - None. The table matches the patch.
     - ``step_divide`` (ten dividends over six zero-class divisors on tags 2
       and 3, and six other divisors on tag 2, against the model under both
       rules)
   * - D2
     - Can a +0 of B1 leave as -0 on any path? The sign register takes the
       sign of A xor B and not ``b_zero`` in the load cycle of the class
       flags, the result multiplexer takes the zero branch ahead of the
       range rule, and the control passes the quotient unchanged to the
       broadcast register. No path gives -0 for a divisor that reads as
       zero. A zero from the range rule, or from a zero over a normal
       divisor, keeps the sign of A xor B as before.
     - none
     - None.
     - ``step_divide`` (each tile stores every broadcast word with a -0
       addend, which keeps the sign of a zero)
   * - D3
     - The section spoke of the step-size divide only, but the same divider
       forms beta = v / N for tag 3, with N as the divisor. In CG the
       iteration that converges gives beta = 0 / r.r = +0 on both revisions
       and sets N to zero. The next alpha and the next beta are then 0/0,
       which A0 broadcasts as 0x7FC00000. N is also zero after reset and
       after reduction command 1, so a tag 3 before any tag 1 divides by
       zero.
     - minor
     - The section now says that the rule holds for both divides, names the
       states in which N is zero, and gives both step sizes past an exact
       convergence as +0.
     - ``cg_converged`` (no NaN in the sums and omem under the B1 rule, nine
       NaN broadcast words under A0's), ``step_divide`` (tag 3 over each
       zero-class N)
   * - D4
     - With r.r not zero and p.Ap reading as zero (a breakdown, or p.Ap
       flushed by the range rule), A0 broadcast an infinity, which showed in
       x. B1 broadcasts +0, the iteration leaves x and r unchanged, and
       nothing in the results shows it.
     - minor
     - The section now notes that B1 no longer signals a breakdown and that
       software tells a stalled solve from a converged one by r.r.
     - ``step_divide`` (normal and infinite dividends over zero-class
       divisors)
   * - D5
     - Does the ID change need more than the package constant? The ring
       node's ``REVISION`` parameter defaults to the package's ``REVISION``
       (0xA0), so ``REDUCTION_REVISION`` alone changes nothing, and the patch
       also passes it at the reduction partition's ring node instance. In
       the layout bit 8 of the ring node's read data changes, which is logic
       of the ring clock domain, and B1 spends an ``INVx1`` and an
       ``OAI21xp5`` on it. The section said only that the patch touched the
       ring node, whose source is unchanged. The interface's table gives
       0x0000A103 for the reduction partition on B1 and keeps 0x0000A001
       and 0x0000B002, as the node's {16'h0, REVISION, KIND} gives.
     - minor
     - The section now names the instance parameter and says that the
       change reaches the ring clock domain. The interface's ``ID`` table
       stands as it is.
     - ``step_divide`` (the reduction node's ID read over the ring), layout
       (B1's ECO report, ``u_ring_node.read_data_q[8]``)
   * - D6
     - Does B1 change the step size's latency? The class flags are loaded in
       the divider's load cycle, and its count runs all eleven cycles for
       every class, so a +0 leaves at the same edge as any quotient. The
       step size stays at 16 cycles planned against the limit of 20.
     - none
     - None.
     - ``reduction`` on B1 (``step_cycles`` 14 and ``reduce_cycles`` 7, with
       zero divisors among its rounds)
   * - D7
     - The section said that no cell is removed but not what becomes of the
       logic that B1 replaces. In B1's netlist the old drivers of the D
       inputs of the divider's ``nan``, ``zero`` and ``sign`` registers
       drive nothing, while their inputs stay connected, so they still
       switch.
     - minor
     - The section now states that these gates stay in place with unloaded
       outputs, because removing them would change the base layers.
     - ``reduction_b1`` sign-off (equiv, frozen base layers)
