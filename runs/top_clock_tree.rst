Top clock tree
==============

The top's tree clocks each partition ahead of the top's registers by the
insertion delay that the partition's views give, so that a partition's
registers and the top's see the clock at the same time. These runs built the
top from placement through global routing before the partitions had final
views, to find what the top's stages do with them.

Trial views
-----------

Run ``trial-1`` used the tile's early views (written from its placed
database) and the transform's final views. The placed tile has no clock tree
and an unbuffered scan enable, so its early Liberty gives pin capacitances
that no final view has:

.. list-table::
   :header-rows: 1

   * - Pin
     - Tile, early view (fF)
     - Tile, global-route view (fF)
     - Transform, final view (fF)
   * - ``clk``
     - 819.1
     - 1.7
     - 1.4
   * - ``scan_enable``
     - 6,822.5
     - 7.3
     - 2.7

With those views the tile clock pins read 2.67 ns of slew and the scan
enables 6.7 ns, so ``trial-1`` was stopped in global routing. ``trial-2``
used views written from the tile's global-route database (clock tree built,
scan enable buffered, placement-estimated parasitics). Those views were
written by a copy of the views script outside the repository and served only
these trials.

Balance after the wire splits
-----------------------------

In ``trial-2`` the clock tree stage balanced the partitions against a top
mean of 684 ps, and then split the long clock wires (120 buffers on
placement estimates and 177 in four rounds along the global routes). The
splits sit on the top's register tree, so the mean moved to 939 ps at
placement estimates and 982 ps on the global route, while the partitions'
registers stayed near 690 ps:

::

    Clock clk
     1144.1 source latency u_fill_distributor/tile_fill_valid[1]$_SDFF_PN0_/CLK ^
     -301.1 target latency u_tile1/clk ^

    (trial-2 after global-route repair: -93.8 ps setup at SS, 1,167 hold buffers, 4.51%)

The stage now measures the top's mean again after the splits and puts
buffers in front of each rehung branch (partitions, the likelihood RAM and
the port register groups) until its sinks meet it. ``trial-3`` rebuilt the
clock tree stage from the same placement with that step:

.. list-table::
   :header-rows: 1

   * - Run
     - Top mean after the splits (ps)
     - Setup at SS after repair (ps)
     - Hold buffers
   * - ``trial-2``
     - 939 (partitions at 686 to 882)
     - -32.8
     - 1,078 (4.24%)
   * - ``trial-3``
     - 899 (partitions at 890 to 912)
     - -13.6
     - 962 (3.81%)

The partitions' figures for ``trial-2`` are those that ``trial-3`` read
before its new step, on the same placement. The late port register groups
stay 70 to 210 ps after the mean, since the step only adds delay.

Clock layers
------------

The top's clock wires from the clock pin's channel to the hub run up to
140 um across a tile, where no repeater can stand. The stage puts a buffer
halfway along such a route, over the tile, and the same nets came back in
each of its four rounds, so those buffers did not shorten them. With the clock on M4 to M7 the global router put parts of
them on M4 and M5, and 46 clock nets still had a pin over 60 ps after the
four rounds. ``trial-4`` kept the clock on M6 and M7, which have about 60%
of the lower layers' resistance, and left 22:

::

    trial-3 (M4 to M7): round 1: 68 ... round 4: 46 clock nets with pins over 60.0 ps on the global route
    trial-4 (M6, M7):   round 1: 63 ... round 4: 22 clock nets with pins over 60.0 ps on the global route

The top now routes its clock on M6 and M7, and the partitions keep M4 and
M5. The worst clock pins that remain are single-load wires across a tile,
which the stage cannot split (up to 116 ps on the global route in
``trial-2``). Detailed routing was not reached in these trials, whose
views were not final.

Top ``route-1``
---------------

