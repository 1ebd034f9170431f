R18: release 1.3's top traced, and release 1.4's top laid out again
====================================================================

Release 1.3's top held 5,999 hold buffers among its 22,547 own cells, and
nobody had traced which paths they were put on (R16). This run traced
every one of them, planned the top again from the trace, and laid out
release 1.4's top (``cluster_lp2``) in a series of attempts judged after
routing. Every figure below comes from the working build. Release 1.3's top
there is identical, DEF for DEF, to R17's, and its sign-off run is R16's.
Release 1.4's figures are from its last layout at commit ``d29163a``
(``build/lp2/cluster/final.def``, sha256 ``910693f3bd294deb...``) and its
whole sign-off run in the working build. The clean run R19 repeats them
from an empty build folder.

Trace of release 1.3's top
--------------------------

``make trace-top`` (``eco/lp2/hold_trace.tcl`` and ``hold_trace.py``) walks
each chain of hold buffers from its first driver to its loads and times the
worst hold path through it in the flow's own session (the top with the
partitions' views and the flow's extraction), in ``func`` and ``shift`` at
SS and FF. It takes each chain's delay out to find the check that asked for
it, sets the clock derates to 1.0 to measure the derate that CRPR leaves,
and repeats the worst slacks with the sign-off parasitics and flat. It took
26 s. Times are in ps, median / worst, at the check that binds.

.. list-table:: Hold buffers of release 1.3's top (working build, sign-off run R16)
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - Area (um2)
     - Power (mW)
     - Asked for by
     - Clock skew
     - Derate after CRPR
     - Slack now
     - Slack without the buffers
   * - Scan stitch timed in the functional mode
     - 2,054
     - 2,301
     - 177.0
     - 0.006
     - func FF and shift FF 1,968, all four 75, none 11
     - 9.6 / 28.7
     - 4.4 / 27.0
     - 28.8 / 9.8
     - 12.9 / -12.8
   * - Port input
     - 552
     - 3,292
     - 267.5
     - 0.831
     - all four 540, func FF and shift FF 11, none 1
     - 19.3 / 43.3
     - 34.5 / 62.9
     - 67.2 / 22.4
     - -39.9 / -79.1
   * - Partition to top
     - 147
     - 388
     - 31.6
     - 0.001
     - none 147
     - 15.3 / 19.9
     - 11.9 / 14.2
     - 73.6 / 55.0
     - 38.4 / 23.8
   * - Within the top
     - 3
     - 3
     - 0.2
     - 0.000
     - func FF and shift FF 3
     - 12.9 / 23.4
     - 10.7 / 11.0
     - 30.9 / 20.2
     - 17.9 / 8.6
   * - Port output
     - 11
     - 15
     - 1.1
     - 0.000
     - none 10, func FF and shift FF 1
     - -8.1 / -6.5
     - 26.2 / 26.9
     - 44.4 / 34.3
     - 24.5 / 19.9
   * - Every chain
     - 2,767
     - 5,999
     - 477.4
     - 0.838
     - 
     - 9.9 / 43.3
     - 6.0 / 62.9
     - 29.9 / 9.8
     - 11.9 / -79.1

"Asked for by" names the checks that fall below the flow's hold margin of
20 ps once the chain's delay is taken out, "all four" meaning ``func`` and
``shift`` at SS and FF. The hold uncertainty is 10 ps on every path. No
chain sits on a scan stitch that needs it in shift alone, on a path from
the top into a partition, or between two partitions through the top. The
worst hold slack of every class with the sign-off parasitics is 9.4 ps
(scan stitches) and 20.9 ps (port inputs).

Three causes stand out. The port inputs carry 55% of the buffers and
nearly all of their power. Their minimum input delay counts from the
reference register at the mean clock arrival, and CRPR does not apply
between that register and the capturing one, so the 5% derate on both
clock paths costs 34.5 ps on the median path, on an insertion of 330 to
342 ps at FF. The scan stitches were made by location before the tree
existed, so that many hops change clock leaf, often between branches behind
two clock gates (in release 1.4's layout the stitch by location left 2,213
such hops of 3,903). And hold was repaired right after clock tree
synthesis on placement estimates (4,111 buffers for 2,796 endpoints, worst
-55 ps), then on global routes (1,853 more), so that after routing and the
clock balance the partition-to-top buffers were no longer needed at all.

The repeater classes, by the rules of the power split:

