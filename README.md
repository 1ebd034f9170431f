# Lepe-PEA solver cluster

Lepe-PEA is a four-tile FP32 solver cluster for a physics-simulation
accelerator, built in ASAP7 for a 900 MHz core clock. Each PE tile runs its own
program from a 512-word control store and issues one fused multiply-add per
cycle on 1,024 operands in four single-port banks. The tiles exchange words
over credit-based neighbor links, a reduction partition sums their
dot-product partials for the chip's reduction network and broadcasts the CG
step size, and the top loads and unloads the tiles as a diagonal wave from two
128-bit AXI4-Stream ports. The cluster is a 539.7 x 89.95 um strip with four
hardened tiles, one reduction partition and a thin top.

![Routed cluster](doc/images/cluster_routed.png)

The picture is the routed cluster of run R06 (`make route`, layouts of
commit `cb3b500`): the west region, the four tiles, the reduction partition
and the north and south bands.

## Status

Revision A0 is signed off at every level in the outline derived for the
final RTL drop, and its RTL is frozen (see the specification's section "RTL
freeze"). Revision B0, the final drop, is drafted as a patch in `eco/b0/`:
its testbench passes, its tile netlist is proved equal to its RTL, and it
places at 54.8% and routes clean in the frozen outline, but it is not signed
off.

| Level | Sign-off (whole `signoff run`, layouts of commit `cb3b500`) | Open |
|---|---|---|
| `pe_tile` | **SIGNOFF PASS**, 27 checks | none |
| `reduction` | **SIGNOFF PASS**, 26 checks | none |
| `cluster` | **SIGNOFF PASS**, 29 checks, on the partitions' passing reports | none |

Each run was recorded into `runs/signoff.csv` (record R06). The project's own
checks were run on the same netlists and parasitics (`make checks`): scan
shift through every chain, four-state reset, flat timing across the hierarchy
at SS and FF in both modes, and the targets below. One own target is missed
and stands in `signoff/pending`: the cross-level skew between the registers
of a boundary path is 30 to 52 ps at SS against the 30 ps that the port
budgets assume, although flat timing meets every boundary path (see R06).

Figures below are from commit `cb3b500` and run R06 unless a row names
another. Sign-off figures are from the whole `signoff run` reports, flow
figures from the routed reports.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 900 MHz at SS, setup | WNS +40.1 ps tile, +19.4 ps reduction, +30.0 ps top | sign-off `slack` |
| Hold at FF | WNS +18.5 ps tile, +15.6 ps reduction, +16.4 ps top | sign-off `slack` |
| Shift mode at 100 MHz | met at every level | sign-off `slack` |
| 85% issue per tile on the CG workload | 86% (lowest tile, 86.99%) | bench `workload` |
| Reduction at most 10 cycles | 7 | bench `reduction` |
| Step size at most 20 cycles | 14 | bench `reduction` |
| Neighbor transfer in 1 cycle | 1, flop to flop | bench `links` |
| About 110,000 placed cells | 101,000 routed (4 x 17,429, 9,263, 22,537); estimates corrected | routed reports |
| Link FIFO depth 2 to 6 | 6 | R01 |
| Utilization sized for B0: tile 55%, reduction 58% | B0 tile 54.8%, A0 tile 51.5%, reduction 57.6% | floorplan check |
| Outline 6:1, channels at most 10 um | 539.7 x 89.95 um; channels 8.778 and 7.914 um | floorplan check |
| SLVT at most 35% of cells | 3.4% tile, 2.1% reduction, 3.3% top | routed reports |
| Routing layers: partitions M6, top M7 | met | floorplan check, sign-off `routing` |
| Static IR drop (2% a partition, 1% the top) | 0.75% tile and 0.21% reduction, fed only at the top's M7 crossings; 0.64% top with the partitions' power | sign-off `ir` |
| Power on the CG workload at SS | 27.6 mW a tile (most of it SRAM), 1.03 mW reduction, 115 mW cluster | sign-off `power` |
| Coverage 90% of lines and branches | 100% at every level | sign-off `coverage` |
| Mutants 85% (all) and 70% (control) | top 93% and 100%, tile 87% and 95%, reduction 90% and 75% | sign-off `mutants` |

Revision B0 (`make b0-test`, `b0-equiv`, `b0-place`, `b0-route`): 14
testbench runs pass, the 12 A0 runs cycle for cycle as on A0 and `b0_loops`
with two seeds. The B0 tile synthesizes to 14,288 cells (A0 13,333), is
equivalent to its RTL, and routes in the frozen outline and pins with no
router markers, setup WNS +47.7 ps at SS and hold +15.4 ps at FF (routed
report, 18,145 cells). Its views, the top with them and a sign-off
configuration of its own are the next work, so B0 is not signed off.

The CG workload that reaches 86% is a 100 x 2 Poisson strip, 50 points a tile.
Squarer blocks (4 x 11 or 3 x 15 points a tile) reach about 84% in the
generator's estimate, because classic CG cannot fill the step-size round trip
of each iteration and fewer of their points fit in 512 control words.

## Using the repository

The test command, which continuous integration runs, is:

    make ci

It runs the unit tests, the model tests and the testbench, the sign-off
checks `lock`, `design`, `bench` and `coverage` at every level with `mutants`
at the top, synthesis and equivalence of every level, the tile's layout flow
through placement with its floorplan check, early sign-off of every level's
constraints, and every own check on its bad input. It takes about 20 minutes.

| Target | Does |
|---|---|
| `make synth` | synthesizes every level into `build/LEVEL/synth.v` |
| `make place`, `make route` | runs the layout flow of every level to placement, or to GDS |
| `make signoff` | routes every level, runs its whole sign-off and the own checks |
| `make handoff` | GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, SDC and pin table of every level in `build/handoff` |
| `make b0-test`, `b0-synth`, `b0-equiv`, `b0-place`, `b0-route` | revision B0 from the patches in `eco/b0` |
| `make checks` | scan shift, four-state reset, flat timing and targets checks |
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
| `doc/floorplan.rst` | outline, macro and pin placement, power grid, scan chains |
| `doc/integration.rst` | placement, abutment, clocks, resets, scan, power and views at the chip |
| `doc/design_review.rst` | plan review: failing cases, fixes and covering runs |
| `model/README.rst` | reference model, assembler and CG workload generator |
| `runs/README.rst` | table of synthesis and layout runs, with a record of each |
