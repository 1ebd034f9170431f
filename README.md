# Lepe-PEA solver cluster

Lepe-PEA is a four-tile FP32 solver cluster for a physics-simulation
accelerator, built in ASAP7 for a 900 MHz core clock, and its final revision
also in a 1.0 GHz grade and, as release 1.3, with its SRAMs clocked only in
the cycles that access them, as release 1.4 with that release's top laid
out again, as release 1.5 with spare cells in every level, and as release
1.6, revision B1 of the reduction partition made on those spares in metal
alone, and as release 1.7, with `scan_en` timed in shift mode at every
level, the grade's included from release 1.8. Each PE tile runs its own
program from a 512-word control store and issues one fused multiply-add per
cycle on 1,024 operands in four single-port banks. The tiles exchange words
over credit-based neighbor links, a reduction partition sums their
dot-product partials for the chip's reduction network and broadcasts the CG
step size, and the top loads and unloads the tiles as a diagonal wave from two
128-bit AXI4-Stream ports. The cluster is a 539.7 x 89.95 um strip with four
hardened tiles, one reduction partition and a thin top.

![Routed cluster](doc/images/cluster_routed.png)

The picture is the routed A0 cluster of run R11 (`make images`, layouts of
commit `017cc48`): the west region, the four tiles, the reduction partition
and the north and south bands.

## Status

| Release | Content | Commit | Run | Configurations | Whole `signoff run` | `signoff run --release` |
|---|---|---|---|---|---|---|
| 1.0 | A0 and B0 at 900 MHz | `017cc48` | R11 | `pe_tile`, `reduction`, `cluster`, `pe_tile_b0`, `cluster_b0` | SIGNOFF PASS, each | SIGNOFF PASS, each |
| 1.1 | B0 at 1.0 GHz (the grade), each level a timing ECO on its B0 layout, with 1.0 rebuilt | `8885704` | R13 | `pe_tile_1g`, `reduction_1g`, `cluster_1g`, and the five of 1.0 | SIGNOFF PASS, each of the eight | SIGNOFF PASS, each of the three grade configurations |
| 1.2 | the grade with its top laid out again, its west-port slices beside their pins, with 1.0 rebuilt | `ed14d68` | R15 | `pe_tile_1g`, `reduction_1g`, `cluster_1g`, and the five of 1.0 | SIGNOFF PASS, each of the eight | SIGNOFF PASS, each of the three grade configurations |
| 1.3 | B0 at 900 MHz with each SRAM clocked only when accessed, with 1.0 and 1.2 rebuilt | `7cbc0ad` | R17 | `pe_tile_lp`, `cluster_lp`, and the eight of 1.2 | SIGNOFF PASS, each of the ten | SIGNOFF PASS, each of the two release 1.3 configurations |
| 1.4 | release 1.3 with its top laid out again, its hold buffers and clock insertion cut at their cause, with 1.0, 1.2 and 1.3 rebuilt | `37ef390` | R19 | `cluster_lp2`, and the ten of 1.3 | SIGNOFF PASS, each of the eleven | SIGNOFF PASS, `cluster_lp2` |
| 1.5 | release 1.4 with spare cells in every level, with 1.0 to 1.4 rebuilt | `e77c9eb` | R21 | `pe_tile_sp`, `reduction_sp`, `cluster_sp` | SIGNOFF PASS, each of the sixteen | SIGNOFF PASS, each of the three |
| 1.6 | revision B1 of the reduction partition, a metal-only change on release 1.5 | `e77c9eb` | R21 | `reduction_b1`, `cluster_b1` | SIGNOFF PASS, each of the sixteen | SIGNOFF PASS, each of the two |
| 1.7 | releases 1.0 and 1.3 to 1.6 with `scan_en` timed in shift mode at every level, every layout made again; the grade's partitions made again, its top not built, the grade not signed off | `e14dcec` | R22 | the thirteen of releases 1.0 and 1.3 to 1.6 | SIGNOFF PASS, each of the 13 | not run |
| 1.8 | release 1.7 with the grade closed: its top laid out again and balanced ahead of its timing ECO; the thirteen of 1.7 made again identical | `6bbdaa5` | R23 | `pe_tile_1g`, `reduction_1g`, `cluster_1g` | SIGNOFF PASS, each of the three (R23); the thirteen of 1.7 as in R22 | SIGNOFF PASS, each of the sixteen (R23) |
| 1.9 | release 1.8 with the tops of releases 1.4 to 1.6 laid out again, their hold repairs keeping 40 ps of setup; every other database made again identical | `0c5588d` | R24 | all sixteen | SIGNOFF PASS, each of the sixteen (R24) | SIGNOFF PASS, each of the sixteen (R24) |
| 1.10 | release 1.9 with every top routed clear of its partitions' supply metal past their outlines, which the abstracts leave out; placement and clock trees as before; release 1.4's routed hold repair to 11 ps | `5f88144` | R25, R26 | all sixteen | SIGNOFF PASS, each of the sixteen (R25) | SIGNOFF PASS, each of the sixteen (R25; again in R26 at `f278a3e`, whose sign-off targets add the layout checks) |

A release is named by its commit. No tag stands in this repository for
any release.

Release 1.7 times `scan_en` in shift mode. Until release 1.6 every shift
constraint file held it at 1 and every functional one at 0, so no path from
the pin to a scan flop or clock gate was timed in any mode, although the
specification gives every port a shift budget of 6,000 ps (the plan's
section "Port budgets"). Timed, the released tile and reduction partition
missed hold on those paths by 19.8 and 16.5 ps. Now `scan_en` takes that
budget against both clocks at every level, the layout flow repairs hold in
the shift mode too, the partitions' views carry its arcs, and the flat
timing check lists every level's endpoints from it (run R22,
`doc/integration.rst`, "Scan"). Every layout was made again from its
scripts, with the same floorplan and pin scripts, and the later releases'
sign-off configurations hold their outline, pins and pin order frozen as
before. By sign-off (R22), release 1.7's tops of releases 1.4 to 1.6 kept
hold +10.4 ps but setup only +5.1 and +5.0 ps, 23 ps short of the +28 ps
aimed at for them (R21: +38.0 ps), which release 1.9 restores (below). A0's
top keeps +35.5 and +10.3 ps, and the tiles +41.0/+18.3 ps (A0) and
+62.5/+14.0 ps (releases 1.5 and 1.6).

Release 1.8 closes the grade with `scan_en` timed (run R23,
`runs/r23-grade-top-balance.rst`). The grade's top is laid out again
whenever its partitions change, and at release 1.7's commit it did not
close: its clock balance's hold repair left 350 routing faults at the west
edge (R22). They were cells that the hold repair had made wider while the
clock edits kept them locked at their old places; the clock edits now leave
such a cell free. The grade's top is now balanced on its partitions' clock
pins alone, ahead of its timing ECO, since its leaf rounds widened the class
that they aimed at and cost 32 ps of setup. By sign-off it keeps setup
+16.2 ps and hold +8.4 ps at 1.0 GHz, and it misses the project's own
cross-level skew target at SS in all four classes (up to 41.4 ps, "Known
weaknesses"). Every other release's layout came out identical, database for
database.

Release 1.9 restores the setup of the tops of releases 1.4 to 1.6 (run R24,
`runs/r24-release-1-4-top-setup.rst`). On release 1.7's partitions the top's
clock tree came out one stage deeper and its registers 44 ps later at SS,
and the clock balance's hold repair, which kept no setup in hand, padded
pins that the DMA input's valid path shares with the data ports' hold
paths, down to 1.7 ps of setup on the flow's timer. Every hold repair of the
flow now keeps in hand the setup slack that a level's settings name, and
release 1.4's top names 40 ps. By sign-off the tops keep setup +38.8 ps
(`cluster_lp2`) and +38.6 ps (`cluster_sp`, `cluster_b1`) and hold
+10.4 ps, with 2,879.3 and 2,916.8 um2 of cells (goal 3,000) and a cluster
power of 78.2 mW (goal 78.3). Release 1.4's top now holds 2,559 hold
buffers and 19,134 own cells and clocks its registers at a mean of 566.5 ps
at SS, so it misses three of its release's aims: 2,000 hold buffers, 17,000
own cells and 500 ps ("Release 1.4"). No other level names a margin, and
every other database and final DEF came out identical, byte for byte.

Release 1.10 routes every top clear of its partitions' edges (run R25,
`runs/r25-partition-overhang.rst`). A partition draws its first and last
rails half past its south and north edges (9 nm), with its grid's via
stacks on them up to 23 nm past, while its abstract stops at the outline;
the tops of release 1.9 had an M2 wire 9 nm from the reduction partition's
rail and two M3 vias 14 nm from tile via pads, which the sign-off's `drc`
check passed (`signoff/pending`, below). Each partition's views now list
those shapes (`views/LEVEL.overhang`), and the top's global route stage
adds them as routing obstructions, so the tops place and build their trees
as before and are routed again from there. `make gap-checks` finds no gap
under the kit's least spacing on any of the sixteen dies. By sign-off the
A0 top keeps setup +36.3 ps and hold +11.3 ps, the B0 top +37.1 and
+15.4 ps, and the grade's top +14.4 and +11.8 ps at 1.0 GHz. The partitions'
layouts take the same steps as in release 1.9, and their release runs found
their recorded figures again. The two pictures show the reduction
partition's south rail and tile 2's north via stack on the A0 top, with
the top's wires now clear of them (`make gap-images`, layout of run R25,
commit `1094884`; M1 blue, M2 red, M3 green, V1 black, 0.5 um square).