``route-1`` builds the top from synthesis on the partitions' final views
(tile ``route-2``, transform ``route-4``) with ``make finish views
LEVEL=pungwe_nne NUM_THREADS=8``. The views put the tile's insertion delay
at 345.8 ps and the transform's at 176.7 ps at SS. The clock tree stage hung
the partitions at a top mean of 682.5 ps, split 116 wires on placement
estimates and 118 along the global routes (21 clock nets still had a pin
over 60 ps after the fourth round), and then delayed the tiles 0 to 2 and
the transform by 6 or 7 buffers each to the new mean of 862.5 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst clock slew (ps)
     - Hold buffers
   * - clock tree, before repair
     - -218.0
     - -113.8
     - 110.1
     - 0
   * - clock tree, after repair
     - +4.2
     - +9.1
     - 110.6
     - 924 (3.70%)
   * - global route, before repair
     - -68.9
     - -8.6
     - 124.4
     - 924

The clock slews at the clock tree stage are placement estimates with the
M5 resistance, which overstate a clock wire on M6 and M7. On the global
route the worst setup paths run from the result merge's occupancy registers
to the merged result (-68.9 ps) and from ``rst_n`` to the reset
synchronizers, whose budget is the 194 ps left after the input delay.
The global route's repair of slew (``repair_design``) printed its first
iteration and one legalization and then nothing more for 106 minutes, where
the trial's whole global-route stage had taken 45, and the run was stopped
there at the end of this pass. Its cause was not found, and detailed
routing was not reached.

Its cause was found in ``route-2``, below.

Top ``route-2``
---------------

``route-2`` builds the top again from the floorplan on the same partition
views (tile ``route-2``, transform ``route-4``), at flow commits ``c300db0``
(floorplan, clock tree, global and detailed routing) and ``78d7398`` (ECO and
after), with ``make views LEVEL=pungwe_nne NUM_THREADS=8``.

Cause of ``route-1``'s stall. A stack sample of the stalled repair showed
every repeater's insertion rerouting its nets through the global router's
maze passes (``FastRouteCore::mazeRouteMSMD`` under
``updateDirtyRoutes``), each taking minutes, and the congestion report of a
global route without congestion iterations showed 2,684 overflows, 399 of
them in one row of gcells with no capacity. Two faults of the floorplan lay
behind it:

* The transform stood on the west edge, so its point pins and the top's
  point ports shared the edge and the ports' buffers had no site beside
  them; they were legalized 93 um east, past the transform, and each point
  net crossed the transform twice.
* A partition's abstract obstructs M1 to M5 only over the box of its own
  shapes, which stops up to 2.16 um short of its outline. The router ran
  cross-partition nets along those open bands on M2 and M3: 140 um across a
  tile at up to 314 ps of slew, where no repeater can stand.

The south row now starts 7.56 um east of the west edge (3.4 um of rows for
the port buffers), and the top obstructs M1 to M5 over each partition's
open bands, so that a crossing runs on M6 and M7. The clock wire splits of
the clock tree stage are inserted on placement parasitics, since their
midpoints come from the round's guides. The global route then had no
overflow before any congestion iteration, and the whole global-route stage
with its repair took about one minute.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst clock slew (ps)
     - Slew misses
     - Hold buffers
   * - clock tree, after repair
     - +0.9
     - +9.6
     - 132.2
     - 83
     - 814 (3.26%)
   * - global route, before repair
     - -19.3
     - -9.3
     - 130.0
     - 71
     - 814
   * - global route, after repair
     - -16.2
     - +9.4
     - 130.0
     - 16
     - 861 (3.42%)
   * - detailed route, 0 violations
     - +42.6
     - -21.1
     - 152.9
     - 31
     - 861
   * - ECO, first version (one round)
     - -14.2
     - -32.6
     - 102.7
     - 40
     - 994 (3.92%)
   * - ECO round 1
     - -36.7
     - -0.2
     - 152.9
     - 40
     - 973 (3.85%)
   * - ECO round 2
     - -31.1
     - +4.3
     - 152.8
     - 16
     - 976
   * - ECO round 3 (final)
     - -18.8
     - +5.4
     - 152.8
     - 4
     - 979 (3.86%)

