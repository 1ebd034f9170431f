Release 1.6: revision B1
========================

Revision B1 changes the reduction partition's step-size divide so that a
divisor that reads as zero gives +0 for every dividend but a NaN, and its
ring ``ID`` reads revision ``0xA1``. The specification's section "Revision
B1 (release 1.6)" states the rule. B1 is made in metal alone on release
1.5's reduction partition, and release 1.6's top is release 1.5's top with
B1's partition in its site.

Sources
-------

``rtl.patch`` applies to release 1.3's patched copy of the sources
(``build/lp/src``) and gives ``build/b1/src``. It changes the divider's
special cases, adds the reduction partition's revision to the package and
passes it to the partition's ring node. ``tb.patch`` makes the testbench
expect B1's rule and ``ID``. ``make b1-test`` runs the testbench on B1.

ECO
---

The ECO is a script, in four steps.

1. Synthesis of B1's reduction partition (``build/b1/reduction/synth.v``)
   with the partition's own settings.
2. ``patch_plan.py`` simulates release 1.5's routed netlist and B1's
   synthesized one from the same random register states and inputs, with
   ``scan_en`` held at 0, and lists every register input, clock gate enable
   and output that differs. From each, it walks B1's logic back to nets
   whose function release 1.5's netlist already has, confirmed on a second
   set of vectors, maps the logic above them onto the spare types, and takes
   the free spare of each type nearest to its pins. It applies the plan to
   the netlist in memory and fails unless every register input and output
   then agrees with B1's netlist on fresh vectors.
3. ``eco.tcl`` connects the spares and moves the register inputs on release
   1.5's final database, checks that no cell was added, removed, moved,
   resized or turned, draws the touched nets again and times each moved
   input in both modes at SS and FF before and after. Fill stays in place,
   so its result is final.
4. ``record.py`` compares the two final DEFs and writes the ECO record:
   the spares used, the nets and layers changed, the timing of the changed
   paths and the spares left at each level.

The sign-off's equivalence check proves the result equal to B1's
synthesized netlist, its RTL check compares it with B1's RTL, and the
``[frozen]`` table of ``reduction_b1`` holds the base layers, ports, pins,
pin order and outline to release 1.5's final DEF. The top
(``build/b1/cluster``) is a copy of release 1.5's final top, which the make
compares with it byte for byte, streamed with B1's partition. Because the
sign-off refuses a frozen start equal to the final layout, ``cluster_b1``
keeps its ports and netlist against release 1.5's final netlist.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make b1-layouts``
     - release 1.5's layouts, then B1's partition and top
   * - ``make b1-record``
     - the ECO record in ``build/b1/reduction/eco_record.md``
   * - ``make b1-signoff``
     - the two whole sign-off runs, the gap check on their two GDS files, the
       views check on the top and the own checks, after ``make sp-signoff``
   * - ``make b1-release``
     - the release sign-off of the two configurations, and the same gap and
       views checks
   * - ``make b1-checks``
     - scan shift, four-state reset, flat timing, targets, the engine's reject case
   * - ``make b1-handoff``
     - hand-off in ``build/handoff/b1``, with the ECO record and the spare list
