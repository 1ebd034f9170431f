R03: clock tree, routing and first sign-off runs
================================================

Every level was taken from its placed database through the new stages: clock
tree with setup repair at SS and hold repair at FF, global route with repair,
detailed route, fill, GDS and, for the partitions, routed views at SS, TT and
FF. The partitions were routed first and the top was placed again on their
routed views. Figures are from ``build/LEVEL/routed.rpt``, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - Setup WNS at SS
     - Hold WNS at FF
     - Overflow
     - Router markers
   * - ``pe_tile``
     - 17,245
     - 55.0%
     - +27.5 ps
     - +16.9 ps
     - 0
     - 0
   * - ``reduction``
     - 9,211
     - 35.4%
     - +17.8 ps
     - +13.4 ps
     - 0
     - 0
   * - ``cluster`` (own cells)
     - 23,200
     - 17.7%
     - +11.6 ps
     - +16.8 ps
     - 0
     - 0

These are the last layouts, after the fixes below. TNS is 0 at both corners
on every level. The tile keeps 422.2 ps on the path from cmem read data to the
SRAM address pins (reserve 300 ps). Utilization here
is after the tree, repair and hold buffers. The tile gained about 2,400 hold
buffers, most of them on scan inputs and SRAM inputs at FF.

Global routing ended with no edge over its real capacity. The tile's tightest
region is the strip of rows west of ``omem0``, where about 100 gcell edges went
over the capacity that the layer adjustment keeps back, all with free tracks.

The first routes left faults that the flow now avoids:

* The tile's and the reduction partition's M5 pins were 0.072 um wide, which
  M5's width table does not allow (276 Width Table markers in the reduction
  partition, and 270 Min Area markers that show once the ports are taken
  away). The tile pitch is now 112.032 um, a multiple of the M5 pitch, so
  every partition's north and south pins lie on the top's M5 tracks and are
  single tracks 0.024 um wide.
* The backs of the SRAM pairs stood 0.048 um apart, under the 0.072 um that
  their M4 obstructions need (2 Metal Spacing markers). The outer pairs moved
  out by one M5 pitch, to 0.096 um.
* The partitions' abstracts obstructed M1 to M6 23 nm beyond their north and
  south edges, so the top could not reach the edge pins and dropped onto them
  from M6 (1,124 Shorts on M6). The views stage now clips the obstructions to
  the die.
* The top's outermost rails carried supply vias 0.043 um below the north link
  pins on M5 (13 Metal Spacing markers). The top's rows now stop two rows short
  of the north and south edges.
* A second ``repair_design`` on global routes strung up to 40 small buffers
  along the top's scan net from the reduction partition into the south band,
  which took the path from +4 to -568 ps. It is left out of the global route
  stage.

.. code-block:: text

   Violations left: 276 Width Table on M5, 270 Min Area on M5.
   Violations left: 2 Metal Spacing on M4.
   Violations left: 1124 Short on M6, 127 Short on M5, 100 Rect Only on M5, ...
   Violations left: 13 Metal Spacing on M5, 2 Lef58EolKeepOut on M5.
   The worst path runs from u_reduction/clk to u_link_s1.tx_data_q\[29\]$_SDFF_PP0_/SI, with slack -567.725.

The first sign-off run of the tile failed two items that the flow then fixed.
Setup repair had taken out the input buffer of ``load_in_data[14]``
(electrical ``port_buffers``), so the port nets are now held once they have
their buffers, and ``scan_en`` gets its own buffer, which ``buffer_ports``
leaves out under case analysis. Four register clock pins had a routed slew of
66.7 ps at TT against the limit of 60 ps (clocks ``slew/func/TT``), though the
tree's estimate was 45 ps at SS, so the tree now aims at 40 ps.

That was not the cause. The second run read 90.9 ps on 14 pins, all on the
leaf that the flow had also hung ``omem0`` and ``omem1`` on: the SRAMs' clock
pins pulled that leaf 20 um into the pin channels. Each SRAM now gets its own
copy of the nearest register's leaf buffer, fed from the same net, so it is
clocked at the registers' level without loading their leaf. Clock gates are
no longer taken as the nearest register, because their nets lie higher in the
tree.

