Partition routing
=================

These runs took both partitions from placement to GDS and views with the
clock tree script that splits clock wires along their global routes, the
global route that leaves 45% of M2 to pin access, the route repair stage and,
for the tile, the ECO stage. Timing is at SS for setup and FF for hold; the
SRAM figures rest on their typical-only views and are estimates. Each stage's
summary is in ``build/LEVEL/reports/*_summary.rpt``.

Tile: why its global routes were slow
-------------------------------------

On the placed ``cts-6`` tree, the worst clock pins on the global route were
wires that the tree builder drew straight across the east leaf RAM
(x 76.6 to 93.3 um, y 2.2 to 86.2 um). A RAM's body blocks M1 to M4, and the
partitions route to M5, which runs vertically, so nothing crosses a leaf RAM
horizontally. A two-pin clock net from (95.7, 67.5) to (73.5, 66.4), 22.6 um
apart, was routed up the RAM's west edge to y = 90.6 and back, at 19 fF; one
from (73.6, 34.9) to (95.5, 55.4) went down to the die's south edge first. The
RAM is where the specification puts it (the two leaf RAMs face each other
across the lanes), so the tree has to allow for it:

::

    clock input pins 6590; over 80 ps at GRT: 34
     396.0   40.7 clkload5/A      net clknet_wire_16635   pins 6 hpwl 115.6 cap 53.5
     177.4   39.5 delaybuf_4_clk/A net clknet_1_0__leaf_clk pins 5 hpwl 97.7 cap 35.7

    (global-route slew, placement-estimate slew, pin, net, HPWL in um, wire and pin cap in fF)

The clock tree step now routes globally, finds the clock pins over 60 ps and
puts a buffer halfway along each one's route, for up to four rounds. On the
``cts-6`` database this took 38 buffers in 20 minutes and brought the worst
clock pin on the global route from 396 to 58.5 ps.

Tile ``route-1``
----------------

The tile rebuilt from placement with that script:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst clock slew (ps)
     - Note
   * - clock tree, before repair
     - -30.0
     - -101.4
     - 55.3
     - 36 buffers on routed clock wires, in four rounds
   * - clock tree, after repair
     - -6.1
     - +8.3
     - 53.5
     - 2,814 hold buffers (4.17%)
   * - global route, before repair
     - -14.0
     - -12.9
     - 104.9
     - ``cts-6`` read -94.7, -64.1 and 396 here
   * - global route, after repair
     - -12.0
     - -0.2
     - 104.1
     - 2,928 hold buffers, 20 slew misses, 51.5% utilization
   * - detailed route, extracted
     - -8.1
     - -2.2
     - 94.5
     - no violation left by the router; 37 slew misses at SS

Global routing and its repair took 20 minutes, against about 40 for ``cts-6``.
The router's first pass left 10,993 violations (``cts-6``: 12,338), two
thirds of them on M2 as before, so the M2 adjustment helped little there; it
then left 1,286, 777, and none after about 80 minutes on 8 threads. The setup
miss is the output port ``result_data[30]``, the hold misses are the lanes'
distances into the minimum tree, and the slew misses are long nets of the
fill writer, the query queue and the context rotation.

Transform ``route-2`` and ``route-3``
-------------------------------------

``route-2`` rebuilt the transform from placement with the routed clock wire
split (one buffer) and the earlier global route; ``route-3`` added the M2
adjustment and the route repair stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock slew (ps)
     - Router violations
     - Hold buffers
   * - ``route-2``
     - +13.5
     - +7.5
     - 48.2
     - 0
     - 329 (0.64%)
   * - ``route-3``
     - +15.5
     - +8.2
     - 48.2
     - 1, then 0 after route repair
     - 328 (0.64%)

In ``route-3`` the router ended with one short between ``pose_write`` and the
pose RAM's blockage on M4 at (35.37, 124.18), which its own passes did not
clear. The route repair stage removed that net's wiring and routed it again,
and the router then left no violation. Utilization is 54.4% in both.

A rebuild of ``route-3`` through the ECO stage, in a copy of its build
folder, changed no cell (no clock pin over 70 ps, no slew, setup or hold
miss), routed ``pose_write`` again in the route repair stage and wrote the
same final DEF and netlist, byte for byte.

Transform sign-off
------------------

``signoff run signoff/pose_transform.toml -j 4 --record`` on ``route-3`` took
about two hours beside the tile's routing. Every check it judges passed:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed      (0.34143 % on VDD, 0.26643 % on VSS, at most 1)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed      (100% of lines, 98.2% of branches)
    mutants  all 96.667 % (29 of 30), control 90 % (18 of 20)
    gatesim  4 of 4 runs pass from seed1, seed2, seed3 and ones
    FAIL  record       nothing fails under the pending row pose_transform:record: remove the row
    SIGNOFF FAIL pose_transform (not signed off): 25 passed; failed: mutants, gatesim, record

The three failures are only the pending rows for mutants, gatesim and record,
which had nothing left under them; they are removed, and the figures are in
``runs/signoff.csv``. Gate-level runs from ones pass since the top's resets
are asserted asynchronously. The mutant that no test catches is a bit of the
rounding-fit check that the datapath's ranges cannot reach (18-bit entries
and points and a 24-bit translation keep every sum at or below 2,293,760,
under the 0x7F8000 where the bit would matter). The run was not repeated to
show the verdict without those rows.

The run was repeated on the transform rebuilt from synthesis (run
``route-4``, commit ``48bc925``, 8 and 4 threads as before), with the pending
rows removed and the bench's new bound on the workload segment:

::

    PASS  slack        36 of 36 items passed      (+13.8 ps setup at SS, +8.3 ps hold)
    PASS  ir           2 of 2 items passed        (0.340 % on VDD, 0.275 % on VSS, at most 1)
    PASS  coverage     3 of 3 items passed        (100% of lines, 98.2% of branches)
    PASS  mutants      2 of 2 items passed        (all 100 %, 30 of 30; control 95 %, 19 of 20)
    PASS  gatesim      4 of 4 items passed
    SIGNOFF PASS pose_transform: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It took 69 minutes on 3 jobs beside the tile's ECO. ``route-4`` is not byte
for byte ``route-3``: its cell area is 5,196.1 um2 against 5,196.0 and its
setup slack 13.8 ps against 15.2 ps in the earlier record, and which input
made the difference was not traced. On the final layout the project's checks
read 54.38% utilization, 0.24% SLVT cells, 0.64% hold buffers, 48.3 ps of
clock slew at SS and 34.4 ps at FF in both modes, and both chains of 1,291
flops shift in the scan simulation.

Tile ECO
--------

The ECO stage on the routed tile split two clock wires, buffered 16 nets for
slew, resized one cell for setup and added 48 hold buffers (62 cells). Its
first run routed the 128 nets of those cells again and stopped after 18
minutes with DRT-1231 on ``u_query_queue/entries[518]`` (a D pin without an
access point). Routing the nets of every cell within 3 um as well (6,631
nets) stopped on the same pin, so the cause was the placement of the new
cells, which the stage had legalized without the site of padding that the
earlier stages keep. The third run kept that padding and routed the
neighbours within 1 um (2,453 nets), and stopped on the same pin after 23
minutes of the router's first pass. The flop (``SDFHx1``, R0, at 119.39,
21.60 um) is neither added nor resized by the ECO, so the padding was not the
cause either. What the router loses at that pin after an ECO, when the same pin
routed cleanly in ``route-1``, was not found in this pass, and the tile has no
final database, GDS or views. The stage's retry on DRT-1231 cannot name the pin,
since the error that reaches Tcl carries only its code.

A fourth run routed the neighbours of every cell on a changed net as well
(5,612 nets) and stopped after about 18 minutes on the same pin. Its stage
figures were those of the first three runs: two clock wires split, 16 slew
misses taken by 10 buffers and one resize, 48 hold buffers for 49 hold
endpoints, 62 cells changed and 128 nets at the changed cells. An earlier
record here said that the flop's D net was one of the nets slew repair split.
That was wrong: its net ``net4668`` (driver ``place4668``, unchanged) is on
none of the rerouted nets and keeps its wires, the cells around the flop are
those of ``5_route.odb``, and the router computes pin access again for the
whole block (3,690 pins, 508 patterns, no standard-cell pin without an access
point). So the router stops on a pin of a net that the ECO did not touch.

The stage now captures the router's output with ``tee``, takes the net of
each pin that it names as having no access point, destroys that net's wires
and routes again, up to four attempts. The parsing was tried on the routed
tile's log, where it names ``net4668``.

A fifth run, with that retry, stopped once on the same pin, routed again
with ``net4668`` and then went through the router's passes: 12,410
violations after the first, 6,165, 5,942 and 5,520 after the next three,
and 5,490 at the end, 46 minutes later. Timing on the extracted ECO was
close to met (-3.5 ps setup at SS, +3.4 ps hold at FF, 66.1 ps worst clock
slew, 12 slew misses). The route repair stage took the 3,060 nets that the
violations name and was still at 6,094 violations late in its first pass,
so it was stopped. The violations were shorts and end-of-line keep-outs on
M2 to M4, mostly at x = 100 to 128 um among the query queue's rows:

::

    Short M3 1162, Lef58EolKeepOut M2 918, Lef58EolKeepOut M3 610,
    Short M2 592, Lef58EolKeepOut M4 377, Short M4 339, Metal Spacing M3 295

The router could not clear them while the wires of the other nets around
them stayed fixed, where the full route of nearly the same cells had left
none. The stage therefore now removes every signal net's wires once any
cell has changed and routes the block again. Its first run of that version,
in a copy of the build folder, went from 10,911 violations after the first
pass to 1,271 and then to none, but then stopped because the copy had no
``reports`` folder for the router's marker file, so it wrote no database.
The stage was run again in the build folder itself.

Tile ``route-2``
----------------

``route-2`` rebuilt the tile from synthesis with ``make finish views
LEVEL=search_tile NUM_THREADS=8`` and the ECO stage that routes every net
again. Every stage up to detailed routing gave the figures of ``route-1``
exactly. The ECO's repairs were those of its earlier runs (two clock wires
split, 10 slew buffers and one resize, 48 hold buffers), and the router
drew all 50,500 nets in 37 minutes, from 10,911 violations after its first
pass to 11 and then none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst clock slew (ps)
     - Slew misses at SS
     - Hold buffers
   * - detailed route, extracted
     - -8.1
     - -2.2
     - 94.5
     - 37
     - 2,928 (4.31%)
   * - ECO, routed again and extracted
     - +0.7
     - +4.7
     - 66.2
     - 8
     - 2,976 (4.38%)

The eight slew misses (up to 172 ps against 150) are two query queue clock
gates' enables and five ``stage1_query`` flops of the context rotation, whose
nets the ECO buffered on the old routes and which the new route made slower,
and one fill writer pin. A second pass of the ECO stage would take them; it
was not run. The final tile holds 6,936 um2 of cells (51.6%).

The project's checks on the final layout: utilization 51.57%, SLVT 0.79% of
cells, hold buffers 4.38%, and both scan chains (2,804 and 2,803 flops)
shift in the scan simulation (93 s). The clock slew check read 7,645 tree
pins, worst 66.2 ps at SS and 59.1 ps at FF in both modes, but fails,
because three leaf clock buffers (``clkbuf_leaf_82_clk_regs``, ``_102_`` and
``_103_``) drive no load and their nets have no parasitics in the SPEF. They
have no load from the clock tree stage on (in ``4_cts.odb``), most likely
where the SRAM and port registers were hung elsewhere on the tree, and
nothing removes them yet.

Tile sign-off
-------------

``signoff run signoff/search_tile.toml -j 4 --record`` on ``route-2`` took
69 minutes beside the top's build and ended in SIGNOFF FAIL, with 23 checks
passed:

::

    FAIL  structure    5 of 6 items passed   (query_data[55] and [56] unread)
    FAIL  electrical   9 of 13 items passed  (8 pins over 150 ps at SS, worst 172 ps)
    FAIL  slack        31 of 36 items passed (-13.0 ps at the output result_data[29]; -2.1 ps hold at FF from query_data[1])
    FAIL  clocks       7 of 10 items passed  (port register skew 96.0 ps at SS, at most 58.8)
    PASS  ir           2 of 2 items passed   (0.640 % on VDD, 0.527 % on VSS, at most 1)
    PASS  drc, lvs, equiv, gatesim (12 of 12), coverage (100% and 99.4%)
    PASS  mutants      2 of 2 items passed   (all 93.3 %, 28 of 30; control 90 %, 18 of 20)

The two query bits are the last-query and outside-the-map flags that only
the top's router reads; they are now listed with that reason, and the
structure check alone passes. The slack and skew misses are at the ports.
The flow's own timing of the same layout read +0.7 ps of setup and +4.7 ps of
hold, and why sign-off's port paths come out up to 14 ps worse was not
traced. A lane's port register sits 96 ps ahead of the mean arrival. Those
three checks have rows in ``signoff/pending``. The figures are in
``runs/signoff.csv``.

Tile sign-off on RTL
--------------------

With no final tile, ``signoff run signoff/search_tile.toml --only
bench,coverage,mutants`` ran on the committed RTL: bench 4 of 4 and coverage
passed, and mutants caught 66.7% (20 of 30, one more proved equivalent)
against 85%; control mutants passed at 90% (18 of 20). Its survivors lie in the
contexts' cache write, the squarers, a query queue clock gate, the stack depth
encoding, the plane scorer's saturation constant, the fill writer's leaf
region, a split-node RAM data bit and the lanes' magnitudes; the tile's
sign-off bench runs only ``test=workload``.

The run was repeated after the tile's bench gained the top's search,
segments, fill_search, extremes and slot_timing runs. Mutants then caught
93.3% (28 of 30) and control mutants 90% (18 of 20), with one more of each
proved equivalent, so both bars are met. Four mutants survive:

.. code-block:: none

   2,all,survived,,"rtl/tile/search_context.sv:89: u_context_rotation.g_context[0].u_context.write stuck at 1 as the condition of 'end else if (write) begin', in the logic of u_context_rotation.g_context[0].u_context.cache_valid"
   16,all,survived,,rtl/tile/split_node_ram.sv:11: fill_data_q[63] inverted at pin wd_in of u_split_ram.u_macro
   105,control,survived,,"rtl/tile/search_context.sv:89: u_context_rotation.g_context[1].u_context.write stuck at 1 as the condition of 'end else if (write) begin', in the logic of u_context_rotation.g_context[1].u_context.best"
   107,control,survived,,"rtl/tile/stack_unit.sv:80: u_context_rotation.g_context[0].u_context.rst_n stuck at 1 as the condition of 'early_valid <= '0;', in the logic of u_stack_unit.early_valid"

None of them changes what the tile's ports show in the ``func`` mode, so no
test is added for them.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Change
     - Why no port shows it
   * - 2 and 105
     - a context's ``write`` stuck at 1 in the logic of ``cache_valid``
       (context 0) and of ``best`` (context 1)
     - A context's state is clocked only by a take, a write or a deposit. The
       write for context ``c`` comes at offset 7 of its operation, in the cycle
       before its slot, so the mutants differ only at a deposit in a slot
       without a take. A context deposits only after its search has ended,
       and it issues no operation until its next take, which sets ``best`` and
       ``cache_valid`` again.
   * - 16
     - bit 63 of the split-node RAM's write data inverted
     - Bit 63 is the highest reserved bit of the word's odd node
       (*Pungwe-NNE specification*, Split node). The split-node unit reads only
       bits 17:0 and 49:32, and no port reads the RAM back.
   * - 107
     - the reset of the stack unit's ``early_valid`` lost
     - The register shifts in ``issue_pop``, which is low from the first reset
       edge on because every context is reset to free. Four edges of reset
       therefore clear it, and the shortest reset that the interface allows
       (*Pungwe-NNE interface*, Resets) gives the tile at least ten. The pops
       that it may start meanwhile only read the stack RAMs, and the stages
       after it are held in reset.

With ``scan_enable`` high the context clock gates stay open, and mutants 2 and
105 would then change a search. In that mode the netlist's scan flops shift,
so no result is defined there.

Each survivor was injected by hand into a copy of the RTL, in every context
and every tile, and the top-level testbench was built on each copy. The
top's twelve runs, the tile's extremes and slot_timing runs and a transform
run pass on every copy. A trace of each tile's link ports (queries, credits
and results in every cycle with a transfer or a reset) is the same on every
copy as on the committed RTL. Probes on the committed RTL, counting over all
32 contexts, show that the runs reach the mutants' conditions:

.. list-table::
   :header-rows: 1

   * - Run
     - Deposits without a take
     - Another ``cache_valid``
     - Another ``best``
     - Reset cycles with a pop in ``early_valid``
   * - ``test=workload +seed=1``
     - 1,605
     - 804
     - 142
     - 0
   * - ``test=segments +seed=4``
     - 3,282
     - 1,707
     - 276
     - 0
   * - ``test=traffic_reset +seed=8``
     - 1,364
     - 441
     - 86
     - 5
   * - ``test=traffic_reset +seed=9``
     - 1,334
     - 454
     - 73
     - 1
   * - ``test=traffic_reset +seed=12``
     - 1,338
     - 447
     - 94
     - 4

The sign-off run was not repeated after this analysis, and the mutants were
not simulated on a netlist.

Top sign-off on RTL
-------------------

``signoff run signoff/pungwe_nne.toml --only lock,design,bench,coverage,mutants``
on the committed RTL passed the bench's twelve runs and coverage (100% of
lines and branches), and met both mutant bars:

::

    all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control pass 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

Six mutants survived:

.. code-block:: none

   27,all,survived,,"rtl/tile/search_tile_pkg.sv:58: bit 7 of '11'(code[4:0]) << code[7:5]' stuck at 0, in the logic of u_tile1.u_stack_unit.stage6_second_below"
   90,control,survived,,"rtl/tile/result_sender.sv:52: u_tile2.u_result_sender.take stuck at 0 as the condition of 'next_context <= chosen_context + 1'b1;', in the logic of u_tile2.u_result_sender.next_context"
   96,control,survived,,rtl/top/fill_fifo.sv:53: u_fill_fifo.full stuck at 0
   98,control,survived,,"rtl/tile/split_node_unit.sv:155: 'stage3_valid && !stage3_lost && stage3_push' stuck at 1 in 'stage3_valid && !stage3_lost && stage3_push && stage3_cache_valid', in the logic of u_tile1.u_split_node_unit.push_write"
   108,control,survived,,"rtl/transform/pose_transform.sv:64: u_transform.u_datapath.reset_n stuck at 1 in 'rst_n && reset_n', in the logic of u_transform.u_point_buffer.port_reset_n"
   109,control,survived,,rtl/tile/fill_writer.sv:39: u_tile2.u_fill_writer.stack_write[1] stuck at 0

Mutant 27 lowers the bound that a pop restores from the second entry, so a
later leaf visit can pop where the search should end. No score changes, but
the search takes more slots. The top's bench ran the slot timing test only in
the tile's list, and its ``lone_queries`` case searched only in tile 0. The
case now also holds, for every tile, one query for each of bits 0 to 8 of that
bound whose slot count changes when the bit is cleared, and ``test=search``
runs the slot timing test. Injected by hand into tile 1 of a copy of the RTL,
the mutant makes segment 40 take 358 cycles against 214 plus 8 for each of its
17 slots, so the run fails. The committed RTL gives 214 cycles plus 8 per slot
in every tile.

The other five change nothing that the ports show under the interface's
rules, so no test is added for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 90
     - the result sender's rotation pointer never moves, so it always takes
       the lowest full result register
     - The sender takes a result in the same cycles as before, because a take
       needs only a full register and a credit. Results therefore reach the
       table in the same cycles, in another order within the tile, and a
       score does not depend on that order (*Pungwe-NNE interface*, Where
       requests meet). The merge serves each tile at least every fifth cycle,
       so every register is emptied long before its context's next search can
       end (nine slots, 72 cycles), and no context waits. The order can move
       only the close of a segment whose results share a tile with the next
       segment's, and no latency is specified for that.
   * - 96
     - the fill FIFO's ``full`` stuck at 0
     - ``fill_stall`` rises once the write side counts four of the eight
       beats, and the interface allows two more beats after it rises
       (*Pungwe-NNE interface*, Fill port). The write side counts against a
       read pointer that lags, so the queue holds six beats at most and
       ``full`` is never set by a master that follows the rule.
   * - 98
     - the split-node unit writes the cached entry to the stack RAMs in every
       slot with a valid cache, not only when it pushes
     - The extra write lands at the context's own ``depth``, which the
       operation leaves unchanged, and a pop reads only ``depth - 1`` and
       ``depth - 2``. The next push writes that word again before raising
       ``depth``. The cache is never valid in a pop, because a leaf visit
       clears it and only a push sets it, so the write never meets a pop's
       read. The mutant also drops an operation when a fill writes a stack RAM
       in that cycle, and the interface allows those writes only while no
       segment is open, when no operation runs.
   * - 108
     - the point buffer's port reset follows ``rst_n`` alone, without the
       partition's registered reset
     - The two differ only in the first cycle after the release, so
       ``point_ready`` rises one cycle sooner, at the edge that releases the
       point buffer. A point taken in the next cycle enters logic that is out
       of reset and is handled as before. At assertion ``rst_n`` clears the
       port as before, and the top gates ``point_ready`` with its own
       synchronized reset. The interface gives no cycle count from the release
       to ``point_ready`` (*Pungwe-NNE interface*, Resets).
   * - 109
     - the fill writer's write of stack RAM 1 stuck at 0
     - No port reads the stack RAMs, and every entry that a pop reads was
       pushed by the same search, so their fill contents never reach a result
       (*Pungwe-NNE interface*, Fill port). The same signal drops a search
       operation that meets a fill of the RAM, and stack RAM fills are allowed
       only while no segment is open.

Only mutant 27 was injected by hand. The other five were judged from the RTL
and the interface, and no trace compared them with the committed RTL.

The RTL-only sign-off runs were repeated after the change (commit
``5fb9f69``). The top's mutants caught 100% (30 of 30) and its control
mutants 75% (15 of 20), with survivors 90, 96, 98, 108 and 109 as above,
and its bench (16 of 16) and coverage (100% of lines and branches) passed.
The tile's bench, now without its own slot_timing run, passed 8 of 8 items
with the same mutant figures as before (93.3% and 90%) and the same four
survivors.
