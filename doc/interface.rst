Lepe-PEA cluster interface
==========================

This document gives what is seen at the ports and registers of the cluster and
of its partitions, fully enough to verify against. The units behind the ports
are described in the specification, "Lepe-PEA cluster specification". Every transfer is on the
rising edge of its clock. A valid/ready transfer happens in a cycle in which
both are 1, and valid must then stay 1, with its data unchanged, until the
transfer. A credit is a one-cycle pulse that returns one entry.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 20 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``clk``
     - west
     - core scan chains
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1
     - ``ring_clk``
     - west
     - ring scan chain
   * - ``dma_in_tdata``, ``dma_in_tvalid``, ``dma_in_tready``, ``dma_in_tlast``
     - in, in, out, in
     - 128
     - ``clk``
     - west
     - AXI4-Stream packets from the DMA fabric
   * - ``dma_out_tdata``, ``dma_out_tvalid``, ``dma_out_tready``, ``dma_out_tlast``
     - out, out, in, out
     - 128
     - ``clk``
     - west
     - AXI4-Stream unload data and wait replies
   * - ``red_out_data``, ``red_out_valid``, ``red_out_ready``
     - out, out, in
     - 34
     - ``clk``
     - west
     - sums to the reduction network
   * - ``red_in_data``, ``red_in_valid``, ``red_in_ready``
     - in, in, out
     - 34
     - ``clk``
     - west
     - returned sums from the reduction network
   * - ``link_X_tx_data``, ``link_X_tx_valid``, ``link_X_tx_credit``
     - out, out, in
     - 34
     - ``clk``
     - see below
     - mesh link X, words out
   * - ``link_X_rx_data``, ``link_X_rx_valid``, ``link_X_rx_credit``
     - in, in, out
     - 34
     - ``clk``
     - see below
     - mesh link X, words in
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - 9
     - ``ring_clk``
     - west
     - configuration ring input
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - 9
     - ``ring_clk``
     - east
     - configuration ring output

The mesh links X are ``w`` (west edge, tile 0), ``e`` (east edge, tile 3),
``n0`` to ``n3`` (north edge, tiles 0 to 3) and ``s0`` to ``s3`` (south edge).
A link word is {tag[1:0], value[31:0]}. A sender may send a word only against a
credit. Each cluster link starts with ``LINK_FIFO_DEPTH`` credits, because the
abutting cluster is the same design, and each ``link_X_rx_credit`` pulse tells
the neighbor that one word was popped.

Partition ports
---------------