.. list-table:: The top's own cells by class, release 1.3 (R16 run) and 1.4 (working build)
   :header-rows: 1

   * - Class
     - 1.3 cells
     - 1.3 um2
     - 1.3 mW
     - 1.4 cells
     - 1.4 um2
     - 1.4 mW
   * - Repeaters on the top's port nets
     - 569
     - 57.6
     - 0.260
     - 518
     - 75.7
     - 0.285
   * - Repeaters between partitions
     - 885
     - 98.5
     - 0.016
     - 832
     - 95.1
     - 0.009
   * - Repeaters between a partition and top cells
     - 773
     - 80.4
     - 0.020
     - 833
     - 74.8
     - 0.014
   * - Repeaters on scan enable
     - 313
     - 33.3
     - 0.001
     - 305
     - 32.4
     - 0.001
   * - Repeaters on resets
     - 219
     - 24.4
     - 0.003
     - 225
     - 23.4
     - 0.002
   * - Repeaters among top cells
     - 658
     - 64.6
     - 0.027
     - 530
     - 50.2
     - 0.016
   * - Hold buffers
     - 5,999
     - 477.4
     - 0.838
     - 1,938
     - 133.9
     - 0.160
   * - Port buffers
     - 1,093
     - 89.8
     - 0.251
     - 1,093
     - 76.9
     - 0.153
   * - Tie cells
     - 136
     - 5.9
     - 0.000
     - 136
     - 5.9
     - 0.000
   * - Clock tree buffers
     - 727
     - 103.1
     - 1.043
     - 613
     - 81.4
     - 1.045
   * - Clock gates
     - 85
     - 26.4
     - 0.083
     - 85
     - 25.3
     - 0.063
   * - Registers
     - 3,902
     - 1,428.1
     - 0.998
     - 3,902
     - 1,442.0
     - 1.002
   * - Logic
     - 7,188
     - 663.7
     - 0.143
     - 7,188
     - 657.4
     - 0.150
   * - Own cells
     - 22,547
     - 3,153.3
     - 3.68
     - 18,198
     - 2,774.2
     - 2.90

The top's clock tree in release 1.3 is 14 to 16 cells deep at the registers
(1,208 at 14, 2,415 at 15, 176 at 16) and 9 to 10 at the partitions' clock
pins. Its registers are clocked at 628 ps at SS and 330 ps at FF on average
(the DMA engine's 2,885 at 627.7 and 330.0, the links' 720 at 639.0 and
342.0), the tiles' pins at 425 to 434 ps at SS and the reduction partition's
at 472 ps. The boundary pairs part high in the tree: the DMA engine's 2,052
pairs with tile 0 at the seventh cell, eight cells above the top's
registers, and the links' pairs with tiles 1 and 2 at the third and fourth.

Plan
----

