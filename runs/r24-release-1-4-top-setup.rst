R24: the setup of release 1.4's top, and of 1.5's and 1.6's
============================================================

Why
---

The plan's release 1.4 aims ask for setup of +28 ps or more at SS at the top
by sign-off. Release 1.4's top had +38.0 ps (R19, and R21 for releases 1.5
and 1.6). Release 1.7 made every layout again with ``scan_en`` timed (R22),
and sign-off then read +5.1 ps on ``cluster_lp2`` and +5.0 ps on
``cluster_sp`` and ``cluster_b1``, 23 ps short of the aim. Sign-off passed,
since the aim is no locked limit.

The paths
---------

Sign-off's worst setup path at SS on ``cluster_lp2`` (R22 layout, made again
identical in R23):

.. code-block:: text

   Startpoint: dma_in_tvalid (input port clocked by clk)
   Endpoint: u_dma_engine.u_in_slice.main_q[10]$_SDFFE_PP0P_
                              0.6000    1.2106 ^ input external delay
     1    2.4258    0.0132    0.0182    1.2314 ^ input3809/Y (BUFx3_ASAP7_75t_SL)
     3    2.5483    0.0090    0.0067    1.2381 v _14715_/Y (INVx4_ASAP7_75t_SL)
     2    1.3956    0.0283    0.0380    1.2761 v hold9668/Y (HB1xp67_ASAP7_75t_R)
     1    0.5011    0.0118    0.0233    1.2995 v _14718_/Y (AO21x1_ASAP7_75t_SL)
     3    3.6960    0.0224    0.0318    1.3313 v _14719_/Y (AND2x2_ASAP7_75t_L)
    23   14.7512    0.0444    0.0361    1.3674 v rebuffer2625/Y (BUFx3_ASAP7_75t_SL)
    21   13.1175    0.0403    0.0400    1.4074 v rebuffer2628/Y (BUFx3_ASAP7_75t_SL)
     1    0.8597    0.0227    0.0715    1.4789 v _14744_/Y (AO332x1_ASAP7_75t_R)
     1    0.5962    0.0319    0.1060    1.5849 v hold8572/Y (HB4xp67_ASAP7_75t_R)
                                        1.5849   data arrival time
                                        0.0051   slack (MET)

The ten worst endpoints on the flow's routed report were all D pins of the
DMA engine's input and output slices (``u_in_slice.main_q``, ``skid_q``,
``u_out_slice.main_q``), from 4.6 to 18.2 ps, each reached from a DMA port
through the valid signal's fanout and through hold buffers. The port budget
counts from the register nearest the mean clock arrival
(``u_dma_engine.u_unload_fifo.g_slot[8].g_lane[2].word_q[29]`` on the flow's
timer), whose clock path takes the late derate with no CRPR credit, so these
paths carry the whole 5% derate on both clock paths for setup, and again for
hold.

Release 1.6's layout of R21 (commit ``e77c9eb``) was built again from its
scripts in a checkout of its own, with an empty build folder, for a
comparison on the same timer. There the same endpoint's path had one hold
buffer on the valid branch (``hold6561``, HB2xp67, 60.5 ps) and none at the
D pin, and reached the pin 236 ps after the port; on R22's layout it took
378 ps.

The cause
---------

Stage by stage on the flow's timer (``cluster`` of release 1.4, setup at SS,
hold at FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 layout, built again
     - R22/R23 layout
   * - tree: path depth, latency (CTS report)
     - 8 to 16, 329.4 to 566.7 ps
     - 9 to 17, 356.7 to 609.9 ps
   * - mean clock arrival of the top's registers, SS / FF
     - 515.3 / 315.1 ps
     - 558.8 / 340.4 ps
   * - global route, after its repair: setup, hold
     - +54.2, -54.9 ps
     - +46.3, -60.1 ps
   * - clock balance: hold buffers, then setup, hold
     - 655; +38.8, -0.4 ps
     - 798; +1.7, +5.6 ps
   * - routed ECO, setup and hold after it
     - +42.0, +10.7 ps
     - +4.6, +10.4 ps

The top's tree came out one level deeper on the partitions of release 1.7,
whose views and placement changed with their ``scan_en`` hold buffers, and
its registers 44 ps later at SS. The DMA slices stay within 11 ps of the mean
in both layouts, so the change is not skew between those registers and the
reference but the derate on a longer insertion, and with it the hold delay
that the port paths need. The balance's hold repair then kept no setup in
hand: it padded the pins that the port's valid path shares with the data
ports' hold paths, down to 1.7 ps of setup. The routed ECO sizes but cannot
take a hold buffer out, so the top ended at +4.6 ps.