.. list-table::
   :header-rows: 1

   * - Tile sign-off item
     - First run
     - Second run
     - Third run
   * - electrical ``port_buffers``
     - ``load_in_data[14]`` unbuffered
     - pass
     - pass
   * - clocks ``slew/func/TT``
     - 66.7 ps, 4 pins
     - 90.9 ps, 14 pins
     - 23.7 ps, pass
   * - slack, setup at SS
     - pass
     - +29.6 ps
     - +54.5 ps
   * - slack, hold at FF
     - pass
     - +14.8 ps
     - +5.7 ps
   * - drc, lvs, routing
     - not reached, pass, pass
     - pass
     - pass

The third run of the tile passed every layout, timing and electrical check
(22 checks). It failed ``bench``, ``coverage``, ``power`` and ``ir`` because
the CG workload reports 78% issue against 85% (``lowest tile issue rate 78%
is below 85%``), so no activity and no IR drop were computed, and ``gatesim``
because a ring read of address 5 returns ``0xa4`` on the synthesized netlist
and ``0xa3`` on the routed one. Neither comes from the layout. The worst hold
at FF in sign-off (+5.7 ps, ``link_s_rx_data[18]`` into a link FIFO) is 10 ps
under the flow's own figure, which uses the constraints' driving cell.

Hold repair on the SRAM address paths
-------------------------------------

Hold repair at FF had been kept off the nets of the worst timing paths from
cmem read data to the SRAM addresses only, eight paths an endpoint. The routed
tile of the third sign-off run still had 49 hold buffers on other nets of that
logic, two of them on its worst path (``hold5183`` and ``hold5407`` between
the decode's AO22 and the last select into ``u_cmem1`` ``addr_in[6]``). The
flow now holds every net that lies both in the fan-out of the read data and in
the fan-in of an address pin, through logic alone (348 nets in that layout,
299 in the next), so the hold delay can go only on the flop-driven inputs
ahead of the last select. A trial of the tile from its placed database gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Worst paths held
     - Whole logic held
   * - hold buffers on the held nets
     - 49
     - 0
   * - SRAM read to SRAM address slack at SS
     - 415.6 ps
     - 422.2 ps
   * - setup WNS at SS
     - +36.0 ps
     - +27.5 ps
   * - hold WNS at FF
     - +15.5 ps
     - +16.9 ps
   * - router markers
     - 0
     - 0

Sign-off runs
-------------

One whole run a level was made, tile first. The last tile and top layouts,
made after the change to hold repair, were checked again with ``--only slack,
electrical,clocks,routing,lvs`` (and ``drc`` and ``macros``) rather than by a
whole run.

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Failed in the whole run
     - Last layout, checks run
     - Setup at SS
     - Hold at FF
   * - ``pe_tile``
     - FAIL, 22 passed
     - bench, coverage, power, ir (workload at 78% issue), gatesim (ring read of address 5), record
     - slack, electrical, clocks, routing, lvs, drc pass
     - +38.0 ps
     - +7.3 ps
   * - ``reduction``
     - FAIL, 24 passed
     - structure (six unread ``psum*_data[33:32]`` inputs), gatesim (ring read of address 5), record
     - the whole run's layout
     - +23.4 ps
     - +10.0 ps
   * - ``cluster``
     - run on the tile before the hold change
     - crossings (``other/rst_n``), and levels and record
     - slack, electrical, clocks, routing, lvs, macros pass
     - +14.2 ps
     - +15.9 ps

The reduction partition's static IR drop was 0.15% on each rail at 1.05 mW.
The top's port registers lie within 22 ps of their mean arrival (limit 55 ps)
at a mean clock latency of 832 ps at SS, and its clock slew is 20.4 ps at TT.
The top's slack is timed on the partitions' Liberty views, not flat.