Figures are the flow's own (``report_stage``), on extracted parasitics from
detailed routing on. The ECO's first version split 13 clock wires at the
straight midpoint between driver and loads; every one lay over tile 3, and
the legalizer moved them up to 54 um into the row channel, where they only
delayed their branches (hold -32.6 ps at FF on tile 3 to its result buffer).
That version's run was stopped there and the ECO changed: a split point
over a partition is left alone, and the top's ECO runs in three rounds, each
repairing on the last routing's extraction, since routing every net again
moved setup and hold by 20 to 60 ps a round.

What limits the top's timing is its clock tree. On ECO round 1 the top's
register clock pins arrive between 708 and 994 ps at SS (result merge 708
to 983, query router 708 to 990), against 464 to 498 ps at the tiles' clock
pins and 695 ps at the transform's. The tree builder's H-tree spans the
sinks in the channels and the hub (230 by 146 um) with wires across the
partitions, and the wire splits after it add buffers to some branches and
not others. The worst setup paths run between registers of one unit
clocked up to 300 ps apart (the result merge's occupancy to its merged
result, the router's credit counts to its tile query data), where hold
repair and setup repair pull against each other. Clock pins over 80 ps sit
on wires across tile 2 and tile 3 (152.8 ps worst), whose split points lie
over the partitions. A trunk that runs along the channels, as the plan
draws it, with its branches balanced after the splits, is the next step;
it was not tried in this run.

Sign-off of the top's ``route-2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pungwe_nne.toml -j 7 --record`` at commit ``78d7398``
took 75 minutes (DRC 72 of them) and ended in SIGNOFF FAIL with 21 checks
passed: lock, design, size, equiv, crossings, placement, parasitics,
corners, LVS, grid, constrained, sdc, exceptions, bench, coverage, routing,
power, macros, mutants, DRC and goals. Its report's lines for the misses:

.. code-block:: text

   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]]
                      what = "unread_input": ahb_hsize[0], ahb_hsize[1], ahb_hsize[2], ahb_htrans[0]
   FAIL  electrical   fail slew/func/SS: 4 pins over; worst wire6952/A 0.1838 ns (at most 0.15)
   FAIL  slack        fail setup/func/SS: -0.018837 ns, u_result_merge/g_tile[3].u_result_buffer/
                        occupancy[1]$_SDFF_PN0_/QN to u_result_merge/merged_result[13]$_DFF_P_/D
                      fail output_setup/shift/SS: -1.174 ns, rst_n to fill_stall
                      fail setup/shift/SS: -0.32161 ns, rst_n to u_query_router/u_input_buffer/occupancy[2]
                        (323 of 5455 endpoints)
                      fail hold/shift/FF: -0.007572 ns, scan_in[10] to u_core_reset/second_stage$_DFF_PN0_/D
   FAIL  clocks       fail port_skew/func/SS/clk: 0.078428 ns (at most 0.0588), u_core_reset/
                        second_stage$_DFF_PN0_/CLK at 0.8956, mean 0.8172; 5 of 297 port registers over
                      fail slew/func/TT: 99.206 ps (at most 60), u_result_merge/g_tile[2].
                        u_result_buffer/read_pointer$_SDFFE_PN0P_/CLK; 1 of 2325 pins over
   FAIL  gatesim      fail final/test=register_reset,seed=7 and seed=11: fails from seed1, seed2,
                        seed3, ones
   FAIL  ir           fail drop/VDD: 6.2039 % (at most 2), 43.4 mV at u_tile1 (213.888, 211.68)
                      fail drop/VSS: 6.1049 % (at most 2), 42.7 mV at u_tile1 (214.08, 211.683)
   FAIL  rtl          fail registers: 1021 of 2330 registers' next states differ from the RTL
   FAIL  levels       fail search_tile: build/signoff/search_tile/report.json says FAIL
   PASS  drc          3 of 3 items passed, 4323 s
                      note: the deck ran on 244 of the die's 1218 windows

What each miss was traced to, and what followed:

