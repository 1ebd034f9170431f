# Lepe-PEA solver cluster

Lepe-PEA is a four-tile FP32 solver cluster for a physics-simulation
accelerator, built in ASAP7 for a 900 MHz core clock. Each PE tile runs its own
program from a 512-word control store and issues one fused multiply-add per
cycle on 1,024 operands in four single-port banks. The tiles exchange words
over credit-based neighbor links, a reduction partition sums their
dot-product partials for the chip's reduction network and broadcasts the CG
step size, and the top loads and unloads the tiles as a diagonal wave from two
128-bit AXI4-Stream ports. The cluster is a 564 x 94 um strip with four
hardened tiles, one reduction partition and a thin top.

![Routed cluster](doc/images/cluster_routed.png)

The picture is the routed cluster of run R03 (`make route`, layout as of
commit `8708dce`): the west region, the four tiles, the reduction partition
and the north and south bands.

## Status

Revision A0 (RTL, testbench, constraints and layout flow) is complete at full
size. Every level is placed, routed with no router markers and streamed to
GDS, with setup and hold met at SS and FF in both modes.

| Level | Sign-off | Open |
|---|---|---|
| `reduction` | **SIGNOFF PASS**, whole run on the layout and RTL of commit `3faf2e2` | none |
| `pe_tile` | **SIGNOFF PASS**, whole run on the layout and RTL of commit `331951c` | none |
| `cluster` | not signed off: its whole run on the layout of commit `8708dce` passed 26 checks and failed crossings, DRC, levels and record. Crossings and DRC were fixed (commits `485bcaf`, `3faf2e2`) and pass in `--only` runs, and levels passes now that both partitions do. The whole run with `--record` was not repeated | `signoff/pending` |

The cluster is therefore **not signed off** as a whole. Every open item stands
in `signoff/pending` with its figure and cause. The project's own checks pass
(scan shift through every chain, four-state reset, flat timing across the
hierarchy at SS and FF in both modes), except the cross-level skew figure of
the targets check, which is listed there. RTL freeze is not declared, the
outline is not yet derived for the final RTL drop, and revision B0 is not
started.

Figures below are from commit `3faf2e2` unless a row names another. Sign-off
figures are from whole `signoff run` reports (run record R04), flow figures
from the routed reports of R03.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 900 MHz at SS, setup | WNS +38.0 ps tile, +23.4 ps reduction, +16.2 ps top | sign-off `slack` |
| Hold at FF | WNS +7.3 ps tile, +10.0 ps reduction, +15.8 ps top | sign-off `slack` |
| Shift mode at 100 MHz | met, setup WNS above +580 ps at every level | sign-off `slack` |
| 85% issue per tile on the CG workload | 86% (lowest tile, 86.99%) | bench `workload` |
| Reduction at most 10 cycles | 7 | bench `reduction` |
| Step size at most 20 cycles | 14 | bench `reduction` |
| Neighbor transfer in 1 cycle | 1, flop to flop | bench `links` |
| About 110,000 placed cells | 101,000 routed (4 x 17,245, 9,211, 22,705); estimates corrected | R03 |
| Link FIFO depth 2 to 6 | 6 | R01 |
| Utilization sized for B0: tile 55%, reduction 58% | A0 tile 46.9%, reduction 32.3%; outline not yet derived for B0 | R02 |
| SLVT at most 35% of cells | 4.2% tile, 2.1% reduction, 1.8% top | R03 |
| Routing layers: partitions M6, top M7 | met | floorplan check, sign-off `routing` |
| Static IR drop (2% a partition, 1% the top) | 1.01% tile and 0.19% reduction, fed only at the top's M7 crossings; 0.71% top | sign-off `ir`, commit `e9bbf8d` |
| Power on the CG workload | 27.6 mW a tile (24.3 mW of it SRAM), 1.05 mW reduction | sign-off `power` |
| Coverage 90% of lines and branches | 100% lines, 99.7% to 100% branches | sign-off `coverage` |
| Mutants 85% (all) and 70% (control) | top 93% and 100%, tile 87% and 95%, reduction 90% and 75% | sign-off `mutants` |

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