The specification's section "Top layout (release 1.4)" gives the plan,
each change with the cause that it removes, and the aims. The design review
items T1 to T11 come from a reading of that section against the
requirements alone; seven of them were serious, and six of those are fixed
in the text. T7 (the tree is still the tool's build) is not.

Attempts
--------

Every attempt is a whole top layout from the synthesized top netlist with
release 1.3's partitions, judged after routing, the ECO and the clock
balance, except the first four, which were judged at global route. A top
layout takes about a minute to route on this machine, so each idea went to
the routed top. "Inserted" counts the hold buffers that the repairs put in.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Settings beyond the top's own
     - Latency at CTS, SS (ps)
     - Hold buffers
     - Cell area (um2)
     - Setup SS / hold FF, flow (ps)
   * - E1
     - scan order after the tree, no hold repair at CTS, 5 ps on global routes
     - 547 to 806
     - 4,175 at global route
     - 
     - 15.6 / 9.8 at global route
   * - V1
     - E1 with BUFx16f and BUFx24 in the tree, 30 sinks a leaf
     - 407 to 672
     - 4,125 at global route
     - 
     - 41.4 / 8.4 at global route
   * - V2
     - V1 with 120 um between the tree's buffers
     - 407 to 674
     - 4,099 at global route
     - 
     - 50.0 / 8.6 at global route
   * - V3
     - 64 sinks a leaf within 60 um
     - 416 to 668
     - 4,106 at global route
     - 
     - 14.4 / 6.4 at global route
   * - A
     - E1 with delay cells
     - 494 to 749
     - 2,960
     - 2,845.6
     - 60.0 / 7.3
   * - B
     - A, global routes repaired to -20 ps only, ECO to 5 ps
     - 494 to 749
     - 2,102
     - 2,802.4
     - 52.1 / 8.1
   * - C
     - A, no repair on global routes, ECO to 5 ps without delay cells
     - 494 to 749
     - 3,441
     - 2,921.0
     - 88.6 / 7.4
   * - G
     - B with delay cells in the ECO, ECO to 10 ps
     - 494 to 749
     - 2,701
     - 2,812.1
     - 54.8 / 12.2
   * - I
     - G with the ECO to 5 ps
     - 494 to 749
     - 2,262
     - 2,785.3
     - 53.8 / 8.1
   * - J, K
     - I with 30 ps of useful skew, or 30 ps of skew allowed, in the tree
     - 494 to 749
     - 2,262
     - 2,785.3
     - 53.8 / 8.1
   * - L
     - I with an LVT tree
     - 329 to 567
     - 2,241
     - 2,788.4
     - 56.9 / 9.2
   * - M
     - I with an SLVT tree
     - 304 to 548
     - 3,131
     - 2,836.2
     - 58.4 / 9.0
   * - N
     - L with the ECO to 8 ps
     - 329 to 567
     - 2,408
     - 2,799.0
     - 54.3 / 10.6
   * - Q
     - N with no repair on global routes
     - 329 to 567
     - 2,244
     - 2,794.4
     - 105.3 / 10.7
   * - Kept
     - Q with the ECO after the clock balance, and repairing below 8 ps
     - 329 to 567
     - 1,938
     - 2,774.2
     - 42.0 / 10.7

The tree's own options moved nothing that mattered: larger buffers, larger
leaves, longer stages, useful skew and allowed skew all left the top's
registers 14 to 16 cells deep, and a tree built without the partitions'
pins came out as deep. The LVT tree took about 170 ps off the latency at
SS. An SLVT tree took 25 ps more but cost 900 hold buffers, because its
arrivals moved further from the RVT partitions' between SS and FF. Delay
cells took a third off the buffers on global routes (A against E1). Each
picosecond of the routed repair's margin costs about 110 buffers (I, N, G).
In the kept top the clock balance runs on the routed flow output first, so
that the hold repair sees the final clock, and the routed repair takes
every path under 8 ps up to 8 ps. Before it, the balance stage's own repair
to 0 ps had left 676 buffers (16,936 cells).

Before and after
----------------

.. list-table:: Release 1.3 (R16/R17 layout) against release 1.4 (working build, whole sign-off run)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - Aim
   * - Hold buffers in the top
     - 5,999
     - 1,938
     - 2,000 at most
   * - Scan stitches that change clock leaf
     - not counted
     - 603 (2,213 before the restitch)
     - 
   * - The top's own cells
     - 22,547
     - 18,198
     - under 17,000
   * - Cell area (sign-off, um2)
     - 3,153.3
     - 2,774.2
     - 3,000 at most (goal)
   * - Cluster power (sign-off, mW)
     - 78.58
     - 77.80
     - 78.3 at most (goal)
   * - The top's registers at SS / FF, mean (ps)
     - 628 / 330
     - 522 / 310
     - under 500 at SS
   * - Partitions' clock pins at SS (ps)
     - 425 to 472
     - 310 to 369
     - 
   * - Setup at SS, sign-off (ps)
     - +29.6
     - +38.0
     - +28 or more
   * - Hold at FF, sign-off (ps)
     - +8.3
     - +10.7
     - +10 or more
   * - Cross-level skew at SS, link / chain / band / reset (ps)
     - 24.4 / -14.3 / 15.4 / 28.4
     - -21.9 / 19.1 / 20.5 / 19.3
     - 30 at most
   * - Cross-level skew at FF (ps)
     - -12.0 / -16.6 / 18.4 / 18.5
     - -22.2 / 19.7 / 18.4 / -15.6
     - 30 at most

In release 1.4 the port inputs still carry 1,320 of the 1,938 buffers
(0.159 mW): their median derate after CRPR is 31.5 ps, since the LVT tree
moved the insertion at FF only from 330 to 310 ps. The scan stitches need
155, and 288 sit on partition-to-top paths, 115 of which the 20 ps margin
would no longer ask for. Two aims are missed: the own cells (18,198, since
the 8 ps hold target costs about 1,260 cells over the balance stage's 0 ps)
and the insertion at SS (522 ps). A tree designed for the strip, with a
trunk along the north band and a delayed branch for each region, is what
would cut both, by removing the derate on the port inputs' clock paths; it
was not built here.

Mutants
-------

The mutants that survive the bench at each level were traced to their
cause and given better tests outside the sign-off runs; the results are
in run R19's record.

What was not checked
--------------------

The working build's sign-off run of release 1.4 failed only the lock (a
testbench file being changed beside it), the levels (whose partition runs
failed the same lock) and the record (no row yet). The run record of a
clean build is R19.