* structure: the AHB-Lite slave takes every transfer as 32 bits and reads
  only ``htrans[1]`` (interface, Registers). The four inputs are now listed
  under ``[[allow]]`` with that reason, and ``--only structure`` passes
  (commit ``3463d8f``).
* slack in ``shift``: the reset pins were timed as inputs whose input delay
  counted from the core tree's mean arrival (868 ps) inside a 1,176 ps bound,
  and in ``test_mode`` they reach flops deep in the tiles through the
  synchronizers' bypass. The tester holds them high for the whole shift, so
  the shift SDC now sets them to 1 by case analysis (commit ``09a1fad``).
  ``--only slack,sdc,constrained,exceptions,clocks,electrical`` then passes
  sdc, constrained and exceptions and leaves the two other slack misses: -18.8
  ps of setup at SS in ``func`` (one endpoint) and -7.6 ps of hold at FF in
  ``shift`` from ``scan_in[10]`` into the core reset synchronizer's scan
  multiplexer, a path the flow's hold repair, which reads the ``func`` SDC,
  does not see. ``signoff run --only slack,sdc,constrained,exceptions
  --record`` at commit ``1ec6365`` then wrote its seven timing figures over
  the full run's in ``runs/signoff.csv`` (setup -0.018837 ns in place of
  -1.174, 15 exceptions in place of 16); the other figures there are the
  full run's.
* gatesim: the bench's scenario of resets in shift mode raised
  ``scan_enable`` and ``test_mode`` together and expected the ports to follow
  a reset. On the final netlist, whose flops shift their chains while
  ``scan_enable`` is high, scores left and the AHB slave answered wrongly, from
  every start; the synthesized netlist, which has no scan yet, passed. The
  scenario now keeps ``scan_enable`` low and raises ``test_mode`` alone (see
  below).
* rtl: 324 registers found no partner between the RTL and the final netlist
  (the AHB slave's state and some write data bits renamed or merged by
  synthesis, the router's ``outside_result``, the result merge's merged
  result), and 697 registers whose next states read them differ over random
  cycles. equiv, which proves the final netlist equal to the synthesized one,
  passes, and the bench passes on the RTL and on the synthesized netlist. The
  check's points list suggests name matching, which was not proved: the
  registers that drive a child's output port are named after the parent's
  net on the RTL side (``tile_query_valid``, ``outside_result``, 28 bits) and
  after the child's in the netlist (``u_query_router.tile_query_valid``); the
  fill FIFO's binary read pointer lost its top bit to the Gray code's in
  synthesis; and the 228 bits of the router's ``tile_query_data`` found no
  partner. A register without a partner is a free value to its readers, so
  their next states differ over random cycles.
* ir: 34 feed points, one on every fifth M7 strap of each supply every 54 um,
  as the plan feeds the top from the SoC grid's via stacks. The worst drop is
  in tile 1, at the middle of a square of four feed points. Not changed in
  this run.
* clocks, electrical: the top's clock tree (above); the slew pins are on the
  long wires of the result merge and the router in the channels.
* levels: the tile's own full run failed (its rows in ``signoff/pending``).

Trial of the top's wire splits without a split over a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of ``cts.tcl`` (not committed) left every clock wire split
of the clock tree stage whose split point lay over a partition, on
placement estimates and along the global routes, and ran on ``route-2``'s
placed database. The top's register clock pins on placement estimates:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Splits on estimates
     - Splits on global routes
     - Top registers at SS (ps)
     - Tiles' clock pins (ps)
   * - ``route-2`` as built
     - 120
     - 121
     - 760 to 1,036
     - 511 to 529
   * - splits over partitions left
     - 6
     - 74
     - 677 to 924
     - 389 to 393

The spread fell from 276 to 247 ps and the insertion delay by about 100 ps,
while 48 clock nets still had a pin over 60 ps after the fourth round on the
global routes. Leaving the splits does not balance the tree: the tree
builder's own branches cross the partitions, so the top's registers in the
channels stay up to a quarter of the period apart. It was not adopted; a
trunk along the channels is the step these figures point to.
