Pungwe-NNE interface
====================

This page gives what you see at the ports and registers of ``pungwe_nne`` and
of its two partitions, fully enough to verify the block from. Field formats
(points, poses, queries, split nodes, leaf points, results) are in the
specification (*Pungwe-NNE specification*, Data formats).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 425 MHz, asynchronous to ``clk``
   * - ``fabric_rst_n``
     - in
     - 1
     -
     - south
     - fabric reset, active low
   * - ``point_valid``
     - in
     - 1
     - ``clk``
     - west
     - a sensor point is offered
   * - ``point_ready``
     - out
     - 1
     - ``clk``
     - west
     - the point is taken in a cycle with both high
   * - ``point_data``
     - in
     - 64
     - ``clk``
     - west
     - sensor point
   * - ``score_valid``
     - out
     - 1
     - ``clk``
     - notch
     - a score is offered
   * - ``score_ready``
     - in
     - 1
     - ``clk``
     - notch
     - the score is taken in a cycle with both high
   * - ``score_data``
     - out
     - 32
     - ``clk``
     - notch
     - score of the next hypothesis
   * - ``fill_valid``
     - in
     - 1
     - ``fabric_clk``
     - south
     - a fill beat is sent
   * - ``fill_addr``
     - in
     - 16
     - ``fabric_clk``
     - south
     - beat address (see Fill address map)
   * - ``fill_data``
     - in
     - 64
     - ``fabric_clk``
     - south
     - beat data
   * - ``fill_stall``
     - out
     - 1
     - ``fabric_clk``
     - south
     - the master must stop sending within two cycles
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - south
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - south
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - south
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - south
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - south
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - south
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - south
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - south
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - south
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - south
     - read data
   * - ``scan_enable``
     - in
     - 1
     - both
     - south
     - scan shift
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 12
     - both
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - south
     - chain outputs

Scan chains 0 and 1 run through tile 0, 2 and 3 through tile 1, 4 and 5
through tile 2, 6 and 7 through tile 3, 8 and 9 through the transform, 10
through the top's ``clk`` flops and 11 through its ``fabric_clk`` flops. In
``func`` mode ``scan_out`` carries no function.

Points
------

A point is taken in each cycle where ``point_valid`` and ``point_ready`` are
both high. ``point_valid`` may fall, and ``point_data`` change, before the
point is taken. Deliver a segment's points in strided azimuth order, so that each
group of four falls in four different quadrants, because the throughput
figure rests on it. Set bit 54 on the last point of a segment. Segments of any
length from one point up are accepted, one after another without a gap.

Scores
------

When a segment closes, its 64 scores leave in hypothesis order, one in each
cycle where ``score_valid`` and ``score_ready`` are both high. A score is the
sum over the segment's points of ``min(distance, TRUNC)``, saturated at
2\ :sup:`32` - 1, where a point outside the map counts as ``TRUNC``. Scores of
successive segments leave in segment order. ``score_valid`` stays high and
``score_data`` stable until the score is taken.

Fill port
---------

The fill port follows stall/valid flow control: a beat is taken in every
cycle with ``fill_valid`` high, and up to two beats may still arrive after
``fill_stall`` rises. ``fill_stall`` is registered and rises when the fill
queue is half full (four of eight beats). A master sends eight-beat bursts and
stops within two cycles of ``fill_stall``.

Fill address map
~~~~~~~~~~~~~~~~

``fill_addr`` is a beat address. Bits 15:12 select the partition.

