Model throughput
================

The reference model was run on the throughput workload of the Pungwe-NNE
specification (Throughput) with ``python3 model/throughput.py``. The workload
is one 128-point segment in strided azimuth order against 64 hypotheses, on
the synthetic room map described in the test cases' README. The script counts
search slots per query and simulates the segment cycle by cycle, with 2-cycle
links and credit returns, 4 router credits and 2 result credits per tile. The
one-quadrant run puts all 128 points in tile 0's quadrant and is the worst
case, not the goal.

Cause
-----

The first run averaged 16.41 slots per query on the workload and 16.89 on the
busiest tile, against a budget of 16. The ``min_sq`` bound only fell on a push
and never rose on a pop, so a search kept popping entries that lay outside
its radius. With an exact minimum the average was 15.06. A finished context
also waited for the result sender before it took a new query, which cost one
slot per query. No queue depth up to 64 brought the segment under 35,000
cycles.

Change
------

The tile was redesigned as described in the specification (Stack entry, Stack,
Queue, contexts and results). A stack entry holds ``a`` saturated to 2047 and
a ``below`` field, the distance code of the smallest ``a`` beneath it. The
per-context ``min_a`` register is restored from ``below`` on each pop, so the
bound rises again as entries leave. A context that ends its search writes its
own result register and takes a new query in its next slot.

Results
-------

.. code-block:: none

   throughput: workload: 8192 queries searched, 15.06 slots per query, 15.06 with the exact minimum, 17.94 at two lanes
   throughput: workload: tile 3 2069 queries, 15.73 slots per query, 32,545 slots
   throughput: workload: QUEUE_DEPTH 8 35,774 cycles (35,774 with the exact minimum), 0 slots held by a full result register
   throughput: workload: QUEUE_DEPTH 16 34,470 cycles (34,470 with the exact minimum), 0 slots held by a full result register
   throughput: workload: QUEUE_DEPTH 32 33,487 cycles (33,487 with the exact minimum), 0 slots held by a full result register
   throughput: one quadrant: 8192 queries searched, 14.93 slots per query, 14.93 with the exact minimum, 17.83 at two lanes

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slots per query, workload
     - 16.41
     - 15.06
   * - Slots per query, exact minimum
     - 15.06
     - 15.06
   * - Slots per query, busiest tile (tile 3)
     - 16.89
     - 15.73
   * - Slots per query, one quadrant
     - 16.33
     - 14.93
   * - Slots per query, two lanes
     - 19.29
     - 17.94
   * - Segment cycles, QUEUE_DEPTH 8
     - 39,761
     - 35,774
   * - Segment cycles, QUEUE_DEPTH 16
     - 38,771
     - 34,470
   * - Segment cycles, QUEUE_DEPTH 32
     - 38,021
     - 33,487
   * - Segment cycles, one quadrant
     - 142,154
     - 122,526

The restored bound now matches the exact minimum to two decimals. None of the
8,192 workload results and none of the one-quadrant results changed, because
saturation and code rounding only make pruning more conservative. In the tile
cases only ``slots.hex`` changed. A ``QUEUE_DEPTH`` of 32 leaves the segment
4.3% under 35,000 cycles, and 16 leaves only 1.5%. Of the other depths that
were tried, 24 gives 33,908 cycles (3.1%) and 64 gives 32,797. The limit is
the busiest tile, whose 32,545 slots bound the segment from below, and the
in-order router, which stops while its head query waits for a credit of its
own tile.

The simulation is the model's own estimate and has not been compared with the
RTL. No context waited on a full result register in any run, so that stall is
unexercised here.

Every figure here is of one draw of the workload, the workload case. Over
200 draws the segment goal is missed (``throughput_draws.rst``, runs
``draws-1`` and ``draws-2``).
