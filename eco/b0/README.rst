Revision B0
===========

Revision B0 is the final RTL drop: two nested hardware loops and four
auto-incrementing index registers in each tile, as the specification's
section "Revision B0" gives them. It is kept as two patches on the frozen A0
sources, so that the A0 RTL, testbench and scripts stay as they are and make
still rebuilds the A0 databases.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the loop stack in the sequencer, the index registers and the indexed
       offsets in the issue stage and the operand store, the held word kept
       whole, and the tile's ring node reading revision ``0xB0``
   * - ``tb.patch``
     - the ``b0_loops`` run (seeds 1 and 2) and the tiles' revision in the
       ring runs' ID checks
   * - ``b0.mk``
     - the make targets below

Make copies ``rtl``, ``tb``, ``designs``, ``design.json`` and
``tests/cases`` into ``build/b0/src``, applies both patches in order, and
builds from that copy into ``build/b0``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make b0-test``
     - the testbench, every A0 run and ``b0_loops``, on the B0 RTL
   * - ``make b0-synth``
     - the B0 tile's netlist, ``build/b0/pe_tile/synth.v``
   * - ``make b0-equiv``
     - the B0 tile's netlist proved equal to the B0 RTL
   * - ``make b0-place``
     - the B0 tile placed in the frozen outline, and its floorplan check
   * - ``make b0-route``
     - the B0 tile routed and streamed in the frozen outline, with the A0
       tile's pins

Only the tile changes. The top and the reduction partition are the A0
netlists and layouts, and their ring nodes read revision ``0xA0`` on both
revisions. The unit tests under ``tests/unit`` run on A0 only.