One trial took the shift mode out of the hold repairs of global route and of
the balance, as before release 1.7 (a scratch copy of the flow in
``build/exp``): the balance put in 793 hold buffers and ended at +2.6 ps,
the ECO at +3.2 ps. The shift mode is not the cause.

What changed
------------

- ``flow/common.tcl``: every hold repair of the flow (after the tree, on
  global routes, in the clock balance and in the routed ECO) keeps in hand
  the setup slack that a level's settings name as ``hold_setup_margin``. A
  level that names none repairs as before.
- ``eco/lp2/cluster.cfg.tcl``: release 1.4's top names 40 ps, the setup it
  kept on the flow's timer in R19. Releases 1.5 and 1.6 build on that top.

Every other level names no margin, and every database and final DEF of
releases 1.0 to 1.3 and of the grade came out byte-identical to those before
the change (SHA-256 of 120 ODBs before and after: only the databases of the
tops of releases 1.4 to 1.6 and their sign-off copies differ). Their GDS
files were streamed again and differ in the dates that the stream writes.

After
-----

The trial of the change on the flow's timer was the build that the tree now
makes (its final ODB identical to the trial's):

.. code-block:: text

   clock balance: setup WNS at SS 34.9 ps, hold WNS at FF 5.6 ps   (797 hold buffers)
                                    before      after
   func SS setup WNS (ps)             36.6       37.7
   func FF hold WNS (ps)               5.0       10.4
   shift SS hold WNS (ps)             13.1       29.5
   shift FF hold WNS (ps)              5.0       10.4

The path above now runs without the valid branch's hold buffer, and reaches
the D pin 318 ps after the port. The hold buffer at the D pin stays: the
repair still needs it for ``dma_in_tdata[10]``, and now keeps setup above the
margin with it.

Sign-off
--------

Since the partitions' GDS files had been streamed again, ``pe_tile_lp`` and
``reduction`` were signed off again as whole runs first: the top's
``levels`` check reads their runs on the same streams, and a first run of
``cluster_lp2`` failed that check alone before they were. The three tops
then passed as whole runs that record, at commit ``0c5588d``; their rows of
``runs/signoff.csv`` are in commit ``03b2a64``. ``cluster_sp`` passed with
``--release`` there too (31 checks).

Then, in a new and empty build folder, every layout that the eight
configurations of releases 1.4 to 1.6 read (the A0 partitions and top, the
B0 tile and top, release 1.3's tile and top, and the levels of releases 1.4
to 1.6) was built again from the scripts at ``03b2a64``, and the eight
were signed off on it, each as a whole run and with ``--release``. The
whole runs did not record: their ``record`` check compared each figure with
the recorded rows and passed, so the layouts built from an empty folder give
the figures that were recorded.

.. code-block:: text

   whole:     SIGNOFF PASS pe_tile_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   whole:     SIGNOFF PASS reduction: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   whole:     SIGNOFF PASS cluster_lp2: 31 passed; not applicable: antenna, rebuilt, faults
   whole:     SIGNOFF PASS pe_tile_sp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   whole:     SIGNOFF PASS reduction_sp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   whole:     SIGNOFF PASS reduction_b1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   whole:     SIGNOFF PASS cluster_sp: 31 passed; not applicable: antenna, rebuilt, faults
   whole:     SIGNOFF PASS cluster_b1: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS pe_tile_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release: SIGNOFF PASS reduction: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   --release: SIGNOFF PASS cluster_lp2: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS pe_tile_sp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release: SIGNOFF PASS reduction_sp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   --release: SIGNOFF PASS reduction_b1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   --release: SIGNOFF PASS cluster_sp: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS cluster_b1: 31 passed; not applicable: antenna, rebuilt, faults

   cluster_lp2 slack (release run):
   setup/func/SS 0.038805 ns (at least 0), dma_in_tvalid to u_dma_engine.u_in_slice.main_q[124]$_SDFFE_PP0P_/D
   hold/func/FF 0.010368 ns (at least 0), u_red_out_slice.main_q[9]$_SDFFE_PP0P_/QN to u_red_out_slice.skid_q[27]$_SDFFE_PP0P_/SI

Sign-off's figures on the tops, before (R22's layouts, made again identical
in R23) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cluster_lp2``, R22
     - ``cluster_lp2``, R24
     - ``cluster_sp`` and ``cluster_b1``, R22
     - ``cluster_sp`` and ``cluster_b1``, R24
   * - setup at SS
     - +5.1 ps
     - +38.8 ps
     - +5.0 ps
     - +38.6 ps
   * - hold at FF
     - +10.4 ps
     - +10.4 ps
     - +10.4 ps
     - +10.4 ps
   * - own cell area
     - 2,878.7 um2
     - 2,879.3 um2
     - 2,916.1 um2
     - 2,916.8 um2
   * - cluster power on the workload at SS
     - 78.1977 mW
     - 78.1987 mW
     - 78.2005, 78.2006 mW
     - 78.2015, 78.2016 mW
   * - wire length
     - 244,871 um
     - 244,881 um
     - 245,025 um
     - 245,034 um