![Reduction partition's south edge](doc/images/cluster_reduction_south_edge.png)
![Tile 2's north edge](doc/images/cluster_tile2_north_edge.png)

Releases 1.5 and 1.6 prepare the cluster for a late change in metal alone
and make one. Release 1.5 places clusters of 17 spare cells, one fixed mix
of small RVT gates, a 2:1 select, a flip-flop and two ties, on a grid over
each routed level of release 1.4 with every released cell locked: 374 in
the tile, 187 in the reduction partition and 408 in the top, about 2% of
each level's cells (the plan's section "Spare cells (release 1.5)",
`eco/sp/README.rst`). Release 1.6 is revision B1, in which a divisor that
reads as zero gives +0 for every dividend but a NaN, so that a CG solve run
past an exact convergence keeps its answer, and the reduction partition's
`ID` reads `0xA1` (the plan's section "Revision B1 (release 1.6)"). B1 is
made on release 1.5's routed reduction partition by a script that finds
the changed logic by simulation, reuses the routed netlist's nets and maps
the rest onto 15 spares, with no cell added, moved or resized
(`eco/b1/README.rst`, run R20). Its top is release 1.5's, DEF for DEF.

Release 1.4 lays release 1.3's top out again, with the same tiles,
reduction partition, outline, pins, pin order, port budgets and top RTL
(the plan's section "Top layout (release 1.4)", `eco/lp2/README.rst`). Every
hold buffer of release 1.3's top was traced to its path first (run R18):
3,292 of the 5,999 sat on port inputs, whose clock paths carry the whole
5% derate without CRPR credit, 2,301 on scan stitches made before the
clock tree, and the repair had been sized on placement estimates. The new
top restitches its chains by clock leaf after the tree, builds its tree
from LVT cells and repairs hold only on the routed top, after the clock
balance, with the library's delay cells. As built now (release 1.10), its
top holds 2,680 hold buffers and 19,256 own cells (5,999 and 22,547 in
1.3), 2,902 um2 of cells against the goal of 3,000, and the cluster draws
78.1 mW against the goal of 78.3 mW, with setup +33.6 ps and hold +12.4 ps
at the top (runs R18, R25).

Release 1.3 recovers power on revision B0. In B0 every SRAM takes every
edge of the core clock, and its view charges each edge, so the six SRAMs'
clock pins drew 14.5 mW of the tile's 27.9 mW on the workload. In 1.3 each
SRAM wrapper holds a clock gate on the macro's own chip enable, with
`scan_en` as its test enable (the plan's section "SRAM clock gates (release
1.3)", `eco/lp/README.rst`). The tile is an ECO on the routed B0 tile, each
gate in place of its macro's leaf buffer, so the registers keep B0's tree.
The tile draws 18.5 mW and the cluster 78.6 mW, against goals of 25.0 and
105.0 mW, with B0's function, outline, pins, pin order and timing (runs R16,
R17).

Release 1.2 closes the grade's top at its cause. In 1.1 the top was a
timing ECO on the routed B0 top, whose two reduction-network slices stand
about 300 um from their west pins, halfway to the reduction partition. Its
port paths then closed by 0.5 ps with useful skew on the slices, and the
project's flat timing check and the band class of the cross-level skew
failed. In 1.2 the top is laid out again from its synthesized netlist
through the top's own flow at 1.0 ns, with each west-port slice held in a
placement region beside its pins (`doc/floorplan.rst`, "West region"; run
R14), and it takes no useful skew. The grade's partitions are those of 1.1,
DEF for DEF.

In run R22 the build folder started empty at commit `bb3fc2b` and every
layout was built from its scripts. The commits of release 1.7 then made
again every stage whose inputs changed, and the thirteen configurations
of releases 1.0 and 1.3 to 1.6 were signed off in that checkout, in chains
side by side: the partitions at commit `baf214b`, the tops at `e14dcec`,
which adds the tops' shift-mode reset entry to their configurations alone.
Each whole run recorded its figures, so those rows of `runs/signoff.csv`
are their layouts' from R22. In run R23 the commits of release 1.8 made
every database of those thirteen again identical, byte for byte, and
laid out the grade's top again; the grade's three configurations were then
signed off as whole runs that record, at commit `401e3e2`, and with
`--release` at commit `6bbdaa5`. The thirteen were then signed off with
`--release` too, at commits `56ce59b` (partitions) and `e193da2` (tops),
which differ from `6bbdaa5` in documents alone. Continuous
integration (`.ci/run`) passed in a fresh clone of `6bbdaa5` with an empty
HOME in 28.5 minutes (R23).

In run R24 the tops of releases 1.4 to 1.6 were laid out again at commit
`0c5588d`, and their whole runs that record are in commit `03b2a64`. Every
layout of the sixteen configurations was then built again from its scripts
in an empty build folder at `03b2a64`, and all sixteen were signed off
there, each as a whole run and with `--release`, the eight of releases 1.4
to 1.6 at `03b2a64` and the other eight at `250646a`, which differs in
documents alone. The whole runs did not record, and every `record` check
found the recorded rows again. Continuous integration passed in a fresh
clone of `03b2a64` with an empty HOME in 20.0 minutes (R24).

In run R25 every layout of the sixteen configurations was built again from
its scripts in an empty build folder, at commit `1094884` and, for the tops
of releases 1.4 to 1.6, at `5f88144`. Each top was signed off as a whole run
that records, and with `--release`; `pe_tile` and `pe_tile_b0` as whole runs
and with `--release`; the other seven partitions with `--release` alone,
into `build/signoff`, where the tops' `levels` checks read them. Every
partition's `record` check found the recorded rows again. The tops' rows of
`runs/signoff.csv` are R25's. `make gap-checks` passes on all sixteen GDS
files and `make abstract-checks` on all seven tops, and `make check-rejects`
passes with the two new reject cases (R25). Continuous integration passed
in a fresh clone of `04ef665` with an empty HOME in 13.7 minutes (R25).

In run R26 no layout changed (`runs/r26-signoff-layout-checks.rst`). Every
target that signs off configurations now runs the gap check on each one's
GDS and the partition views check on each top among them, and fails when
either fails (commit `f278a3e`). At that commit the six release targets
(`make release`, `lp-release`, `lp2-release`, `g1-release`, `sp-release`
and `b1-release`) signed off all sixteen configurations of R25's layouts
with `--release` and ran the two checks: SIGNOFF PASS for each, no metal
gap on any of the sixteen dies, and no partition shape past an outline
outside the views on any of the seven tops. The own checks and hand-offs
that R25 had not run ran in R26 (below). Continuous integration passed in
a fresh clone of `f278a3e` with an empty HOME in 13.3 minutes, beside the
sign-off runs (R26).

| Configuration | Whole `signoff run`, R25 | `signoff run --release`, R26 | Open |
|---|---|---|---|
| `cluster_sp` | **SIGNOFF PASS**, 30 checks, recorded | **SIGNOFF PASS**, 31 checks | own target: cross-level skew, link, 30.3 ps at SS over 30 ps (`sp-checks`, R26) |
| `cluster_b1` | **SIGNOFF PASS**, 30 checks, recorded | **SIGNOFF PASS**, 31 checks | own target: cross-level skew, link, 30.3 ps at SS over 30 ps (`b1-checks`, R26) |
| `pe_tile_sp` | not run: the release run, in `build/signoff`, stands for it | **SIGNOFF PASS**, 30 checks | none |
| `reduction_sp` | not run: the release run, in `build/signoff`, stands for it | **SIGNOFF PASS**, 29 checks | none |
| `reduction_b1` | not run: the release run, in `build/signoff`, stands for it | **SIGNOFF PASS**, 29 checks | none |
| `cluster_lp2` | **SIGNOFF PASS**, 30 checks, recorded | **SIGNOFF PASS**, 31 checks | own target: cross-level skew, link, 30.3 ps at SS over 30 ps (`lp2-checks`, R25) |
| `pe_tile_lp` | not run: the release run, in `build/signoff`, stands for it | **SIGNOFF PASS**, 30 checks | none |
| `cluster_lp` | **SIGNOFF PASS**, 30 checks, recorded | **SIGNOFF PASS**, 31 checks | own target: cross-level skew, link, -33.2 ps at SS over 30 ps (`lp-checks`, R26) |
| `pe_tile_1g` | not run: the release run, in `build/signoff`, stands for it | **SIGNOFF PASS**, 30 checks | none |
| `reduction_1g` | not run: the release run, in `build/signoff`, stands for it | **SIGNOFF PASS**, 29 checks | none |
| `cluster_1g` | **SIGNOFF PASS**, 30 checks, recorded | **SIGNOFF PASS**, 31 checks | own target: cross-level skew at SS, link -38.2, band -40.0 and reset 30.7 ps over 30 ps (`g1-checks`, R26) |
| `pe_tile` | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks | none |
| `reduction` | not run: the release run, in `build/signoff`, stands for it | **SIGNOFF PASS**, 28 checks | none |
| `cluster` | **SIGNOFF PASS**, 29 checks, recorded | **SIGNOFF PASS**, 30 checks | none (`checks`, R25) |
| `pe_tile_b0` | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 30 checks | none |
| `cluster_b0` | **SIGNOFF PASS**, 30 checks, recorded | **SIGNOFF PASS**, 31 checks | own target: cross-level skew, link, -33.2 ps at SS over 30 ps (`b0-checks`, R25) |

A whole run that records has no `record` check, so each passed one check
fewer than its release run.

The own checks ran on the signed-off netlists of the current layouts:
`make checks` (A0), `make b0-checks` and `make lp2-checks` (release 1.4)
in R25, and `make lp-checks` (release 1.3), `make g1-checks` (the grade),
`make sp-checks` (release 1.5), `make b1-checks` (release 1.6) and `make
b0-start-reject` in R26. Each passes scan shift through every chain (with
every SRAM clocked in every shift cycle from release 1.3 on, and on
releases 1.5 and 1.6 every flip-flop counted against its chains and the
unused spares), the four-state reset check, flat timing at SS and FF in
both modes with every level's paths from `scan_en` timed, and the SLVT and
pin targets. The macro clock check passes on all twelve testbench runs of
releases 1.3 to 1.6. Every reject case among them refuses its bad input:
the flat check's `scan_en` case, release 1.3's scan case, the scan check's
two spare cases, the ECO engine's plan case and B0's start check with a
moved pin. The project's own cross-level skew target of 30 ps is met in
every class on A0 alone:

| Top (check, run) | Flat setup at SS, hold at FF | Cross-level skew at SS, link / chain / band / reset | At FF | Missed at SS |
|---|---|---|---|---|
| A0, `cluster` (`checks`, R25) | +22.2, +11.3 ps | -26.5 / 29.9 / 23.9 / -27.4 ps | -16.1 / 12.8 / 14.4 / -12.8 ps | none |
| B0, `cluster_b0` (`b0-checks`, R25) | +22.2, +10.4 ps | -33.2 / 19.0 / 20.2 / -26.1 ps | -14.0 / 18.7 / 10.9 / 16.4 ps | link |
| Release 1.3, `cluster_lp` (`lp-checks`, R26) | +22.2, +14.0 ps | -33.2 / 21.7 / 20.0 / -26.1 ps | -14.5 / 18.7 / 10.8 / 16.4 ps | link |
| Grade, `cluster_1g` (`g1-checks`, R26) | +2.2, +10.4 ps | -38.2 / 20.8 / -40.0 / 30.7 ps | -21.9 / 21.5 / 29.7 / 23.2 ps | link, band, reset |
| Releases 1.4 to 1.6, `cluster_lp2`, `cluster_sp`, `cluster_b1` (`lp2-checks`, R25; `sp-checks`, `b1-checks`, R26) | +22.2, +12.4 ps | 30.3 / -16.5 / 29.8 / 26.0 ps | 23.8 / -20.8 / 21.7 / -12.4 ps | link |

Each miss, with its path and cause, is listed under "Known weaknesses".
Sign-off times every one of these paths and passes. `make lp2-handoff`,
which writes the hand-offs of A0, B0 and releases 1.3 and 1.4, and `make
g1-handoff` (R26) and `make b1-handoff` (R25) write every hand-off with
each level's overhang list, and each release's pin order table equals
release 1.0's byte for byte. `make mutant-tests`, `mutant-tests-reject` and
`mutant-proofs` passed in R23 and were not run since, as no RTL or bench
changed.

`signoff/pending` holds seven rows whose reason starts with `tool:`, one
for each of the `drc` check's metal spacing rules on M1 to M7. That check
runs the flow's deck on 36 windows of 10 um or a fifth of the die,
whichever is more (98 of a top's 486), and the deck drops a spacing marker
wherever one of the two shapes has an edge of 36 nm or less; it passed the
tops of release 1.9 with an M2 wire 9 nm from a partition's rail and two M3
vias 14 nm from via pads. The rows cover no failing item, and each run
prints a note for each. Tried again in R26, `signoff` 1.6d still read 98
of a top's 486 windows, so the rows stay. The project's own gap check
stands in for them: it
reads every shape of a configuration's die and measures every gap under
18 nm on M1 to M3, every corner gap under 20 nm on M2 and M3, and every
facing gap under 24 nm on M4 and M5 and 32 nm on M6 and M7. Every sign-off
target runs it on the GDS of each configuration that it signs off, and
the partition views check on each top among them, and fails when either
fails (`make check-signoff-targets` holds the targets to that); in R26
they passed on all sixteen dies and all seven tops. It does not measure
the wider gaps that the kit asks at short edges (25 to 31 nm), tip-to-tip
or parallel-run rules, M1's corner rule, widths, areas or cuts ("Known
weaknesses").

B0's cross-level skew, open since R08, closed in two steps (R10), and
its link class is missed again since R22 (above). The B0
tile's clock tree is built to A0's insertion (its own scripts in
`eco/b0`), so that the top's tree, balanced to the tile's insertion, needs
about the same edits for both revisions; and the top's balance stage now
plans the partitions' clock pins on every pair of levels that a boundary
path joins, tile to tile and tile to reduction included, with edits finer
than a stage. The top's insertion delay was not cut: an own trunk along the
strip came out later than the stock tree (R07), so the tree stays at a mean
of 668 ps at SS.

Figures below are from commit `017cc48` and run R11 unless a row names
another. Sign-off figures are from the whole `signoff run` reports, flow
figures from the routed reports.

| Target (specification) | A0 | B0 | Source |
|---|---|---|---|
| Core clock 900 MHz at SS, setup, R22 (partitions), R25 (tops) | WNS +41.0 ps tile, +22.2 ps reduction, +36.3 ps top | WNS +70.6 ps tile, +22.2 ps reduction, +37.1 ps top | sign-off `slack` |
| Hold at FF, R22 (partitions), R25 (tops) | WNS +18.3 ps tile, +16.1 ps reduction, +11.3 ps top | +10.4 ps tile, +16.1 ps reduction, +15.4 ps top | sign-off `slack` |
| Shift mode at 100 MHz, `scan_en` timed, R22 | met at every level | met at every level | sign-off `slack` |
| 85% issue per tile on the CG workload | 86% (100 x 2 strip, lowest tile 86.99%) | 86.1% (`b0_cg`, 256 x 2, lowest tile) | bench `workload`, `b0_cg` |
| Reduction at most 10 cycles | 7 | 7 | bench `reduction` |
| Step size at most 20 cycles | 14 | 14 | bench `reduction` |
| Neighbor transfer in 1 cycle | 1, flop to flop | 1 | bench `links` |
| About 110,000 placed cells | 101,000 routed (4 x 17,429, 9,263, 22,545) | 104,000 routed (4 x 18,004, 9,263, 22,547) | routed reports |
| Utilization sized for B0: tile 55%, reduction 58% | floorplan check (the specification's measure, scan netlist before the tree and repairs): tile 51.5%, reduction 57.6%; routed fill: tile 59.4%, reduction 63.5% | floorplan check: tile 53.0%, 2.0 points under (see below); routed fill: tile 61.5% | floorplan check, routed reports |
| Outline and pins | 539.7 x 89.95 um; channels 8.778 and 7.914 um | identical, pin order identical (2,320 pins) | floorplan check, `make handoff` |
| Cross-level skew at most 30 ps (own target), R25 | met: at SS -26.5 link, 29.9 chain, 23.9 band, -27.4 reset; at FF -16.1, 12.8, 14.4, -12.8 ps | missed at SS: -33.2 link, 19.0 chain, 20.2 band, -26.1 reset; at FF -14.0, 18.7, 10.9, 16.4 ps | flat timing with sign-off's parasitics |
| Partition insertion from `clk`, the top's budget (own) | tile 223.6 ps at SS, 102.4 at FF; reduction 198.2, 88.3 | tile 223.7, 105.8 (A0's within 0.1 and 3.4 ps) | `make clock-trees` |
| SLVT at most 35% of cells | 3.4% tile, 2.1% reduction, 3.3% top | 4.2% tile, 3.3% top | routed reports |
| Routing layers: partitions M6, top M7 | met | met | sign-off `routing` |
| Static IR drop (2% a partition, 1% the top) | 0.75% tile, 0.21% reduction, 0.64% top with the partitions' power | 0.74% tile, 0.64% top with the partitions' power | sign-off `ir` |
| Power on the CG workload at SS | 27.6 mW a tile, 1.03 mW reduction, 115 mW | 27.9 mW a tile, 116 mW cluster | sign-off `power` |
| Coverage 90% of lines and branches | 100% at every level | 100% at both B0 levels | sign-off `coverage` |
| Mutants 85% (all) and 70% (control) | top 93% and 100%, tile 87% and 95%, reduction 90% and 75% | top 93% and 100%, tile 87% and 95% | sign-off `mutants` |

The B0 tile fills 53.0% of the core that its SRAMs leave free (2,313 um2
of cells, taps and end caps on the scan netlist over 4,367 um2), 2.0 points
under the 55% that the specification sizes the outline for; the A0 tile
fills 51.5%. The outline was derived at freeze (run R06) on the B0 netlist
that still kept the 300 ps reserve on every path out of the control store
for the index adders, 14,288 cells at 54.8%. The final B0 netlist holds the
adders and keeps no reserve, 13,743 cells. At 55% that netlist would take a
tile core of 7,014 um2, 103.14 um wide at the same 68.04 um height (1,910
sites against the outline's 1,953), 2.32 um narrower. The outline stays as
it is, since both revisions share it, and nothing is padded to fill it.

A B0 tile's 27.9 mW on the workload (run R15, split in run R16) holds
24.4 mW for the six SRAMs, in three parts. 8.8 mW (2 x 2.0 + 4 x 1.2 mW) is
the specification's SRAM power, which the sign-off configuration adds to
each macro and which no change of the design moves. 14.5 mW is the SRAM
views' clock pins, 1.345 pJ on each edge of `clk` whether the macro is
accessed or not, and 1.1 mW is the views' leakage and read data. The
tile's cells draw 3.5 mW: 1.4 mW in the registers, 1.0 mW in the clock tree
and 1.1 mW in the logic. The SRAM views are abstract and typical-only, so
the SRAM figures are estimates. Release 1.3 cuts the clock pins' part to
what the accesses need.

| Tile unit, mW (sign-off `power`, workload at SS) | B0, R15 | Release 1.3, R17 |
|---|---|---|
| Control store SRAMs (`cmem0`, `cmem1`) with the added 4.0 mW | 9.18 | 5.72 |
| Operand bank SRAMs (`omem0` to `omem3`) with the added 4.8 mW | 15.22 | 9.56 |
| Multiply-add (`u_fp_unit`), registers and named cells | 0.63 | 0.63 |
| Writeback and partial sums (`u_writeback`) | 0.18 | 0.17 |
| Ring node (`u_ring_node`) | 0.13 | 0.13 |
| Neighbor link FIFOs and credits | 0.12 | 0.12 |
| Performance counters, sequencer, issue, load, unload, operand store, broadcast FIFO | 0.43 | 0.42 |
| Clock tree buffers | 0.93 | 0.86 |
| Logic and buffers without a unit name (synthesis and repair names) | 1.06 | 0.88 |
| Tile | 27.87 | 18.47 |

The table comes from `eco/lp/power_split.py` on the two sign-off runs.
Registers and clock gates keep their unit's name, but most logic cells do
not, so the logic shares one row.

A0 reaches 85% issue only on two-row strips of 48 to 50 points a tile: the
generator estimates 85.1% for a 96 x 2 grid and 86.9% for 100 x 2, and the
bench measures 86% on 100 x 2. Squarer blocks of 3 x 15 and 4 x 11 points a
tile estimate 83.5% and 83.8%. Two things bound it: the step size's round
trip through the reduction network in every CG iteration, which a tile can
only cover with enough points of its own, and the 512-word control store,
which holds no more than about 50 points a tile when the loop is unrolled.
B0's loops lift the second bound, and its `b0_cg` run solves 256 x 2 (128
points a tile) in 208 control words at 86.1%.

### 1.0 GHz grade

The grade's figures are from the layouts of release 1.10 (commit
`5f88144`), sign-off's from run R25 and the own checks' from run R26, but
for rows that name another run. Each partition is a timing ECO on its routed B0
partition, not a new synthesis: the failing logic at 1.0 ns was RVT and
LVT, so threshold swaps of the same footprint, which keep every place and
wire and leave the clock trees alone, closed both partitions (run R12). The
top is laid out again through the top's flow at 1.0 ns with its west-port
slices in placement regions (run R14), balanced against the partitions on
their clock pins, and then repaired in both modes with a 20 ps aim on the
flow's timer (run R23). No useful skew is taken.

| Target (specification) | Grade | Source |
|---|---|---|
| Core clock 1.0 GHz at SS, setup (B0 at 1.0 ns before the ECO, R12) | WNS +12.1 ps tile (-74.5), +9.8 ps reduction (-91.6), +14.4 ps top (-87.7, flat); own flat check of the cluster +2.2 ps | sign-off `slack`; R12 path classes; flat timing |
| Hold at FF | +10.4 ps tile, +15.4 ps reduction, +11.8 ps top; flat +10.4 ps | sign-off `slack`, flat timing |
| Shift mode at 100 MHz, ring at 50 MHz, `scan_en` timed | met at every level | sign-off `slack` |
| 85% issue, reduction 10 cycles, step size 20 cycles, 1-cycle neighbor transfer | 86%, 7, 14, 1 (B0's bench runs, unchanged RTL) | bench |
| Cross-level skew at most 30 ps (own target) | missed at SS: link -38.2, band -40.0, reset 30.7 ps; met at SS: chain 20.8 ps; met at FF: -21.9, 21.5, 29.7, 23.2 ps | flat timing with sign-off's parasitics |
| Partition insertion held to its budget (own), R23 | tile 223.9 / 106.0 ps at SS / FF (budget 223.7 / 105.8, 0.2 ps over), reduction 196.7 / 87.7 (198.2 / 88.3) | `make g1-clock-trees` |
| SLVT at most 35% of cells | 5.7% tile, 4.5% reduction, 9.0% top (6.3% of every copy) | own targets check |
| Static IR drop (2% a partition, 1% the top) | 0.80% tile, 0.23% reduction, 0.84% top | sign-off `ir` |
| Power on the CG workload at SS, 1.0 GHz | 29.95 mW a tile, 1.18 mW reduction, 125.1 mW cluster | sign-off `power` |
| Utilization sized for B0: tile 55%, reduction 58% | floorplan check: B0's netlists, tile 53.0%, reduction 57.6%; routed fill (R15): tile 61.5%, reduction 63.7% | floorplan check, routed reports |
| Outline, pins and pin order | identical to v1.0 B0's at every level | sign-off `frozen`, `make g1-handoff` |
| Port budgets | the cluster's as the specification's; the partitions' derived again for 1.0 ns (plan, "Port budgets") | constraints |

The top's boundary groups, measured on the v1.0 B0 top and on the grade's
top of 1.1 and 1.2 (`make g1-groups`, pin side / inner side setup slack at
SS, flat):

| Group | B0 at 1.0 GHz | 1.1 | 1.2 | Distance to pins, 1.1 / 1.2 (um) |
|---|---|---|---|---|
| DMA input slice | -85.4 / +187.8 | -3.8 / +197.1 | +11.6 / +252.8 | 3.0 / 4.6 |
| DMA output slice | -87.7 / +140.8 | +2.2 / +154.6 | +14.7 / +193.2 | 7.4 / 5.8 |
| Reduction-network input slice | -15.3 / +138.9 | -3.5 / +163.0 | +32.4 / +138.5 | 291.8 / 6.1 |
| Reduction-network output slice | -77.4 / +235.1 | -5.9 / +261.1 | +38.3 / +139.0 | 311.6 / 4.4 |

The layout picture of the grade's top shows its own cells by unit
(`make unit-images`, layout of R23):

![Grade top by unit](doc/images/cluster_1g_units.png)

### Release 1.3

Release 1.3's figures are from commit `7cbc0ad` and run R17, beside B0's
from R15.

| Target (specification) | B0 | Release 1.3 | Source |
|---|---|---|---|
| Power on the CG workload at SS (goals 25.0 mW tile, 105.0 mW cluster) | 27.9 mW tile, 116.2 mW cluster | 18.5 mW tile (18.9 mW if each SRAM were clocked only on access), 78.6 mW cluster | sign-off `power` |
| Core clock 900 MHz at SS, setup | +36.5 ps tile, +28.8 ps top | +36.4 ps tile, +29.6 ps top | sign-off `slack` |
| Hold at FF | +10.2 ps tile, +8.3 ps top | +14.4 ps tile, +8.3 ps top | sign-off `slack` |
| Tile insertion held to its budget (own; 223.7 / 105.8 ps at SS / FF) | 223.7 / 105.8 ps | 224.3 / 106.0 ps | `make lp-clock-trees` |
| SRAM clocks against B0's (plan: within 5 ps) | | at most 5.0 ps from B0's at SS (`omem1`, earlier) and 2.7 ps at FF, on the flow's timer | tile gate stage |
| Each SRAM clocked only on access (own) | | pulses equal accesses for all 24 macros in all 12 testbench runs | `make lp-clock-check` |
| Cross-level skew at most 30 ps (own target), link / chain / band / reset | SS -19.9 / -14.9 / 16.5 / 20.9; FF -12.0 / -16.5 / 18.9 / 18.5 ps | SS 24.4 / -14.3 / 15.4 / 28.4; FF -12.0 / -16.6 / 18.4 / 18.5 ps | flat timing with sign-off's parasitics |
| 85% issue, reduction 10 cycles, step size 20 cycles, 1-cycle neighbor transfer | 86.1% (`b0_cg`), 7, 14, 1 | the same, on RTL and netlists | bench, sign-off `bench`, `gatesim` |
| Static IR drop (2% a partition, 1% the top) | 0.74% tile, 0.64% top | 0.47% tile, 0.48% top | sign-off `ir` |
| SLVT at most 35% of cells | 4.2% tile, 3.3% top | 4.1% tile, 3.3% top | own targets check |
| Mutants 85% (all) and 70% (control) | 4 of 30 survive at the tile, 2 of 30 at the top | the same counts | sign-off `mutants` |
| Outline, pins and pin order | | identical to B0's at every level | sign-off `frozen`, `make lp-handoff` |

### Release 1.4

Release 1.4's figures are from the layouts of commit `5f88144` (release
1.10) and run R25, beside release 1.3's from runs R17 and R18; the
cross-level skew and SLVT rows come from `make lp2-checks` (R25). The hold
trace (`make trace-top`) gives the insertion and the hold buffers by class.
Aims that the top now misses are marked as missed.

| Target | Release 1.3 (R17, R18) | Release 1.4 (R25) | Source |
|---|---|---|---|
| Power on the CG workload at SS (goal 78.3 mW, locked) | 78.6 mW | 78.1 mW | sign-off `power` |
| The top's own cell area (goal 3,000 um2, locked) | 3,153 um2 | 2,902 um2 | sign-off `placement` |
| Core clock 900 MHz at SS, the top's setup (aim +28 ps) | +29.6 ps | +33.6 ps | sign-off `slack` |
| Hold at FF, the top (aim +10 ps) | +8.3 ps | +12.4 ps | sign-off `slack` |
| Hold buffers in the top (aim 2,000 at most) | 5,999 | 2,680, missed | hold trace |
| The top's own cells (aim under 17,000) | 22,547 | 19,256, missed | hold trace |
| Mean insertion of the top's registers at SS, FF (aim under 500 ps at SS) | 628, 330 ps | 570.6, 339.1 ps, missed | hold trace |
| Cross-level skew at most 30 ps, link / chain / band / reset | SS 24.4 / -14.3 / 15.4 / 28.4; FF -12.0 / -16.6 / 18.4 / 18.5 ps | SS 30.3 (missed) / -16.5 / 29.8 / 26.0; FF 23.8 / -20.8 / 21.7 / -12.4 ps | flat timing with sign-off's parasitics |
| SLVT at most 35% of cells, the top | 3.3% | 1.5% | own targets check |
| Outline, pins and pin order | | identical to release 1.3's, pin order equal to release 1.0's | sign-off `frozen`, `make lp2-handoff` |

| The top's own cells by class (sign-off `power`, mW) | 1.3 cells | 1.3 mW | 1.4 cells | 1.4 mW |
|---|---|---|---|---|
| Hold buffers | 5,999 | 0.838 | 2,680 | 0.212 |
| Repeaters (port nets, between partitions, partition to top, scan enable, reset, among top cells) | 3,417 | 0.327 | 3,527 | 0.353 |
| Port buffers | 1,093 | 0.251 | 1,093 | 0.229 |
| Clock tree buffers and clock gates | 812 | 1.126 | 728 | 1.102 |
| Registers | 3,902 | 0.998 | 3,902 | 1.001 |
| Logic and tie cells | 7,324 | 0.143 | 7,326 | 0.143 |
| Own cells | 22,547 | 3.68 | 19,256 | 3.04 |

The insertion aim is missed because the tree is still the tool's build over
the strip, 16 to 17 cells deep at the top's registers. LVT cells took about
100 ps off it at SS in R19, and a trunk designed for the strip was not
built; on the partitions of release 1.7, with their `scan_en` hold buffers,
the tree came out one stage deeper and its registers 44 ps later at SS than
on those of release 1.6. The hold buffer and cell aims are missed by the
hold target on that insertion: 1,934 of the 2,680 hold buffers sit on port
inputs, whose clock paths carry the whole derate without CRPR credit, and
most of them come from the routed repair to 11 ps on the flow's timer, which
keeps sign-off at 10 ps or more (hold trace, R25).

The layout picture of release 1.4's top shows its own cells by unit
(`make unit-images`, layout of R24):

![Release 1.4 top by unit](doc/images/cluster_lp2_units.png)

### Releases 1.5 and 1.6

Release 1.5 puts clusters of spare cells into every level of release 1.4's
cluster, and release 1.6 is revision B1, a change of the reduction
partition's step-size divide made in metal alone on those spares (the
plan's sections "Spare cells (release 1.5)" and "Revision B1 (release
1.6)", `eco/sp/README.rst`, `eco/b1/README.rst`). Their figures are from
the layouts of commit `5f88144` (release 1.10), sign-off's from run R25
and the own checks' from run R25 (release 1.4) and R26 (releases 1.5 and
1.6), as are release 1.4's beside them, but for the rows marked R24 (the
top's spare counts and the tile's insertion, measured on release 1.9's
layouts and not again).
Aims that the tops now miss are marked as missed.

