Lepe-PEA cluster integration notes
==================================

The cluster is placed 64 times in rows of the accelerator. These notes give
what you need to place it, connect it and time it at the chip. The ports,
formats and reset rules are in "Lepe-PEA cluster interface", and the outline,
pins and power grid in "Lepe-PEA cluster floorplan".

Placement and abutment
----------------------

The cluster is a 539.7 x 89.95 um strip. It is placed in R0 only, in rows
whose pitch the accelerator fixes. Its north pins lie exactly above the south
pins of the same link index, so a cluster's north outputs meet the south inputs of
the cluster above it by abutment, and the west and east links meet the
neighbors in the row the same way. The pin order is the committed table
``flow/pins/cluster.pins``, written by ``flow/pin_order.tcl``. Treat it as
the interface between the cluster and the chip, and change it only with the
neighbors.

The cluster routes up to M7. Keep M8 and above for the chip's grid and
wiring. Every link, DMA and network output is driven from registers, and the
inputs meet little logic before their first register, so abutting clusters
need no repeaters between them.

Clocks and resets
-----------------

``clk`` (900 MHz) and ``ring_clk`` (50 MHz) enter on the west edge. The two
are asynchronous, and the cluster crosses between them only through its own
synchronizers. The cluster's clock tree has a mean insertion delay of about
742 ps at SS from ``clk`` to its registers. Balance ``clk`` between clusters
that share a link, because the link budgets of 400 ps count from the mean
clock arrival at each cluster's port registers.

``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized inside.
Hold each low for at least eight cycles of its clock, with both clocks
running. Assert ``rst_n`` together with the resets of the DMA channels, the
reduction-network port and the abutting clusters, because a mesh word that
arrives while a cluster is in reset is dropped and the first DMA beat after
reset must be a header.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz from their own
pins. There are eight core chains (``scan_in[7:0]`` to ``scan_out[7:0]``,
about 2,030 flops each) and one ring chain (``scan_ring_in`` to
``scan_ring_out``, 1,058 flops). ASAP7's scan flops have only an inverted
output, so a chain with an odd number of inversions returns the pattern
inverted. ``build/LEVEL/scan_chains.txt`` lists every chain in shift order.

Power
-----

The cluster's supplies are VDD and VSS on its M7 straps, 0.576 um wide at an
8.16 um pitch. Connect the chip's grid to every M7 strap. The static IR-drop
limit of 3% a rail is shared as 2% inside each partition and 1% at the top,
and the chip's own drop comes on top of it. Measured on the CG workload at SS
in the whole sign-off runs of the derived outline, the top drops 0.63% with
every partition's power drawn through it, a tile 0.75% and the reduction
partition 0.21% when fed only at the M7 crossings. A tile takes about
27.6 mW, most of it in its six SRAMs.

Views
-----

``make signoff`` writes, for each level, the GDS, the routed netlist, the
extracted parasitics and the constraints, and for each partition its abstract
LEF and Liberty views at SS, TT and FF, each corner from a session of its own.
The cluster's own Liberty and LEF for the chip are not written yet.