.. list-table::
   :header-rows: 1

   * - ``fill_addr[15:12]``
     - ``fill_addr[11:9]``
     - Offset bits
     - Macro
     - Beats
   * - 0 to 3 (tile n)
     - 0
     - [6:0] word
     - split-node RAM, 128 x 64
     - 1
   * - 0 to 3
     - 1
     - [8:1] word, [0] beat
     - leaf RAM A, 256 x 128
     - 2
   * - 0 to 3
     - 2
     - [8:1] word, [0] beat
     - leaf RAM B, 256 x 128
     - 2
   * - 0 to 3
     - 3
     - [5:0] word
     - stack RAM 0, 64 x 28 (data bits 27:0)
     - 1
   * - 0 to 3
     - 4
     - [5:0] word
     - stack RAM 1, 64 x 28 (data bits 27:0)
     - 1
   * - 4 (transform)
     - any
     - [7:2] word, [1:0] beat
     - pose table, 64 x 256
     - 4
   * - 5 (top)
     - any
     - [5:0] word
     - likelihood table, 64 x 64
     - 1

Offset bits that the table does not name are ignored.

Beat ``k`` of a word carries its bits ``64k + 63 : 64k``. Other addresses are
ignored. A word is written when its last beat arrives, from the beats held for
it since, so send the beats of a word in order, lowest first. Each partition
holds the beats of one word at a time, so beats for other partitions may come
between the beats of a word, but within one partition a word's beats must not
be interleaved with another word's. The fill reaches
every macro. Writes to the stack RAMs and the likelihood table set their
contents to a known state for memory test and scan. They never change a
result, because the stack depth and the written bits decide what is read, and
they must be made while no segment is open.

A fill beat reaches its macro a fixed number of core cycles after the fabric
side has taken it, while no reset is in progress. Read ``STATUS.FILL_IDLE``
before starting points that depend on a fill.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Every transfer is a 32-bit
access; ``ahb_hsize`` is ignored. Registers live in the core domain, so each
access waits with ``ahb_hreadyout`` low until the core domain has answered.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``STATUS``
     - 0 ``FILL_LOST``
     - read, write 1 to clear
     - 1
     - set by either reset: fill beats may have been lost, so repeat the
       whole fill from its first beat
   * -
     -
     - 1 ``BANK0_BUSY``
     - read
     - 0
     - bank 0 holds a segment whose scores have not all left
   * -
     -
     - 2 ``BANK1_BUSY``
     - read
     - 0
     - as bit 1, for bank 1
   * -
     -
     - 3 ``FILL_IDLE``
     - read
     - 1
     - the fill queue is empty and every taken beat has been written,
       counting every beat taken at or before the edge of the read's address
       phase
   * - 0x004
     - ``TRUNC``
     - 23:0
     - read, write
     - 0x038400
     - truncation of the squared point-to-plane distance
   * - 0x008
     - ``SEGMENTS``
     - 15:0
     - read
     - 0
     - segments whose scores have all left, modulo 2\ :sup:`16`

Other offsets read as zero and ignore writes, with an OKAY response. Unused
bits read as zero. Change ``TRUNC`` only while no segment is open; a write
during a segment applies to the results merged after it reaches the core
domain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A fill write and a search access to one macro in one cycle
     - The fill write is made. The search operation has no effect and is
       repeated whole in the context's next slot. Results are those of the
       map as written at each access.
   * - A fill write and the transform's pose read in one cycle
     - The fill write is made and the pose read is repeated in the next cycle.
   * - Two fill beats to one word
     - Applied in arrival order; the last write stays.
   * - Two results for one hypothesis and bank, in any cycles
     - Both are added. The order is free, because a saturating sum of
       non-negative values does not depend on it.
   * - Results for the two banks of one hypothesis, in adjacent cycles
     - Each writes only its own half, so neither changes the other.
   * - The score drain and a result, for the table's read port
     - The result is served first; the drain reads in a free cycle.
   * - A new segment's first query and a bank still busy with the previous
       segment of that parity
     - The router holds the query, and the queries behind it, until the
       bank's last score has left.
   * - An AHB register access and a core reset
     - An access waiting on the core domain when ``rst_n`` is asserted, or
       started while the core domain is in reset, ends with the two-cycle
       ERROR response. A write then has no effect. An access that the core
       domain has answered before ``rst_n`` falls ends with OKAY, a read with
       the value from before the reset.
   * - Fill beats and either reset
     - ``fill_stall`` is high while either reset is in progress. Beats not yet
       written to a macro when a reset starts are lost, including the two
       that may follow ``fill_stall``, and ``STATUS.FILL_LOST`` is set.