The partitions are those of R22: tiles +63.2 / +14.0 ps (``pe_tile_lp``) and
+62.5 / +14.0 ps (``pe_tile_sp``), reduction partition +22.2 / +16.1 ps in
all three revisions.

Hold trace and own checks
-------------------------

``make trace-top`` on release 1.4's new top (``build/trace/cluster_lp2``):
2,559 hold buffers (171.3 um2, 0.214 mW) in 1,188 chains, 1,933 of them on
port inputs; 19,134 own cells drawing 3.12 mW; the top's registers 16 to 17
cells deep and clocked at a mean of 566.5 ps at SS and 336.0 ps at FF; the
tiles' clock pins at 355.9 to 367.9 ps at SS and 215.5 to 224.5 ps at FF,
the reduction partition's at 415.3 and 252.1 ps. The flow's logs report
18 hold buffers inserted in the tree stage, 10 on global routes, 797 in the
clock balance and 1,734 in the routed repair. 276 of the 282 hold buffers on
partition-to-top paths and 167 of the 176 on port outputs are asked for by
no check at the flow's 20 ps margin on the routed top. The release's aims
of 2,000 hold buffers, 17,000 own cells and 500 ps of mean insertion at SS
are missed.

``make lp2-checks``, ``make sp-checks`` and ``make b1-checks`` pass on the
signed-off netlists: scan shift through every chain, with the spares counted
on releases 1.5 and 1.6; four-state reset; flat timing in both modes (setup
+22.2 ps at SS inside the reduction partition, hold +8.2 ps at FF on
release 1.4 and +8.6 ps on 1.5 and 1.6, from ``ring_in_frame``); the
cross-level skew, at SS link 28.7, chain -16.5, band 25.2 and reset 25.1 ps,
at FF -23.6, -20.6, 18.1 and -12.7 ps, on all three; SLVT 5.3% tile, 1.6%
reduction, 4.2% top on release 1.4 and 5.2%, 1.5%, 4.2% on 1.5 and 1.6; the
pin and macro clock checks; and the reject cases of the scan check and of
the ECO engine. ``make lp-clock-trees`` and ``make sp-clock-trees``: the
tile at 224.4 / 106.1 ps at SS / FF.

``make lp2-handoff`` and ``make b1-handoff`` (with the hand-offs of A0, B0
and release 1.5) pass: every pin order table equals release 1.0's.

Continuous integration (``.ci/run``) passed in a fresh clone of ``03b2a64``
with an empty HOME in 20.0 minutes, beside the build and the sign-off runs.

The other eight configurations
-------------------------------

Every database and final DEF of the other eight configurations
(``pe_tile``, ``cluster``, ``pe_tile_b0``, ``cluster_b0``, ``cluster_lp``
and the grade's three) came out byte-identical to release 1.8's, and their
GDS files differ in the dates that the stream writes alone. In the same
build folder the grade's levels were built too (``make g1-route``), and the
eight were signed off at ``250646a``, which differs from ``03b2a64`` in
documents alone, each as a whole run and with ``--release``; every
``record`` check found the rows of R22 and R23 again:

.. code-block:: text

   whole:     SIGNOFF PASS pe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   whole:     SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   whole:     SIGNOFF PASS pe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   whole:     SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults
   whole:     SIGNOFF PASS cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults
   whole:     SIGNOFF PASS pe_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   whole:     SIGNOFF PASS reduction_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   whole:     SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS pe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release: SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   --release: SIGNOFF PASS pe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release: SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS pe_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release: SIGNOFF PASS reduction_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   --release: SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults

``make checks``, ``make b0-checks``, ``make lp-checks`` and ``make
g1-checks`` give R22's and R23's figures again: every scan, four-state,
flat timing, SLVT, pin and macro clock check passes with the reject cases,
and the targets check misses the cross-level skew target at SS as listed
in the README (A0 chain 31.8 and band 30.7 ps; B0 and release 1.3 link
-34.3 ps; the grade link -33.4, chain 35.0, band 31.6, reset -41.4 ps).

Not run
-------

``make mutant-tests``, ``mutant-tests-reject`` and ``mutant-proofs``, since
no RTL or bench changed; ``make b0-start-reject``; release 1.3's and the
grade's hand-offs.