Partition ports use the same conventions. Every partition has ``clk``,
``rst_n``, ``ring_clk`` and ``ring_rst_n`` (both resets synchronous to their own
clock, from the top's reset pipeline), ``scan_en``, ``scan_in[7:0]``,
``scan_out[7:0]``, ``scan_ring_in``, ``scan_ring_out``, and the ring ports
``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``,
``ring_out_frame``. In the RTL the scan outputs are tied low. The layout flow
inserts the chains.

PE tile (``pe_tile``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``link_X_tx_data``, ``link_X_tx_valid``, ``link_X_tx_credit``
     - out, out, in
     - 34
     - X in ``w``, ``e``, ``n``, ``s``. Words sent by W, credits back.
   * - ``link_X_rx_data``, ``link_X_rx_valid``, ``link_X_rx_credit``
     - in, in, out
     - 34
     - Words into the receive FIFO, a credit per pop.
   * - ``load_in_valid``, ``load_in_header``, ``load_in_data``
     - in
     - 128
     - Load wave from the west (engine or previous tile).
   * - ``load_out_valid``, ``load_out_header``, ``load_out_data``
     - out
     - 128
     - Load wave to the east, one register later, lanes and mask shifted down.
   * - ``unload_in_valid[3:0]``, ``unload_in_data``, ``unload_in_halted[3:0]``
     - in
     - 128
     - Unload chain from the east.
   * - ``unload_out_valid[3:0]``, ``unload_out_data``, ``unload_out_halted[3:0]``
     - out
     - 128
     - Unload chain to the west, lanes shifted up, own lane 0 inserted.
   * - ``psum_data``, ``psum_valid``, ``psum_credit``
     - out, out, in
     - 34
     - Partial sums to the reduction partition.
   * - ``bcast_data``, ``bcast_valid``, ``bcast_credit``
     - in, in, out
     - 32
     - Broadcast words into the four-entry broadcast FIFO, a credit per pop.

Reduction partition (``reduction``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``psumN_data``, ``psumN_valid``, ``psumN_credit``
     - in, in, out
     - 34
     - N from 0 to 3, partial sums of tile N into a four-entry FIFO.
   * - ``bcast_data``, ``bcast_valid``, ``bcast_credit[3:0]``
     - out, out, in
     - 32
     - One broadcast word to all tiles, credit bit N from tile N.
   * - ``net_out_data``, ``net_out_valid``, ``net_out_ready``
     - out, out, in
     - 34
     - Sums to the network (through the top's slice).
   * - ``net_in_data``, ``net_in_valid``, ``net_in_ready``
     - in, in, out
     - 34
     - Returned sums (through the top's slice).

Inside the cluster, tile i's ``link_e`` joins tile i+1's ``link_w`` directly,
flop to flop. Tile 0's ``link_w``, tile 3's ``link_e`` and every tile's ``link_n``
and ``link_s`` pass one register of the top each way on their way to the
cluster's ports, credits included. The partial sums, the broadcast and their
credits run directly between the tiles and the reduction partition.

Load and unload
---------------

A DMA packet is a header beat followed by data beats, and ends with
``dma_in_tlast``. Bits of the header that are not listed are reserved and must
be zero.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 3:0
     - command
   * - 7:4
     - lane mask, bit 4 + i for tile i
   * - 25:16
     - start address (cmem word address in 24:16, omem address, or start PC)
   * - 47:32
     - length in beats (unload only)

.. list-table::
   :header-rows: 1

   * - Command
     - Name
     - Packet and outcome
   * - 1
     - ``LOAD_CMEM``
     - Data beats until ``tlast``. Two beats make one control word, low half
       first, written at the start address and upwards. Tile i takes lane i
       (bits 32i+31:32i). An odd last beat is dropped.
   * - 2
     - ``LOAD_OMEM``
     - Data beats until ``tlast``. Each beat writes one word per named tile at
       the start address and upwards.
   * - 3
     - ``UNLOAD_OMEM``
     - Header only. ``length`` beats come back on ``dma_out``, lane i holding
       tile i's word at the start address and upwards (zero for a tile outside
       the mask), with ``tlast`` on the last beat. A length of 0 returns
       nothing.
   * - 4
     - ``START``
     - Header only. Each named tile starts at the start PC.
   * - 5
     - ``WAIT``
     - Header only. Once every named tile is halted, one beat comes back on
       ``dma_out`` with the halted tiles in bits 3:0, the rest zero, and
       ``tlast``.

Addresses wrap, from omem word 1,023 to 0 and from control word 511 to 0. A
packet with another command is taken up to its ``tlast`` and ignored. Beats
after a header-only command's header, up to ``tlast``, are taken and ignored.
The engine works on one packet at a time, in order, and holds every command
until every tile that it names is halted, so loads, unloads and starts never
meet a running program. Replies on ``dma_out`` keep the order of their
commands. The next header is taken once the previous command has sent its last
beat into the wave. ``dma_out_tready`` may fall at any time without loss.

Reduction network
-----------------

A sum leaves on ``red_out`` as {tag, value}, in the order of the partials. The
network returns the global sum on ``red_in`` with the same tag, and the
partition acts on it as the specification's tag table says. Returned sums are
taken one at a time, and ``red_in_ready`` stays low while an action (its
divide and broadcasts) is in progress. The network may hold ``red_out_ready``
low while its returns wait (plan, "Credit loops and program rules").

Configuration ring
------------------

The ring runs on ``ring_clk``. It enters at ``ring_in_*``, passes the top's node
(hop 0), tiles 0 to 3 (hops 1 to 4) and the reduction partition (hop 5), and
leaves at ``ring_out_*``. Each node is one register stage. A frame is six bytes
on consecutive cycles, ``ring_in_frame`` being 1 with the first byte only.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - bit 7 write, bit 6 done, bits 5:0 register address
   * - 2 to 5
     - data, least significant byte first

A node whose frame arrives with hop count 0 and done 0 is the target. It sets
done, and for a read it replaces the data bytes with the register's value. A
write takes effect after the last byte. Every node passes the hop count on less
one, stopping at 0, so the frame leaves the cluster with done set if some node
took it. A frame cut by a ring reset is dropped. Bytes outside a frame are
passed on unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 
     - bits 7:0 node kind (1 top, 2 tile, 3 reduction), bits 15:8 revision
       (table below)
   * - 0x01
     - ``STATUS``
     - R
     - 0
     - bit 0 command busy
   * - 0x02
     - ``COMMAND``
     - R/W
     - 0
     - bits 3:0 command code, passed to the core (tile and reduction only;
       elsewhere reads 0 and ignores writes)
   * - 0x03
     - ``CONTROL``
     - R/W
     - 1
     - bit 0 performance counters enabled (tile only; elsewhere reads 0 and
       ignores writes)
   * - 0x04 to 0x07
     - ``SNAPSHOT0`` to ``SNAPSHOT3``
     - R
     - 0
     - core-domain values, see below

Reads of an address that a node lacks return zero, and writes to it are
ignored.

.. list-table:: ``ID`` by revision
   :header-rows: 1

   * - Revision
     - Top
     - Tile
     - Reduction partition
   * - A0
     - 0x0000A001
     - 0x0000A002
     - 0x0000A003
   * - B0, and releases 1.1 to 1.5
     - 0x0000A001
     - 0x0000B002
     - 0x0000A003
   * - B1 (release 1.6)
     - 0x0000A001
     - 0x0000B002
     - 0x0000A103

A write to ``COMMAND`` flips a toggle that crosses to the core through a
synchronizer, and the core acts once on each change. The core returns the last
toggle it took as an acknowledgement, and ``STATUS`` bit 0 is 1 from the write
until that acknowledgement arrives. A write to ``COMMAND`` while it is 1 is
ignored. Tile command 1 clears the performance counters, and reduction command
1 clears the numerator N. Other codes do nothing.

The snapshot registers hold copies of core values, refreshed by a request and
acknowledge handshake about every ten ring cycles. A read returns a copy made
at most 12 ring cycles before the frame's first byte reaches the node.

.. list-table::
   :header-rows: 1

   * - Node
     - ``SNAPSHOT0``
     - ``SNAPSHOT1``
     - ``SNAPSHOT2``
     - ``SNAPSHOT3``
   * - tile
     - bit 0 halted, bit 1 sign flag, bits 24:16 PC
     - issued multiply-add operations
     - cycles in which the tile is not halted (from ``START`` until it
       reports halted)
     - cycles in which D holds an instruction
   * - reduction
     - bit 0 an action in progress
     - numerator N
     -
     -
   * - top
     - bits 3:0 halted tiles, bit 4 engine busy, bits 11:8 the command of
       the packet in progress, 0 between packets
     -
     -
     -

The counters count while ``CONTROL`` bit 0 is 1 and wrap at 2^32.

Resets
------

Each reset pin must be held low for at least eight cycles of its own clock,
with both clocks running, so that it reaches every register through the
synchronizers and the reset pipeline.

A core reset (``rst_n``) alone halts the tiles with PC 0, clears the sign flag,
empties every FIFO, the unload FIFO and the slices, refills every credit
counter, drops any DMA packet in progress, clears N and the counters, and
leaves the SRAM contents and the ring registers as they are. A ring command
that was written before or during a core reset is taken once after the reset
ends. ``rst_n`` must be applied together with the resets of the DMA channels,
the network port and the abutting clusters, so the first beat after reset is
always a header.

A ring reset (``ring_rst_n``) alone returns the ring registers to their reset
values, clears the snapshot copies and drops ring frames in flight. The core
is not disturbed. A command written before the reset reaches the ring
registers acts once, and the reset repeats or makes none.

While its logic is in reset no port accepts a transfer: ``dma_in_tready`` and
``red_in_ready`` are 0, no credit is returned, and the ring ignores
``ring_in_*``. Output valids (``dma_out_tvalid``, ``red_out_valid``,
``link_*_tx_valid``) and ``ring_out_frame`` are 0. A mesh word that arrives
while the cluster is in reset is dropped. Each synchronized reset reaches the
registers four or five edges of its clock after its pin changes (two
synchronizer stages, then the top's two pipeline registers), and every port is
ready for a transfer in the first cycle after the reset ends there.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two sources of one instruction in one bank
     - One extra D cycle for each extra word. Same word twice is one access.
   * - A bank that a source has still to read, and a W write, in one cycle
     - D holds for that cycle, and W writes.
   * - Several sources naming one link FIFO
     - Each pops one word, in the order A, B, C, all at issue.
   * - Broadcast head read and pop flag in one instruction
     - The instruction reads the head, then pops it at issue.
   * - Credit pulse and issue on one link in one cycle
     - Both count. The counter never exceeds its start value.
   * - DMA command for a running tile
     - Held until every named tile is halted.
   * - Ring command and core activity
     - The command acts in one cycle. A counter clear wins over an increment
       in the same cycle.
   * - Ring write to ``COMMAND`` while busy
     - Ignored.
   * - Returned sum while an action runs
     - ``red_in_ready`` is 0 until the action ends.
