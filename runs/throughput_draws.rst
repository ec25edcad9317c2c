Throughput over draws of the workload
=====================================

The segment goal of the Pungwe-NNE specification (Throughput) is under 35,000
cycles for one 128-point segment against 64 hypotheses, on the workload that
section describes. The figure of record had been one segment: the ``workload``
case, one draw of the scan (seed 11) and of the hypotheses (seed 3), which the
bench measures at 33,500 cycles. This record measures the same workload over
other draws. It changes no RTL, constraint or layout.

Runs
----

``draws-1`` (model): ``python3 model/throughput.py --draws 1-100``, with the
model's cycle-by-cycle simulation at ``QUEUE_DEPTH`` 32. Two sets of draws:

* the standard room, the room every top-level case uses: scan seed s and
  hypothesis seed s + 100, for s = 1 to 100;
* drawn rooms: the same floor and walls, with the four boxes (0.8 to 2.0 m a
  side, 0.8 to 1.5 m high), the four pillars and the ramp at places drawn by
  room seed 1000 + s, at least 0.5 m from the walls and 2 m from the sensor;
  scan seed s and hypothesis seed s + 100, for s = 1 to 100. The Throughput
  section names the objects but not their places.

``draws-2`` (RTL): ``tests/throughput/run_draws.sh 11 97 49 75 38 6 room:97``
builds the top-level bench with Verilator, writes each draw's case with
``model/throughput.py --write-case`` and runs the bench's ``test=workload`` on
it, which counts core cycles from the first point taken to the last score
taken and fails a segment of 35,000 cycles or more.

Results
-------

.. code-block:: none

   throughput: standard room, QUEUE_DEPTH 32: 100 draws, 31,917 to 35,699 cycles, median 33,577; 6 at 35,000 or more; the largest is scan seed 97, hypothesis seed 197 (35,699 cycles, busiest tile 16.80 slots per query)
   throughput: drawn rooms, QUEUE_DEPTH 32: 100 draws, 32,598 to 36,307 cycles, median 34,590; 29 at 35,000 or more; the largest is room seed 1097, scan seed 97, hypothesis seed 197 (36,307 cycles, busiest tile 16.12 slots per query)
   throughput: all draws, QUEUE_DEPTH 32: 200 draws, 31,917 to 36,307 cycles, median 34,040; 35 at 35,000 or more; the largest is room seed 1097, scan seed 97, hypothesis seed 197 (36,307 cycles, busiest tile 16.12 slots per query)

.. code-block:: none

   run_draws: draw 11: RTL 32906 cycles (model 32,893 cycles); bench passed
   run_draws: draw 97: RTL 35712 cycles (model 35,699 cycles); bench failed, 1 errors: ... the workload segment took 35712 cycles, not under 35000
   run_draws: draw 49: RTL 35637 cycles (model 35,625 cycles); bench failed, 1 errors: ... the workload segment took 35637 cycles, not under 35000
   run_draws: draw 75: RTL 35433 cycles (model 35,419 cycles); bench failed, 1 errors: ... took 35433 cycles
   run_draws: draw 38: RTL 35092 cycles (model 35,078 cycles); bench failed, 1 errors: ... took 35092 cycles
   run_draws: draw 6: RTL 35041 cycles (model 35,029 cycles); bench failed, 1 errors: ... took 35041 cycles
   run_draws: draw room:97: RTL 36320 cycles (model 36,307 cycles); bench failed, 1 errors: ... took 36320 cycles

In every RTL run the bench's only error is the segment goal: all 8,192 scores
matched the model's. The RTL took 12 to 14 cycles more than the model on
each of the seven draws.

.. list-table::
   :header-rows: 1

   * - Set of draws
     - Draws
     - Smallest
     - Median
     - Largest
     - At 35,000 or more
   * - standard room (model)
     - 100
     - 31,917
     - 33,577
     - 35,699 (RTL 35,712)
     - 6
   * - drawn rooms (model)
     - 100
     - 32,598
     - 34,590
     - 36,307 (RTL 36,320)
     - 29
   * - both (model)
     - 200
     - 31,917
     - 34,040
     - 36,307 (RTL 36,320)
     - 35

Cause
-----

The tile keeps the specified slot rules; the busiest tile's average slot
count depends on the scan, the hypotheses and the room, and moves between
draws by more than the 4% margin that ``QUEUE_DEPTH`` 32 leaves on the one
draw of the ``workload`` case. On the largest draws the busiest tile averages
16.1 to 16.9 slots a query, above the 16 that one query every four cycles
allows, so no queue depth brings them under 35,000 cycles: the segment is
bound by the busiest tile's own slots.

Outcome
-------

The goal is missed on the workload: 35 of 200 draws take 35,000 cycles or
more, the largest 36,320 cycles in RTL. It is listed as a miss in the README
and in ``signoff/pending``. The ``workload`` case and the bench's figure
``segment_cycles`` stay the one draw of seeds 11 and 3 (33,500 cycles), which
sign-off reads; that figure is one draw, not the goal's measure.

Not run: the RTL on the other 28 draws at 35,000 or more (the model was run on
all 200); drawn rooms beyond these 100 seeds; other ``QUEUE_DEPTH`` values on
the draws.
