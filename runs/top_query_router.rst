Top query router gathered beside its input
==========================================

Trials ``router-0`` and ``router-1`` of ``pungwe_nne`` ran in scratch trees on
the tiles' ``route-5`` views and the transform's ``route-7`` views, from
synthesis, at 4 threads (``router-0``, flow of commit ``55aadfa`` with a first
form of the clock-wire splits of commit ``500e071``) and 6 threads
(``router-1``, flow of commit ``254b9c2``, from the floorplan of
``router-0``). The top's pinned count is 8, so their figures are a guide, not
a build. Neither was signed off, and no views or flat timing were made from
them. The tiles' views are not final, so hold into the tiles' inputs was not
judged.

Cause
-----

At global route ``router-0`` read -44.8 ps at SS (TNS -1,750 ps), all inside
the query router: from its input buffer's read pointer, through the route
decision, to the buffer's occupancy, ``routed_valid`` and the tiles' query
registers. The path ran through 12 wire and placement buffers; one wire
buffer alone took 79.6 ps::

  u_query_router/u_input_buffer/read_pointer[0]$_SDFFE_PN0P_/CLK   811.8
  u_query_router/u_input_buffer/wire9544/Y (BUFx16f_ASAP7_75t_R)  1003.9
  u_query_router/wire6783/Y (BUFx12f_ASAP7_75t_R)                  1383.3
  u_query_router/u_input_buffer/wire9361/Y (BUFx16f_ASAP7_75t_R)  1776.3
  u_query_router/u_input_buffer/occupancy[1]$_SDFF_PN0_/D          1962.7
  slack                                                             -44.8

The placed picture showed why. The router's input buffer (1,170 cells) stood
in the channel between the transform and tile 2, beside the transform's
query pins, while its decision logic (1,376 cells) and its tile registers
(232 cells) stood in three channels, each near a tile's pins: x from 101 to
398 um and y from 5 to 188 um. The router takes a query from its buffer's
head, picks the tile by quadrant and credit, pops the buffer and loads the
tile's query register in one cycle, so the spread put channel wires inside
that cycle, as the result merge's spread had done (``top_result_merge.rst``).

Fix
---

After global placement the flow removes placement's buffers on the router's
nets and lays its cells, in the order of their placed height, into the
channel between the transform and tile 2 and on into the row channel over
tile 2, at 45% fill with a site of room on each side (``fill_unit`` in
``flow/global_place.tcl``). Only the router's registered queries and the
tiles' registered credits then cross the channels, each with 0.8 of the period
between its register and a tile's pin (the tile's port budget). Scaling the
router's spread into the channel, as the result merge is gathered, stacked
its cells: the detailed placer could not place 139 of them (DPL-0036). Laid
into the channel, 2,587 cells took 609 rows, 89 of them in the row channel.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``router-0`` (spread)
     - ``router-1`` (gathered)
   * - placement
     - not read
     - -7.3 ps
   * - clock tree (setup; hold SS / FF)
     - +0.9; +13.8 / +9.4
     - +3.7; +13.0 / +9.8
   * - global route, after repair (setup; hold SS / FF; slew pins)
     - -44.8 (TNS -1,750); +27.5 / +9.1; 7, up to 1,022.7 ps at ``u_transform/rst_n``
     - +4.8 (TNS 0); +27.0 / +7.9; 5, up to 223.8 ps
   * - detailed route (setup; slew pins)
     - stopped
     - -27.8 (TNS -278); 17
   * - ECO (setup; hold SS / FF; slew pins)
     - -
     - -48.5 (TNS -343); +34.0 / +12.4; 21, up to 184.9 ps

After the ECO the worst paths are no longer the router's. They run from
the ``score_ready`` input to the score output's queue registers, through two
HB4 delay cells of 130 and 114 ps at SS. The score output's registers are
clocked 77 ps after the mean arrival that the port's input delays refer to
(503.7 against 426.5 ps at FF, at global route), so a minimum input delay of
0 needs about 80 ps of delay at FF, which costs 2.7 times as much at SS
against a maximum input delay of 530 ps. The top's own registers are clocked
at or after the latest partition's registers (``top_clock_trunk.rst``), so
every top input port read by a top register needs such delay. Not fixed in
this pass: the next step is to clock the top's port registers at the mean
arrival, as the partitions' are.

The slew pins after the ECO are repeaters on long top nets (``wire10896``,
``wire9985``, up to 184.9 ps), the score output's queue select behind a hold
buffer, and the router's decode nets (161.8 ps); ``u_tile0/query_credit``
read 150.57 ps.

Trial ``router-2``: port registers settled, changed nets estimated
------------------------------------------------------------------

``router-2`` ran in a scratch tree from ``router-1``'s placement, at
5 threads beside the tile's runs, with the flow of commit ``a5c4e70`` and two
ECO rounds, on the tiles' ``route-7`` views and the transform's ``route-7``
views. It changed two things.

The clock stage settles the top's core-clock port registers (328 of the 1,759
registers on port paths; the fabric clock's have their own mean) on the
global route, as the partitions do, to within 10 ps of the mean. The first
pass rehung 10 leaves of the hub's tree, and the second delayed them back
where they came early and found 33 leaves still late, at 15 to 24 ps on the
global route against the placement mean, which it cannot move::

  port registers against the mean of 749.8 ps on the global route: 10 leaves late, 0 early
  port registers against the mean of 753.8 ps on the global route: 33 leaves late, 10 early
  port registers on the global route: 748.2 to 776.1 ps against a placement mean of 755.6 ps

The three extra global routes took the clock stage from 23 to 141 minutes,
most of it waiting for cores beside the tile's ECO.

The ECO times the nets that it changes on placement estimates instead of no
wire at all (``eco_estimates.rst``), and sizes its repeaters on them.

.. list-table::
   :header-rows: 1

   * - Stage (setup SS; hold SS / FF; slew pins)
     - ``router-1``
     - ``router-2``
   * - clock stage
     - +3.7; +13.0 / +9.8; 76
     - +3.2; +18.7 / +9.8; 76
   * - global route, after repair
     - +4.8; +27.0 / +7.9; 5
     - +14.0; +27.6 / +8.7; 7
   * - detailed route
     - -27.8 (TNS -278); 17
     - -28.9 (TNS -252); 8
   * - ECO, round 1
     - -48.5 (TNS -343); +34.0 / +12.4; 21
     - -6.8 (TNS -9.6); +34.7 / +12.4; 2
   * - ECO, round 2
     - -
     - +0.7 (TNS 0); +35.6 / +11.6; none, 0 routing violations

In round 1 the repeater sizing, now timed on its new estimates, took 9 steps
up after legalization, where ``router-1``'s took none::

  repeaters: 9 steps up over 233 new buffers, to 90.0 ps

Round 1 left ``score_ready`` to the score output's queue as the worst path
(-6.8 ps) and two repeaters over the slew limit (``wire10899/A`` at
185.5 ps). Round 2, on round 1's extraction, added or resized 161 cells and
routed 17,930 nets again, and left setup at +0.7 ps with no slew pin over the
limit, so the top's flow now takes two ECO rounds. Detailed routing still
loses about 40 ps against the global route on the query router's read path
(``read_pointer[0]`` to ``tile_query_data[192]``, +14.0 to -28.9 ps), whose
capture register is clocked 29 ps before its launch register; the ECO
recovers it. These are the flow's figures on the tiles' ``route-7`` views;
no finish stage, sign-off or flat timing was run on ``router-2``, and the
top's build on the tiles' final views is next.
