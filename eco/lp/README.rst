Release 1.3: SRAM clock gates
=============================

Release 1.3 is revision B0 at 900 MHz with each of the tile's six SRAMs
clocked only in the cycles that access it. It keeps B0's function, ports,
outline, pins, pin order and port timing at every level, and the tiles'
``ID`` register still reads ``0xB0``. The specification's section "SRAM
clock gates (release 1.3)" defines the gates, their enables and timing, and
the review items L1 to L11 of the design review cover it.

In B0 every macro takes every edge of ``clk``, and its SRAM view charges
1.345 pJ on each edge whatever its chip enable does: 14.5 mW of the B0
tile's 27.9 mW on the workload at SS. In the release, each SRAM wrapper
holds a clock gate (the clock-gate wrapper) whose enable is the macro's chip
enable and whose test enable is ``scan_en``. The macro then sees an edge only
when B0 would have accessed it, and every edge in scan shift.

Sources
-------

``rtl.patch`` applies to B0's patched copy of the sources (``build/b0/src``)
and gives ``build/lp/src``. It touches the two SRAM wrappers and the six
wrapper instances in ``pe_tile``, which pass ``scan_en`` to them. B0's RTL
and scripts stay as released, so ``make b0-*`` rebuilds B0's databases as
they were.

Layout
------

The tile is an ECO on the routed B0 tile after its clock trim
(``build/b0/pe_tile/clock_eco.odb``), not a new placement. In B0 each macro
already has a leaf buffer of its own beside its clock pin, driving that pin
alone from a fourth-stage net of the tree. ``tile_gates.tcl`` puts a gate in
the buffer's place, on the same input net and at the same spot, connects its
enable to the net that drives the macro's chip enable and its test enable to
the nearest scan flop's scan enable net, and sizes it among ``ICGx2`` to
``ICGx8DC`` in RVT and LVT so that the macro's clock stays nearest to B0's
at SS and FF. The gates are legalized with every other cell locked, their
nets are routed again, and hold is repaired in rounds to 12 ps on the flow's
timer, with the paths from cmem read data to the SRAM address pins held
untouched. The registers keep B0's tree, placement and wires, so the tile's
insertion stays the partition budget. A new placement would have rebuilt the
tree, moved that insertion and balanced each gate's clock pin rather than
the macro's, which clocks the macro one gate delay later than B0 did.

.. list-table::
   :header-rows: 1

   * - Macro
     - Gate
     - Clock at SS, B0 / 1.3 (ps)
     - Clock at FF, B0 / 1.3 (ps)
     - Enable setup slack at SS (ps)
   * - ``u_cmem0``
     - ``ICGx6p67DC`` LVT
     - 240.4 / 242.5
     - 113.3 / 112.7
     - 37.0
   * - ``u_cmem1``
     - ``ICGx8DC`` LVT
     - 241.2 / 240.9
     - 113.9 / 112.4
     - 63.9
   * - ``u_omem0``
     - ``ICGx8DC`` RVT
     - 247.9 / 252.8
     - 119.2 / 119.2
     - 109.1
   * - ``u_omem1``
     - ``ICGx6p67DC`` LVT
     - 249.1 / 244.1
     - 120.1 / 117.4
     - 127.8
   * - ``u_omem2``
     - ``ICGx8DC`` RVT
     - 233.4 / 233.4
     - 109.5 / 107.4
     - 88.2
   * - ``u_omem3``
     - ``ICGx6p67DC`` LVT
     - 234.4 / 232.6
     - 113.7 / 111.7
     - 83.6

The figures are the flow's, on its own extraction with the specification's
derates, from the gate stage's log (``build/lp/pe_tile/tile_gates.log``).

The release's top starts from B0's routed top before its clock balance
(``build/b0/cluster/routed.odb``). The routed ECO (``flow/routed_eco.tcl``)
times it with the release's tile views, the clock balance runs against the
release's tiles, and fill and extraction follow, with the rules of the B0 top
(``eco/b0/top.mk``). Starting from B0's balanced top instead stopped the
balance, whose trial buffer on a tile's clock pin took the name of the
buffer that B0's balance had already put there (run R16).

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lp.mk``
     - the make targets below
   * - ``rtl.patch``
     - the gates in the SRAM wrappers
   * - ``pe_tile.cfg.tcl``
     - the gate stage's settings, which make appends to B0's tile settings in
       a copy of B0's layout scripts (``build/lp/flow``)
   * - ``tile_gates.tcl``
     - the gate stage on the routed B0 tile
   * - ``configs.py``
     - writes ``designs/LEVEL_lp.json`` and ``signoff/LEVEL_lp.toml`` from
       B0's own files
   * - ``power_split.py``
     - the power of a tile and a top by class, from their sign-off runs
       (run R16)

The macro clock check is ``checks/macro_clocks.py`` with its monitor
(``checks/macro_clock_monitor.sv``, bound into both SRAM wrappers). It
builds the locked testbench with the monitor, runs every testbench run, and
fails when a macro takes a clock pulse in a cycle without an access, misses
one in a cycle with an access, or sees an edge between core clock edges.
With ``scan_en`` high it expects an edge at every cycle. No testbench run
raises ``scan_en``, so that rule is reported as not exercised there, and the
scan shift check covers it on the netlists: every SRAM macro must take an
edge in every shift cycle.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make lp-test``
     - the locked testbench on the release's RTL
   * - ``make lp-synth``, ``lp-equiv``
     - the release's tile netlist and its equivalence with its RTL
   * - ``make lp-route``, ``lp-views``
     - B0's routed tile, then the gates, fill, extraction, GDS and views in
       ``build/lp/pe_tile``, whose abstract must match B0's
   * - ``make lp-top``
     - the B0 top, then the release's top in ``build/lp/cluster``
   * - ``make lp-signoff``
     - the layouts, the whole sign-off runs of ``pe_tile_lp`` and
       ``cluster_lp`` (tile first), the gap check on their two GDS files, the
       views check on the top and the own checks
   * - ``make lp-release``
     - after ``lp-signoff``, the release sign-off of both configurations, and
       the same gap and views checks
   * - ``make lp-checks``
     - scan shift with the SRAM clocks, four-state reset, flat timing at SS
       and FF in both modes, the targets, the macro clock check and the scan
       check's reject case on the release's tile
   * - ``make lp-clock-check``, ``lp-clock-reject``, ``lp-clock-b0``
     - the macro clock check on the release, its reject case (an operand bank
       gate held open, which must fail), and B0's access counts
   * - ``make lp-clock-trees``
     - the release tile's clock tree, with its insertion at SS and FF
   * - ``make lp-handoff``
     - ``make handoff``, then GDS, netlist, LEF, Liberty at SS, TT and FF,
       SPEF and SDC of the release's tile and top in ``build/handoff/lp``,
       with a copy of the reduction partition's, and the pin order, which
       must equal the base revision's byte for byte
   * - ``make lp-bench``, ``lp-early``
     - bench sign-off of the release's tile, and early sign-off of both
       configurations on the synthesized netlists (both in CI)
   * - ``make lp-configs``
     - writes the release's designs and sign-off configurations again
