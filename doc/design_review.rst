Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below came
with a failing case. The plan was fixed before the specification was written,
and each row names the test or run that covers the fix. Rows S1 to S5 come
from a second reading of the plan against the requirements, after the
specification was written.

Bench runs are named by their plusargs (``test=NAME``) in the top-level
testbench; model runs by the command that makes them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A query descends 1, 2, 5 and on to 170 and pushes 171. Backtracking into
       171 needs its split record, which was read with word 85 and not kept,
       and a 28-bit stack entry has no room for it.
     - serious
     - A descend reads the word that holds the current node and compares after
       the read, so an entry needs only its node index.
     - bench ``test=search`` (backtracking case, nearest point found only
       after a pop), scores compared with the model
   * - R2
     - Results for hypothesis 12 arrive at t and t+1. Both read the old sum
       before the first write lands, so one is lost.
     - serious
     - Forwarding from the adder to a following result of the same hypothesis
       and bank.
     - bench ``test=search`` (a group of four outside-map points gives four
       results for one hypothesis in consecutive cycles, with one and with
       both banks in use)
   * - R3
     - A segment followed by a pause never releases its scores, and a
       126-point segment leaves two points waiting for a full group.
     - serious
     - A last-of-segment bit closes a partial group and rides on the last
       query; the segment tracker closes the segment once that query is
       routed and nothing of its parity is outstanding.
     - bench ``test=segments`` (a segment followed by idle input, segments of
       1, 126 and 129 points)
   * - R4
     - With a 0.5 m truncation radius as the starting radius, a floor point
       0.6 m away with a vertical normal (point-to-plane distance 0) is
       rejected and the query scores the full truncation.
     - serious
     - The search starts at the largest radius and only the score is
       truncated.
     - bench ``test=search`` (floor case from the model)
   * - R5
     - Every descend pushes, so a query that never backtracks pops eight
       entries one a slot and costs 16 slots, and a backtrack about 19.
     - serious
     - Two entries per pop, the last pushed entry cached, pushes only inside
       the best radius, and the smallest plane distance beneath each entry
       stored in the entry, so that one compare ends the search. The first
       model run, with a single lower-bound register instead, gave 16.41 slots
       per query, and the stack entry was redesigned before the tile RTL was
       finished.
     - model slot count before the tile RTL (``python3 model/throughput.py``),
       bench ``test=workload`` (``FIGURE segment_cycles``)
   * - R6
     - A descend loses its split-node read to a fill write but still pushes,
       and its repeat pushes the same child again.
     - minor
     - An operation that loses any access has no effect and is repeated
       whole in the context's next slot.
     - bench ``test=fill_search`` (a burst into a tile's split-node RAM during
       a search, scores compared with the model)
   * - R7
     - Segment A waits on ``score_ready`` low, a one-point segment B ends, and
       segment C of A's parity adds into A's unsent sums. After a core reset
       in mid-segment the bank keeps partial sums.
     - serious
     - A bank is busy from its segment's first query until its last score has
       left and a new segment's first query waits for it. Written bits,
       cleared by the core reset and as each score leaves, make a segment's
       first result write.
     - bench ``test=segments`` (back-to-back one-point segments with
       ``score_ready`` held low), ``test=traffic_reset`` (reset in mid-segment,
       then a full segment)
   * - R8
     - With ``rst_n`` asserted alone at beat 3 of a burst, ``fill_stall`` stays
       low and beats 4 to 8 are taken and lost, and two more may arrive after
       the stall.
     - serious
     - Each reset is synchronized into both clocks, ``fill_stall`` is high
       during either reset, the queue is empty from the third fabric cycle
       after the stall, and lost beats are reported (see S5).
     - bench ``test=fill_reset`` (a reset of each domain alone at each beat
       of a burst, with two trailing beats)
   * - R9
     - A register read waits on the core domain with ``ahb_hreadyout`` low,
       ``rst_n`` clears the crossing, and the bus hangs.
     - serious
     - The slave ends any access waiting on the core domain with the
       two-cycle ERROR response when the core reset is seen.
     - bench ``test=register_reset`` (a core reset in each cycle of a register
       read's and a register write's crossing)
   * - R10
     - A point 400 m out under a 150 m translation wraps to -474 m and is
       searched in the wrong tile.
     - minor
     - The transform saturates and flags the query, and the router scores it
       as truncated without a search.
     - bench ``test=search`` (points beyond the map edge on each axis)
   * - R11
     - Budgets of a quarter, a half and a quarter of the period across a
       partition boundary leave nothing for uncertainty, derate, setup and
       skew.
     - serious
     - 235 ps on each side of a partition pin and 529 ps between the pins,
       leaving about 175 ps of margin; a longer link gets a pipeline stage.
     - partition SDC port budgets; flat timing across the levels at the slow
       corner (after routing)
   * - R12
     - Both leaf RAMs on the tile's west edge need 168 um of a 97 um tile, and
       side by side one RAM's pins face the other's blockage.
     - serious
     - The leaf RAMs face each other across the lanes, one mirrored on the
       west edge and one unmirrored east of the lanes.
     - tile floorplan script, held by the floorplan check in CI (orientation,
       pin sides)
   * - R13
     - Two 97 um tiles and a 10 um channel need 204 um in the north row, so
       the drawn notch is too wide.
     - serious
     - The outline is redrawn with a 105 x 97 um notch.
     - top floorplan script, outline rederived after the first synthesis
   * - S1
     - Both banks of hypothesis 60 share one 64-bit word. A result of bank 0
       and one of bank 1 reach the table in adjacent cycles; the second reads
       the word before the first write lands and, without forwarding across
       banks, writes back the stale half.
     - serious
     - Each write uses the table's write mask to change only its own half.
     - bench ``test=segments`` (segment A with one point in a tile, segment B
       with one point outside the map, swept over 16 delays)
   * - S2
     - ``rst_n`` falls just before a clock edge. With asynchronous assertion
       the reset reaches some flops before the edge and others after it, so
       a fill writer keeps its write enable while its address clears and
       overwrites the root node.
     - serious
     - The pin clears each synchronizer's second flop asynchronously, and
       release passes both flops. The port handshakes are gated by the
       synchronized resets. The partitions register the reset once, and at
       the top no address or data register that feeds a macro has a reset,
       so the partly reset edge can only drop or pass a whole write. The AHB
       slave and the register block take the other clock's reset, where they
       use it as an enable, at the edge after it falls. A first fix that
       synchronized the assertion too let a power-on state of ones send two
       scores during the reset.
     - bench port rules from the first edge after a pin falls, in every run
       and at power-on; ``test=traffic_reset``, ``test=fill_reset`` and
       ``test=register_reset`` (resets at every cycle offset); gate-level
       power-on from all ones; crossing check in sign-off
   * - S3
     - One point of each group costs 24 slots and the others 12, rotating over
       the tiles. Every tile averages 15 slots, but in-order routing blocks on
       the slow tile and a segment takes over 36,000 cycles.
     - serious
     - The model simulates in-order routing with credits and queue depths and
       sets ``QUEUE_DEPTH`` from segment cycles.
     - ``python3 model/throughput.py``, bench ``test=workload``; over draws
       of the workload ``python3 model/throughput.py --draws 1-100`` and
       ``tests/throughput/run_draws.sh``, where 35 of 200 draws miss the goal
   * - S4
     - After a pop the register that holds the smallest plane distance on the
       stack still holds the popped value, so the search ends later than the
       model's count assumed.
     - minor
     - Each stack entry carries the smallest plane distance beneath it as an
       8-bit code that rounds down, and a pop restores the context's
       ``min_a`` register from it. The plane distance is saturated at 32 m to
       make room in the 28-bit entry.
     - ``python3 model/throughput.py`` (slot counts before and after, against
       the exact minimum)
   * - S5
     - Beats 0 to 5 of a burst are lost across a core reset, ``fill_stall``
       falls, and the master continues with beats 6 and 7 without knowing.
     - serious
     - ``STATUS.FILL_LOST`` is set by either reset and the master repeats the
       whole fill; held beats in the fill writers are cleared by the reset.
     - bench ``test=fill_reset``
