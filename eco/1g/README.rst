1.0 GHz grade
=============

The 1.0 GHz grade is revision B0 closed at a 1.000 ns core clock in the same
outline, pins and RTL. The accelerator can place it in the same row and run
the same programs cycle for cycle. Revision A0 stays at 900 MHz. Every other
figure of the specification holds as it stands: the ring at 50 MHz, scan
shift at 100 MHz, the uncertainties, the corners, the cluster's port budgets
(mesh links 400 ps, reduction network 550 ps, DMA streams 600 ps, ring 8 ns),
the IR drop, the layers, the SLVT share and the cross-level skew.

Each partition of the grade is a timing ECO on its routed B0 partition, not
a new synthesis. The B0 partitions are signed off and their clock trees meet
their insertion budgets. A repair that only swaps threshold voltage, sizes
cells or adds buffers on data paths keeps all of that, and the netlist stays
the B0 netlist in function. The ECO changes no clock net, so each partition
keeps its insertion budget.

The grade's top is laid out again (release 1.2). The B0 top's synthesized
netlist goes through the top's own flow at the grade's clock, on the grade's
partitions, with each west-port slice held in a placement region beside its
pins (the floorplan's section "West region"). The clock balance against
the grade's partitions, the timing ECO and fill follow. The balance edits
the partitions' clock pins alone, and the ECO then repairs setup and hold
after those edits in both modes.
In release 1.1 the top too was an ECO on the routed B0 top, whose
reduction-network slices stand halfway along the strip. Their port paths
then closed only with useful skew on the slices and with 0.5 ps of setup
margin, and two own checks failed (runs R12, R13, R14).

.. list-table::
   :header-rows: 1

   * - Level
     - Start of the ECO
   * - ``pe_tile``
     - ``build/b0/pe_tile/clock_eco.odb``, the routed B0 tile after its clock
       trim
   * - ``reduction``
     - ``build/reduction/routed.odb``, the routed reduction partition that
       both revisions share
   * - ``cluster``
     - ``build/1g/top/clock_eco.odb``, the top laid out again at 1.0 ns
       from the B0 top's synthesized netlist, with the grade's partition
       views, after its clock balance

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``1g.mk``
     - the make targets below
   * - ``grade.cfg.tcl``
     - the grade's layout settings, which make appends to every level's own
       in a copy of ``flow`` (``build/1g/flow``)
   * - ``slice_regions.tcl``
     - the top's placement regions for the west-port slices
   * - ``synchronizer_nets.tcl``
     - the synchronizer nets held through global placement
   * - ``top_hooks/pdn.tcl``, ``top_hooks/global_place.tcl``,
       ``top_hooks/detail_place.tcl``
     - the hooks that the top's flow runs after its power grid (the two
       files above), global placement (the held nets freed) and detailed
       placement (the scan enable's slew repair)
   * - ``west_groups.tcl``, ``west_groups.sh``
     - the top's boundary register groups: their places, distances from
       their pins and the setup slack of each side
   * - ``configs.py``
     - writes ``designs/LEVEL_1g.json`` and ``signoff/LEVEL_1g.toml`` from
       B0's and the reduction partition's own files
   * - ``path_classes.tcl``, ``path_classes.sh``
     - the worst endpoints of every level at the grade's clock, sorted into
       path classes

The constraints are ``constraints/LEVEL_1g.func.sdc`` and ``.shift.sdc``,
which ``constraints/speed_grade.py`` writes from the base constraints. The
core clock and its one-period bounds take 1,000 ps. The partitions' port
budgets are derived again for the shorter period with the margins of the
base budgets (the plan's section "Port budgets"), and every other figure is
the base's. ``make grade-constraints`` and ``make grade-configs`` write the
generated files again, and CI fails if a committed copy is stale.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make g1-route``
     - the B0 bases, then each partition's ECO, fill, extraction, views and
       GDS in ``build/1g/LEVEL``, the top's flow and clock balance in
       ``build/1g/top``, and the top's ECO, fill and GDS in
       ``build/1g/cluster``
   * - ``make g1-signoff``
     - ``g1-route``, the three whole sign-off runs (partitions first), the
       gap check on their three GDS files and the views check on the top, and
       the own checks on the grade's netlists
   * - ``make g1-release``
     - after ``g1-signoff``, the release sign-off of the three configurations,
       and the same gap and views checks
   * - ``make g1-checks``
     - scan shift, four-state reset, flat timing at SS and FF in both modes
       and the targets, with the grade's constraints
   * - ``make g1-handoff``
     - ``make handoff``, then GDS, netlist, LEF, Liberty at SS, TT and FF,
       SPEF and SDC of every grade level in ``build/handoff/1g``, and its pin
       order, which must equal the base revision's byte for byte
   * - ``make g1-classes-before``, ``g1-classes-after``
     - the path classes of B0 and of the grade at 1.0 ns, from their sign-off
       runs
   * - ``make g1-early``
     - early sign-off of the grade's constraints on the synthesized netlists
   * - ``make g1-groups``
     - the boundary register groups of the v1.0 B0 top and of the grade's
       top, from their sign-off runs, in ``build/1g/groups``

ECO
---

``flow/routed_eco.tcl`` runs the ECO. It extracts the level and times it at
SS and FF in both modes in one session. It then swaps cells for others of
the same footprint, which on this kit means another threshold voltage of the
same cell, so that most repairs keep their places and wires. A second
round sizes cells and adds buffers where swaps are not enough, and hold is
repaired last. Both setup rounds aim 10 ps past the clock, since the flow's
extraction and sign-off's differ by several ps on these paths. Pin swaps,
gate copies, buffer removal and changes to the clock tree are turned off.
The script stops if a repair changed the logic: a new cell must be a buffer
or one of a pair of new inverters, and a resized cell must keep its
function. Only the changed cells are legalized, the nets of changed cells
are routed again, and the level's whole layout is checked for DRC.

At the top the ECO aims at 20 ps of setup on the flow's timer
(``eco_repair_below`` and ``eco_setup_margin``). The flow's timer and
sign-off each take the register nearest the mean clock arrival as the port
budgets' reference, and they do not pick the same one, so they read the
port paths apart: by up to 5 ps in run R15, and by 23 ps in run R23, where the ECO
ended at -6.6 ps on the flow's timer and sign-off read +16.2 ps (reference
``u_link_e.tx_data_q[19]`` in the flow, ``u_link_s1.rx_data_q[14]`` at
sign-off). The ECO first swaps the
hold buffers on the paths under that margin for SLVT where hold at FF keeps
twice the ECO's hold margin (``eco_fast_hold_buffers``). The flow's hold
repair pads the DMA input paths for its own 20 ps margin, so they reach the
ECO with 25 to 35 ps of hold slack at FF and lose setup to it. The top takes
no useful skew. Its clock balance makes no leaf edits, since on the top of
run R23 they widened the chain class from 37.0 to 55.0 ps, and the top came
out of them and their hold repair 32.2 ps short of setup at SS on the DMA
input paths. After detailed placement, the scan enable's nets are mended
for slew once more (``top_hooks/detail_place.tcl``).

The report of each level is ``build/1g/LEVEL/eco.rpt``, with its slack
before and after in every mode and corner and its cells by threshold
voltage. ``changed_cells.txt`` beside it lists every changed cell.

Sign-off
--------

``signoff/pe_tile_1g.toml``, ``reduction_1g.toml`` and ``cluster_1g.toml``
include the grade's locked limits, run exactly the B0 bench runs, and hold
each level to its v1.0 B0 layout in a ``[frozen]`` table. The partitions
keep logic, ports, pins, pin order and outline, and the reduction partition
is held to the base partition, which B0 uses. The top keeps ports, pins,
pin order and outline. Its scan chains are stitched again by placement, so
its netlist differs from B0's in the order of the chains, and equivalence
proves it against the RTL.