Resets
------

Hold ``rst_n`` and ``fabric_rst_n`` each low for at least 10 cycles of
``fabric_clk`` (23.5 ns, or 20 cycles of ``clk``) with both clocks running.
That covers the two-flop synchronizer into each clock, the partition's reset
register, the two fill beats that may follow ``fill_stall`` and the clearing of
the fill queue, which is empty from the third fabric cycle after ``fill_stall``
rises.

The port handshakes follow a reset pin without waiting for a clock edge.
``point_ready`` and ``score_valid`` fall as soon as ``rst_n`` falls, and
``fill_stall`` rises as soon as either pin falls, also from a power-on state.
They stay so until the release has passed the synchronizers and the logic
behind the port.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Ports meanwhile
   * - ``rst_n`` alone
     - every core-domain flop: queries, contexts, results, the segment
       tracker, the written bits, held fill beats, the core side of the fill
       FIFO and of the register crossing; in the fabric domain, the fill
       FIFO's write side. ``STATUS.FILL_LOST`` is set. Memory contents stay.
     - ``point_ready`` and ``score_valid`` low, ``fill_stall`` high, AHB
       transfers end with ERROR
   * - ``fabric_rst_n`` alone
     - the AHB slave and the fill FIFO's write side; in the core domain, the
       fill FIFO's read side and the register crossing. ``STATUS.FILL_LOST``
       is set. Points, searches and scores go on.
     - ``fill_stall`` high; the AHB bus is in reset, so the master issues
       only IDLE transfers, and the slave drives ``ahb_hreadyout`` high with
       OKAY from the first ``fabric_clk`` edge after the pin falls, whatever
       access was under way
   * - both
     - all of the above
     - all of the above

Accesses may start in the first cycle after a reset has been seen to end: a
point is offered at once and is taken when ``point_ready`` rises, and an AHB
transfer in the first fabric cycle after ``fabric_rst_n`` rises is answered
normally, or with ERROR while the core domain is still in reset.

Partition ports
---------------

Partitions talk over credit links. A sender holds a credit counter, reset to
the depth of the receiver's buffer. It may raise ``valid`` only while the
counter is not zero, and each cycle with ``valid`` high moves one item and
takes one credit. Each cycle with ``credit`` high gives one back. Every
partition port is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - Link
     - Signals
     - Buffer (credits)
   * - transform to top
     - ``query_valid``, ``query_data[56:0]``, ``query_credit``
     - router input, 4
   * - top to tile
     - ``query_valid``, ``query_data[56:0]``, ``query_credit``
     - tile query queue, ``QUEUE_DEPTH``
   * - tile to top
     - ``result_valid``, ``result_data[30:0]``, ``result_credit``
     - top result buffer, 2
   * - top to partition
     - ``fill_valid``, ``fill_addr[11:0]``, ``fill_data[63:0]``
     - none: fill always has priority

``search_tile`` ports: ``clk``, ``rst_n``, ``scan_enable``, ``test_mode``,
``scan_in[1:0]``, ``scan_out[1:0]``, the top-to-tile query link (inputs
``query_valid``, ``query_data``; output ``query_credit``), the tile-to-top
result link (outputs ``result_valid``, ``result_data``; input
``result_credit``) and the fill link (inputs).

``pose_transform`` ports: ``clk``, ``rst_n``, ``scan_enable``, ``test_mode``,
``scan_in[1:0]``, ``scan_out[1:0]``, ``point_valid``, ``point_data[63:0]``,
``point_ready``, the transform-to-top query link (outputs ``query_valid``,
``query_data``; input ``query_credit``) and the fill link (inputs).

A partition's ``rst_n`` is the top's synchronized core reset. The partition
registers it once; in ``test_mode`` that register is bypassed.