| Level | Clusters | Spare cells | Share of the level's cells | Area (um2) | Power on the workload at SS | Farthest cell from a cluster |
|---|---|---|---|---|---|---|
| `pe_tile_sp` | 22 | 374 | 2.05% of 18,249 | 34.32 | 0.27 uW | 15.0 um |
| `reduction_sp` | 11 | 187 | 2.01% of 9,310 | 17.16 | 0.14 uW | 11.4 um |
| `cluster_sp` (R24) | 24 | 408 | 2.13% of 19,134 | 37.44 | 0.30 uW | 30.4 um, 42.8 um in the channels |

Every cluster holds the same 17 cells: two `INVx1`, a `BUFx2`, two
`NAND2xp5`, two `NOR2xp33`, one each of `AOI21xp5`, `OAI21xp5`,
`AOI22xp5`, `OAI22xp5`, `XOR2xp5`, `XNOR2xp5` and `AO22x1` (a 2:1 select
with an `INVx1`), an `SDFHx1`, and a `TIELOx1` and `TIEHIx1` of its own,
all RVT.

The spares went into the routed levels rather than after global placement,
so that every clock tree, scan chain and hold repair of releases 1.3 and
1.4 stays. The router drew 40, 21 and 36 released nets again beside
the new tie pins (sign-off `frozen`, `nets_rerouted`), and no released cell
moved. The spare flip-flops' clocks are tied low, so they add no load to the
tree and no clock power: the tile's clock power stays 0.928 mW and its
insertion 224.4 / 106.1 ps at SS / FF (`make sp-clock-trees`, `make
lp-clock-trees`), as release 1.4's.

