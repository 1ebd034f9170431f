Port budgets
------------

Each partition is timed alone against budgets at its ports, and the top joins
the partitions with wires, repeaters and registers of its own. A budget is the
time that the outside of a port takes, counted from the mean clock arrival at
the registers. For an input it is the arrival at the pin, and for an output it
is the time that the outside still needs after the pin. Every minimum is 0.
The cluster's budgets at its own pins are the targets of the requirements. The
partitions' budgets below are derived from the top's paths, so that a path
across a partition boundary meets the clock whenever each side meets its own
budget.

A core-clock path from a register in one block to a register in another has
T - U = 1,111 - 30 = 1,081 ps. With an output budget O at the sending pin and
an input budget I at the receiving pin, the sender keeps T - U - O and the
receiver T - U - I. The top's part of the path, its wire and repeater delay W
and the clock skew S between the two blocks, then fits when

.. code-block:: text

   O + I >= T - U + W + S

S is taken as 30 ps. All figures are in ps at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Path through the top
     - W
     - O
     - I
     - Sender keeps
     - Receiver keeps
     - Margin
   * - ``link_*``, ``load_*``, ``unload_*`` of the tile
     - tile to tile across the 8 um channel, flop to flop
     - 5
     - 600
     - 600
     - 481
     - 481
     - 84
   * - ``psum_*``, ``bcast_*`` of both partitions, ``net_*`` of the reduction
       partition
     - up to 520 um of band wire with repeaters, one register at each end
     - 250
     - 800
     - 700
     - 281
     - 381
     - 139
   * - ``scan_in*``, ``scan_out*`` of both partitions
     - a chain between partitions, which may cross the band
     - 250
     - 800
     - 700
     - 281
     - 381
     - 139

The margin is O + I - (T - U + W + S). A tile's ``link_n``, ``link_s``, tile
0's ``link_w`` and tile 3's ``link_e`` meet a boundary register of the top in
the band instead of another tile. The top then keeps 600 ps for that
register's clock-to-output and its wire to the tile's pin, and 481 ps from the
tile's output to the register, which covers tile 3's east link as it passes
the reduction partition in the south band.

``rst_n`` of each partition has an input budget of 300 ps. The second stage of
the top's reset pipeline must therefore be placed in the band beside the
partition's reset pin, where its clock-to-output and wire take less than
300 ps less the skew. The partition keeps 781 ps for the buffer tree that
takes the reset to every register.

The ring ports (``ring_in_*``, ``ring_out_*``, ``ring_rst_n``,
``scan_ring_*``) have 12,000 ps each way at the partitions. Each ring node is
one register stage, so O + I = 24,000 ps covers the 19,970 ps of the ring
cycle and the band with 3,750 ps to spare. At the cluster's pins they keep the
8,000 ps of the requirements.

In shift mode every port of every level has 6,000 ps each way against its own
clock. O + I = 12,000 ps covers the 9,970 ps of the shift cycle, the band and
the skew with 1,750 ps to spare.

Two rules follow from the budgets. A path from an input port straight to an
output port of a partition gets T - U - I - O. That is negative for every pair
of ports but ``rst_n`` and an output of the 600 ps class, which leaves it
181 ps, so partition outputs must come from registers, and only a link, load
or unload output may be gated by the reset on its way out. Hold across a
boundary is not covered by the partitions' budgets, since every minimum is 0. It rests on the launching register's
clock-to-output against the top's skew between the partitions, which flat
timing of the whole cluster checks.

The cluster's own budgets are these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget (ps)
     - Source
   * - ``link_*``
     - ``clk``
     - 400
     - requirements
   * - ``red_*``
     - ``clk``
     - 550
     - requirements
   * - ``dma_*``
     - ``clk``
     - 600
     - requirements
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 8,000
     - requirements
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 600
     - as the DMA streams, on the same west edge
   * - ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - 8,000
     - as the ring ports

``rst_n`` and ``ring_rst_n`` are asynchronous at the cluster's pins and have no
budget. Each is bounded to 1,111 ps from its pin to its synchronizer, with no
hold check. Every path between ``clk`` and ``ring_clk`` is bounded the same
way in both modes, which keeps the skew among held bits far below the two
destination cycles of a synchronizer.