| Target | Release 1.4, R25 | Release 1.5, R25 | Release 1.6, R25 | Source |
|---|---|---|---|---|
| Power on the CG workload at SS (goal 78.3 mW, locked) | 78.12 mW | 78.12 mW | 78.12 mW | sign-off `power` |
| The top's own cell area (goal 3,000 um2, locked) | 2,901.9 um2 | 2,939.3 um2 | 2,939.3 um2 | sign-off `placement` |
| The top's own cells (release 1.4's aim under 17,000) | 19,256, missed | 19,664 (408 spares), missed | 19,664, missed | routed report |
| The top's setup at SS (at least +28 ps) | +33.6 ps | +33.6 ps | +33.6 ps | sign-off `slack` |
| The top's hold at FF (at least +10 ps) | +12.4 ps | +12.4 ps | +12.4 ps | sign-off `slack` |
| Tile setup at SS, hold at FF | +63.2, +14.0 ps | +62.5, +14.0 ps | +62.5, +14.0 ps | sign-off `slack` |
| Reduction partition setup at SS, hold at FF | +22.2, +16.1 ps | +22.2, +16.1 ps | +22.2, +16.1 ps | sign-off `slack` |
| Mean clock arrival of the top's port registers at SS | 572.6 ps | 572.6 ps | 572.6 ps | sign-off `clocks` |
| Tile insertion at SS / FF (within 5 ps of B0's 223.7 / 105.8 ps), R24 | 224.4 / 106.1 ps | 224.4 / 106.1 ps | 224.4 / 106.1 ps | tree report |
| Cross-level skew at most 30 ps, link / chain / band / reset | SS 30.3 (missed) / -16.5 / 29.8 / 26.0; FF 23.8 / -20.8 / 21.7 / -12.4 ps | the same (R26) | the same (R26) | flat timing with sign-off's parasitics |
| Flat timing of the cluster, setup SS / hold FF | +22.2 / +12.4 ps | +22.2 / +12.4 ps (R26) | +22.2 / +12.4 ps (R26) | own flat check |
| Static IR drop (2% a partition, 1% the top) | 0.47% tile, 0.21% reduction, 0.53% top | the same | the same | sign-off `ir` |
| SLVT at most 35% of cells | 5.3% tile, 1.6% reduction, 1.5% top (4.2% of every copy) | 5.2% tile, 1.5% reduction, 1.5% top (4.2% of every copy, R26) | the same (R26) | own targets check |
| Outline, pins and pin order | identical to release 1.0's | identical | identical | sign-off `frozen`, `make lp2-handoff`, `make sp-handoff`, `make b1-handoff` |

Revision B1 took 15 of the reduction partition's 187 spares: four
`INVx1`, four `AOI21xp5`, three `AO22x1`, two `NOR2xp33`, one `NAND2xp5`
and one `OAI21xp5`, in five clusters near the divider and the ring node.
The engine found five register inputs that differ (the divider's `inf`,
`nan`, `sign` and `zero` and bit 8 of the ring node's read data) and
reused 18 nets of the routed netlist. 42 nets changed, on M1 to M6 and
VIA12 to VIA56: the plan's 36, the five tie nets that lost spare inputs,
and one neighbour that the router drew again (run R20; on release 1.7's
partition, 41 nets, none outside the plan and the tie nets, R22). Every
moved input keeps its setup and gains hold slack in both modes at SS and
FF. The sign-off proves
B1's netlist equal to B1's synthesized netlist (`equiv`) and to B1's RTL
(`rtl`), and holds its base layers, ports, pins, pin order and outline to
release 1.5's (`frozen`). Run R20 gives the record.

| Divide and `ID` cases (bench `reduction` run, `step_divide` and `cg_converged` cases) | A0, B0, releases 1.3 to 1.5 | B1 |
|---|---|---|
| 180 divides: ten dividends (zero, normal, subnormal, infinity and NaN, of both signs) against six divisors that read as zero (two zeros and four subnormals), and for alpha six ordinary divisors too | A0's rule, pass | B1's rule, pass |
| CG on a diagonal system with entries 1 and 4, converged after two iterations, run three more | alpha and beta NaN, x NaN, as A0's rule gives, pass | alpha and beta +0, x kept, no NaN in any sum or bank, pass |
| Reduction partition's `ID` | `0x0000A003`, pass | `0x0000A103`, pass |
| B1's expectations on release 1.3's RTL, and A0's on B1's | three runs fail (`reduction`, `ring`, `b0_loops`), as they must | the same three runs fail, as they must |

| Mutants caught (sign-off `mutants`, all / control) | R21 | R24 (the configurations of releases 1.4 to 1.6) |
|---|---|---|
| `pe_tile`, `pe_tile_b0`, `pe_tile_1g`, `pe_tile_lp`, `pe_tile_sp` | 86.7% / 95.0% | 86.7% / 95.0% (`pe_tile_lp`, `pe_tile_sp`) |
| `reduction`, `reduction_1g`, `reduction_sp` (R19: 90.0% / 75.0%) | 93.3% / 80.0% | 93.3% / 80.0% (`reduction`, `reduction_sp`) |
| `reduction_b1` | 93.3% / 85.0% | 93.3% / 80.0% |
| every top (R19: 93.3% / 100%) | 96.7% / 100% | 96.7% / 100% (`cluster_lp2`, `cluster_sp`, `cluster_b1`) |

The bench now runs a ring reset inside a core reset with commands written
in it, so the sign-off's own mutants check catches reduction mutants 12 and
95 and top mutant 16. Reduction mutant 24 is proved equal to the design on
a narrower wrapper (`make mutant-proofs`).

The picture shows release 1.5's top with its own cells by unit and the
spares in magenta (`make unit-images`, layout of R21, the same top as
release 1.6's):

![Release 1.5 top by unit](doc/images/cluster_sp_units.png)

## Making a later change in metal alone

Release 1.5's levels hold spare cells for a late functional change that
keeps every base layer (the plan's section "Spare cells (release 1.5)").
Revision B1 was made this way, and a later change follows the same steps
(`eco/b1/README.rst`):

1. Write the change as a patch of the sources in a folder of `eco/`, and
   make its bench cases expect the new behaviour there too, with the old
   expectations kept for the revisions that do not take the change.
2. Synthesize the changed level with its own settings, in a folder of its
   own (`make b1-synth` shows how).
3. Run the ECO engine (`eco/b1/patch_plan.py`) on the released level's final
   netlist, DEF and spare list (`build/sp/LEVEL/spares.tsv`) and the new
   netlist. It lists the register inputs, clock gate enables and outputs
   whose function changed, reuses every net whose function the released
   netlist already has, maps the rest onto the nearest free spares, and
   refuses to write a plan that fails its own random check. It refuses a
   register that exists only in the new netlist, a change in clock gating
   alone, and a spare list without the cell types that the change needs.
4. Apply the plan on the released final database with `eco/b1/eco.tcl`. It
   connects the spares, moves the register inputs, stops if any cell was
   added, removed, moved, resized or turned, routes the touched nets, and
   times each moved input before and after. Fill stays.
5. Give the new level a configuration whose `[frozen]` table keeps
   `base_layers`, ports, pins, pin order and outline against the released
   final DEF, with the new synthesized netlist as `files.synth`, so that
   the sign-off's `equiv` and `rtl` checks prove the result equal to the
   new netlist and the new RTL.
6. Write the record (`eco/b1/record.py`), which lists the spares used, the
   nets and layers changed and the spares left, and take the level through
   its whole sign-off, the own checks and the hand-off.

A change that needs a register must clock a spare `SDFHx1` from the nearest
leaf of its domain and splice it into a scan chain. The engine does not do
that yet, and the scan shift check then fails until the chain list holds it.

## Known weaknesses

- The sign-off's `drc` check does not serve a die of this size in full: it
  reads a draw of windows and its deck passes over gaps at short edges
  (open rows with the reason `tool:` in `signoff/pending`). `make
  gap-checks` stands in for its metal spacing rules over the whole die, but
  measures only the least gap of each layer (18 nm on M1 to M3, 20 nm
  corner to corner on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7
  between facing edges). The wider gaps that the kit asks where an edge is
  short (25 to 31 nm on M1 to M3), the tip-to-tip and parallel-run rules of
  M4 to M7, M1's corner rule, widths, areas and cuts are judged only in the
  sign-off's windows.
- A partition's abstract stops at its outline, although its first and last
  rails and the grid's via stacks on them are drawn up to 23 nm past its
  south and north edges. Those shapes are in a list beside the abstract
  (`views/LEVEL.overhang`, in every hand-off), which the top's flow adds as
  routing obstructions at global route; a user who reads the abstract
  alone does not see them. They stay out of the abstract because the
  placer's routability estimate reads every obstruction, and with them in
  the abstract it placed the tops otherwise (the grade's top then ended its
  global route 77.8 ps short at 1.0 ns, run R25). The flow's step handles
  partitions placed in R0, MX, MY and R180 only.
- Release 1.3's top equals B0's top, DEF for DEF (R25): balanced against
  release 1.3's tiles, it takes the same 73 clock edits as B0's. Its
  `frozen` check therefore starts from B0's routed top before the balance,
  the database that its ECO starts from, not from B0's final top.
- The grade's top misses the project's own cross-level skew target at SS
  in three classes (`make g1-checks`, R26): link -38.2 ps (tile 1's
  north-link valid `u_writeback.tx_valid_q[2]` into the top's
  `u_link_n1.tx_valid_q`), band -40.0 ps (the reduction partition's queue
  `u_queue.g_entry[0].entry_q[14]` into the top's reduction-network output
  slice `u_red_out_slice.main_q[14]`, which stands beside the west pins)
  and reset 30.7 ps (tile 0's reset pipeline into tile 0's operand
  registers), against 30 ps; the chain class (20.8 ps) and every class at
  FF pass. Its balance edits the partitions' clock pins alone, each edit
  moving a whole partition, while the top's own registers that face one
  partition arrive over a spread as wide as the target: before its edits
  the top's registers facing the reduction partition lay 32.8 ps early to
  14.7 ps late against it, and those facing tile 1 10.0 ps early to
  23.4 ps late. Its best plan left 34.8 ps by the stage's own figures
  (link -36.6, band +32.8 and reset +29.3 ps after its four edits, R25).
  With the leaf rounds the classes came out wider (chain 55.0 ps, R23). A
  trial plan that judged the top against each partition by the largest
  skew of their paths left link +30.7, chain -21.5, band +26.4 and reset
  -37.5 ps by the stage's own figures, since sizing a partition's leaf
  also delays the top's leaves beside it; it was not taken (R23). Routed
  again in R25, the top's measured arrivals moved and the balance chose
  other edits, so the classes differ from R23's (link -33.4, chain 35.0,
  band 31.6, reset -41.4 ps). Sign-off times every one of these paths and
  passes.
- The flow's timer, sign-off and the own flat check take different
  registers near the mean clock arrival as the reference of the port
  budgets, so they read the grade top's port paths apart: its ECO ended at
  +6.6 ps on the flow's timer (R25), sign-off read +14.4 ps (R25) and the
  flat check, which picks the reference among the partitions' registers
  too, +2.2 ps on `dma_in_tvalid` into the DMA input slice (R26). In R23
  the flow's timer read -6.6 ps and sign-off +16.2 ps. The ECO's 20 ps aim
  does not hold on the flow's timer.
- The grade's tile is clocked 0.2 ps over its insertion budget at SS and
  at FF (223.9 and 106.0 ps against 223.7 and 105.8 ps, `make
  g1-clock-trees`, R23).
- The grade's top needed a wider floor for detailed routing (45 ps of
  setup short at global route, where it was 1.4 ps over before the
  partitions took their `scan_en` hold buffers), and its layout is
  sensitive to small changes: dropping two case analysis lines that no
  longer act from its placement hook routed it globally 100.6 ps short
  (R23).
- B0's top misses the project's own cross-level skew target on the link
  class: -33.2 ps at SS from the top's north-link register
  `u_link_n3.rx_data_q[0]` into tile 3, against 30 ps (`make b0-checks`,
  R25); every other class and FF pass. Release 1.3's top is B0's top, DEF
  for DEF, on tiles whose clock trees are B0's, and misses the same class
  on the same path by the same -33.2 ps (`make lp-checks`, R26). The
  balance stage leaves it: by its own figures the class read -37.2,
  -43.9 and -34.9 ps (top to tile 3) after its three leaf rounds, whose
  upsized leaves load their parents and delay the leaves beside them
  (R25). Release 1.4 lays that top out again on the same tiles (its checks
  below).
- Hold repair at global route, at the top's clock balance and in the
  routed timing ECOs times the shift mode as well since release 1.7. The
  grade's top still mends the scan enable's nets for slew once more after
  placement, a step from when `scan_en` was held constant.
- `scan_en`'s setup paths are held by one `set_max_delay` of 10,000 ps from
  the edge that each of its budgets counts from, clock latency aside, not by
  a clocked check, because it reaches registers of both asynchronous clocks
  and each budget meets the other clock's registers as a crossing. Hold is
  clocked. A tester that runs the two clocks out of phase must change
  `scan_en` where both budgets hold (`doc/integration.rst`, "Scan").
- The flat check gives a partition's `scan_en` delay from the first cell
  input inside it, since a timing path has no point on a hierarchical pin;
  the wire from the partition's pin to that cell counts to the top.
- The grade top's placement regions were sized by hand (R14). Larger boxes
  pushed the load and unload engine into the bands and deepened the tree.
- The balance stage sizes a late leaf's parent only when the parent is a
  buffer. Its leaf rounds can widen the class that they aim at, because
  each upsized leaf or gate loads its parent and delays the leaves beside
  it: on A0's top of R22 the chain class went from 30.3 to 35.9 ps by the
  stage's own figure. The grade's top runs no leaf rounds.
- The top's hold at FF is thin (sign-off, R25): +11.8 ps on the grade,
  +11.3 ps on A0, +12.4 ps on the tops of releases 1.4 to 1.6 and +15.4 ps
  on B0's and release 1.3's. Release 1.4's routed repair now aims at 11 ps
  on the flow's timer, since sign-off read 0.1 ps under it (R25).
- Release 1.4's top misses the project's own cross-level skew target on the
  link class by 0.3 ps: 30.3 ps at SS from tile 3's east-link data register
  `u_writeback.g_link[1].data_q[12]` into the top's `u_link_e.tx_data_q[12]`
  (`make lp2-checks`, R25; R24: 28.7 ps); every other class and FF pass.
  The balance's last round left the class at 29.1 ps (tile 3 to the top)
  on the flow's extraction, 0.9 ps inside the target, and the routed hold
  repair after it and sign-off's extraction read 30.3 ps. No further
  balance round was tried. Releases 1.5 and 1.6 share that top and tree
  and miss the same class on the same path by the same 30.3 ps (`make
  sp-checks`, `make b1-checks`, R26).
- Release 1.4's top misses three of its release's aims (R25, hold trace):
  it holds 2,680 hold buffers against 2,000, 1,934 of them on port inputs,
  whose clock paths take the whole derate without CRPR credit on an
  insertion of about 339 ps at FF; its registers are clocked at a mean of
  570.6 ps at SS against 500 ps; and it holds 19,256 own cells against
  17,000, and the tops of releases 1.5 and 1.6 19,664 with their spares.
  The tree is the tool's build over the strip, 16 to 17 cells deep at the
  top's registers. A trunk designed for the strip, with a tap for each
  partition and a delayed branch for each region, is the change that would
  cut all three; it was not built.
- In release 1.4's top, 276 of the 282 hold buffers on partition-to-top
  paths and 167 of the 176 on port outputs are no longer needed at the
  flow's 20 ps margin on the routed top (hold trace, R24); no repair of the
  flow removes a hold buffer.
- Release 1.4's top keeps its setup by the 40 ps that its hold repairs hold
  in hand, not by a change of its latest paths: they still run from
  `dma_in_tvalid` through the valid's fanout to the DMA input slice's
  registers, whose D pins also end the data ports' hold paths (R24). The
  margin is the setup that the top kept on the flow's timer in R19, not a
  figure derived from the paths.
- The stream writes its date into every GDS, so a level streamed again from
  an identical database gives another file, and a top's `levels` check then
  needs its partitions' sign-off runs again on the new streams (R24).
- The B0 tile's insertion at FF lies 3.4 ps (tree report) and 4.5 ps
  (sign-off) after A0's, within the 5 ps budget but close to it.
- The balance stage and the B0 tile's trim time the layouts on the flow's
  own extraction, which differs from sign-off's: the trim's figures and
  sign-off's disagreed by up to 17 ps on four registers of one small leaf
  (R10), and the stage's skew figures differ from the flat timing check's
  on sign-off's parasitics by up to 3.8 ps (R10, R11). The stage takes a
  skipped stage at the stage's own delay instead of trying it on the timer.
- The tile's power is mostly SRAM power: the specification's fixed 8.8 mW
  and the views' estimate (above). Release 1.3 leaves 1.4 mW in registers,
  0.9 mW in the clock tree and 0.9 mW in logic. Two further savings were
  weighed and not taken (run R16): holding the SRAMs' address and write data
  between accesses (under 0.1 mW) and gating the multiply-add's registers
  while the tile is halted (about 0.25 mW, for a new placement and tree).
- Release 1.3's clock gate on `cmem0` has the least setup slack of the six
  gates' enables, 37.0 ps on the flow's timer, since its enable comes from
  the next PC.
- The macro clock check's rule for `scan_en` high is not exercised by the
  testbench, whose runs never raise it. The scan shift check covers it on
  the netlists: every SRAM macro takes an edge in every shift cycle.
- The top's clock balance cannot run twice on one database: its trial
  buffer ahead of a partition's clock pin takes the name of a buffer that
  an earlier balance left there (run R16). Release 1.3's top therefore
  starts from B0's routed top before its balance, and release 1.4's top
  runs it once, before its routed hold repair.
- A0 reaches 85% issue only on two-row strips (above).
- B0's same-word rule compares fields and selects, so two sources that
  meet only through index registers take two accesses (a cycle).
- The assembler's B0 rule-1 walk stops at 2,000,000 steps and then rejects
  the program.
- Mutants that the bench does not catch remain within the bars (table
  above); each run lists its survivors. The bench's ring reset inside a
  core reset now catches reduction 12 and 95 and top 16 in the sign-off's
  own check. Tile 4, 15 and 92 and reduction 24 are proved equal to the
  design with the units that read them (`make mutant-proofs`). The proofs
  of reduction 100 and 108 and top 0 stay undecided (exit 2), which is no
  pass: for 100 and 108 the entry FIFO alone is proved, and the lemma that
  the sum tree reads only popped entries is not. Tile 11 and the snapshot
  mutants (tile 27, 29 on B0, and reduction 19, 105, 107) have neither a
  test nor a proof: the snapshot handshake's copies come out as fresh or
  fresher, which the interface specification allows, and tile 11's entry
  is never read while it is written as long as the sender keeps to its
  credits. The equivalence tool offers no bounded proof, so no mutant is
  proved for a bounded depth.
- In release 1.6, B1's ECO held every wire but one: the router drew one
  neighbouring net (`_00452_`, on M2 and M3) again beside a new connection,
  with its pins unchanged; on release 1.7's partition it held every wire
  (R22), which shows that this depends on the layout. Inserting the spares detoured 40, 21 and 36 released
  nets in the tile, the reduction partition and the top (R24). The sign-off of
  each level times the new wires.
- The ECO engine matches nets and checks its plan by random simulation
  (16,384 vectors to match, 65,536 to confirm, 262,144 for its own check),
  which is no proof. The sign-off's `equiv` and `rtl` checks are the proof.
  The engine's vectors are shaped for FP32 words, its choice between
  rebuilding and correcting a register's input is made for each register
  alone, and it takes the nearest spare by distance, not by timing. It
  refuses a change that adds a register or changes clock gating alone.
- The top's channels take no spares, so the repeaters, the reduction
  network slices and half of the east link that stand in them lie up to
  42.8 um from a cluster, over the 30 um that holds elsewhere. The eight
  north and south links have no cluster of their own (design review S10).
- A spare flip-flop's clock is tied low. A change that uses one must route
  its clock from a leaf, splice it into a scan chain and list the chain
  again, by hand today; the scan shift check then refuses it until it is
  in a chain.
- `cluster_b1`'s sign-off keeps only ports and netlist against release
  1.5's top, because the sign-off refuses a frozen start equal to the final
  layout, which this top's DEF is. The make compares the two DEFs byte for
  byte instead.
- The tiles read a broadcast word only through their multiply-add, so a
  NaN other than `0x7FC00000` or a subnormal's magnitude from the divider
  would not be seen at the ports. The sign of a zero is seen.
- B1 no longer signals a breakdown: a zero p.Ap with a nonzero r.r gives
  alpha = +0 (the plan's section "Revision B1 (release 1.6)").
- The tile's IR feed points leave out the M7 VSS strap that straddles each
  tile's west edge by 0.192 um (13 more via stacks a tile), so the tile's
  IR figure is slightly pessimistic.

## Using the repository

The test command, which continuous integration runs, is:

    make ci

It runs the unit tests, the model tests and the testbench, the sign-off
checks `lock`, `design`, `bench` and `coverage` at every level with `mutants`
at the top, the bench sign-off of the B0 tile, synthesis and equivalence of
every level, the tile's layout flow through placement with its floorplan
check, early sign-off of every level's constraints and of the grade's,
a check that the grade's generated constraints, designs and configurations
are current, every own check on its bad input, the pin order's
included, and the check that every sign-off target runs the gap and views
checks of what it signs off. For release 1.3 it adds the bench sign-off, synthesis,
equivalence and early sign-off of its tile, early sign-off of its top, the
macro clock check with its reject case, and a check that its designs and
configurations are current. For release 1.4 it adds early sign-off of its
top and a check that its configuration is current. For releases 1.5 and
1.6 it adds the bench sign-off, synthesis, equivalence and early sign-off
of B1's reduction partition and a check that the five configurations are
current. It took 18.5 minutes in a fresh clone of `0cad1ab` with an empty HOME,
while R21 ran beside it, 13.3 minutes in
a fresh clone of `37ef390` with an empty HOME (R19's commit), 12.5 minutes in a fresh clone of `f683a76`
with an empty HOME (R17's commit and its records), 11.5 minutes in R15 and
22 minutes in R13.

| Target | Does |
|---|---|
| `make synth` | synthesizes every level into `build/LEVEL/synth.v` |
| `make place`, `make route` | runs the layout flow of every level to placement, or to GDS, the top's clock balance included |
| `make signoff` | routes both revisions, runs the five whole sign-off runs, two at a time, the gap check on their five GDS files and the views check on both tops, `make checks`, `make b0-checks` and `make b0-start-reject`; fails if any of them fails |
| `make release` | after `make signoff`, the release sign-off (`signoff run --release`) of the five configurations, into `build/signoff-release`, and the same gap and views checks |
| `make clock-trees`, `b0-clock-trees` | each partition's clock tree, stage by stage, with its insertion at SS and FF (`build/LEVEL/clock_tree_ss.txt`, `_ff.txt`), the B0 tile's too |
| `make handoff` | GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and SDC of every level of both revisions, and their pin order, in `build/handoff/a0` and `build/handoff/b0` |
| `make b0-test`, `b0-synth`, `b0-equiv` | revision B0's testbench, netlist and equivalence from the patches in `eco/b0` |
| `make b0-place`, `b0-route`, `b0-views`, `b0-top` | the B0 tile from the A0 tile's database, its views, and the B0 top as an ECO on the routed A0 top |
| `make b0-bench`, `b0-checks` | bench sign-off of the B0 tile, and the own checks on the B0 netlists |
| `make gap-checks` | the metal gaps over the whole die of each of the sixteen configurations' GDS, where the sign-off's `drc` check reads a draw of windows (`checks/metal_gaps.py`, reports in `build/checks/metal_gaps`); `make gap-check-NAME` for one |
| `make gap-images` | two 0.5 um windows of the A0 top at its partitions' edges, in `doc/images` |
| `make abstract-checks` | each of the seven tops' partitions: every shape that the partition's GDS draws past its outline lies in its abstract or its overhang list (`checks/abstract_overhang.py`); `make abstract-check-NAME` for one |
| `make check-signoff-targets` | every target that signs off configurations, whole or at release, runs the gap check of each and the views check of each top among them (`checks/signoff_targets.py`, on make's database) |
| `make check-rejects` | every own check on its bad input under `tests/cases`, where it must fail |
| `make checks` | scan shift, four-state reset, flat timing (with every level's paths from `scan_en` in shift mode) and targets checks on A0, and the flat check's `scan_en` reject case (`make check-scan-enable-reject`) |
| `make g1-route`, `g1-signoff`, `g1-release`, `g1-checks` | the 1.0 GHz grade: the timing ECO of each partition on its routed B0 partition, the top laid out again through its flow at 1.0 ns, its three whole sign-off runs with the gap and views checks and `make g1-checks`, its release sign-off with the gap and views checks, and its own checks |
| `make g1-handoff`, `g1-clock-trees`, `g1-classes-before`, `g1-classes-after` | the grade's hand-off in `build/handoff/1g`, its partitions' clock trees, and the path classes at 1.0 ns of B0 and of the grade |
| `make g1-groups` | the top's boundary register groups of the v1.0 B0 top and of the grade's top: places, distances from their pins and the setup slack of each side, in `build/1g/groups` |
| `make unit-images` | pictures of the v1.0 B0 top and of the grade's top with their own cells coloured by unit, in `doc/images` |
| `make grade-constraints`, `grade-configs` | writes the grade's constraints, designs and sign-off configurations again from the base files |
| `make lp-test`, `lp-synth`, `lp-equiv` | release 1.3's testbench, tile netlist and equivalence from the patch in `eco/lp` |
| `make lp-route`, `lp-views`, `lp-top` | release 1.3's tile, its SRAM clock gates an ECO on the routed B0 tile, its views, and its top from B0's routed top |
| `make lp-signoff`, `lp-release`, `lp-checks` | after `make signoff`, release 1.3's two whole sign-off runs with the gap and views checks and `make lp-checks`, its release sign-off with the gap and views checks, and its own checks |
| `make lp-clock-check`, `lp-clock-reject`, `lp-clock-b0` | the macro clock check on release 1.3, its reject case, and B0's access counts |
| `make lp-handoff`, `lp-clock-trees`, `lp-configs` | release 1.3's hand-off in `build/handoff/lp`, its tile's clock tree, and its designs and configurations written again from B0's |
| `make lp2-route`, `lp2-top`, `lp2-layouts` | release 1.4's top: the flow from the shared top netlist with release 1.3's partitions to its clock balance, then the routed hold repair, fill, extraction and stream |
| `make lp2-signoff`, `lp2-release`, `lp2-checks`, `lp2-handoff` | after `make signoff` and `make lp-signoff`, release 1.4's whole sign-off run with the gap and views checks and `make lp2-checks`, its release sign-off with the gap and views checks, its own checks, and its hand-off in `build/handoff/lp2` |
| `make trace-top` | every hold buffer of a routed top traced to its path by class, with the tree's depth and insertion (release 1.3's by default; `eco/lp2/README.rst` for release 1.4's) |
| `make mutant-tests`, `mutant-tests-reject`, `mutant-proofs` | each of three former survivors failing the bench as it stands while the design passes, its reject case, and the proofs of four more with their reject cases |
| `make sp-layouts`, `sp-signoff`, `sp-release`, `sp-checks`, `sp-handoff` | release 1.5: the spares in each released level, its three whole sign-off runs with the gap and views checks and `make sp-checks`, its release sign-off with the gap and views checks, its own checks, and its hand-off with the spare lists in `build/handoff/sp` |
| `make sp-clock-trees`, `sp-configs` | the spared tile's clock tree at SS and FF, and the five configurations of 1.5 and 1.6 written again from the released ones |
| `make b1-test`, `b1-synth`, `b1-equiv`, `b1-bench` | revision B1's testbench, synthesized reduction partition, its equivalence and its bench sign-off, from the patches in `eco/b1` |
| `make b1-layouts`, `b1-record`, `b1-signoff`, `b1-release`, `b1-checks`, `b1-handoff` | release 1.6: the ECO plan and the metal-only ECO on release 1.5's partition, the ECO record, its two whole sign-off runs with the gap and views checks and `make b1-checks`, its release sign-off with the gap and views checks, its own checks, and its hand-off with the record in `build/handoff/b1` |
| `make test` | unit tests and the testbench |
| `make cases` | writes every generated test case again from its generator |

`build/` is a work folder and is never committed. Make it a link to a cache
folder if you want results to outlive the checkout.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. Synthesis, layout, four-state simulation and
equivalence run on the team's tools, which `tools/README.rst` names with their
versions and the steps they run. The project also needs Verilator 5,
OpenROAD with OpenSTA, Yosys, KLayout, ImageMagick for the pictures, Python
3.11 and the ASAP7 platform of OpenROAD-flow-scripts.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: units, pipeline, control word, rules, latencies, clocks, port budgets |
| `doc/interface.rst` | ports, DMA and ring formats, registers, resets, meeting requests |
| `doc/floorplan.rst` | outline, macro and pin placement, power grid, clock tree, scan chains |
| `doc/integration.rst` | placement, abutment, clocks and insertion delays, resets, scan, power and hand-off |
| `doc/design_review.rst` | plan review: failing cases, fixes and covering runs |
| `model/README.rst` | reference model, assembler and CG workload generator |
| `eco/b0/README.rst` | revision B0: patches, tile start, top ECO and sign-off |
| `eco/1g/README.rst` | the 1.0 GHz grade: timing ECO of the partitions, the top laid out again, sign-off |
| `eco/lp/README.rst`, `eco/lp2/README.rst` | releases 1.3 and 1.4: the SRAM clock gates, and the low-power top laid out again |
| `eco/sp/README.rst`, `eco/b1/README.rst` | releases 1.5 and 1.6: the spare cells, and revision B1 made on them in metal alone |
| `runs/README.rst` | table of synthesis and layout runs, with a record of each |
