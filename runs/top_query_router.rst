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

Top ``route-4``: the build on the tile's final views
----------------------------------------------------

``route-4`` built the top from synthesis in a scratch tree with the flow of
commit ``b8be347`` at 8 threads, beside the tile's runs, on the transform's
``route-7`` views and the tile's ``route-9`` views. The tile's ``route-11``
views, with the same abstract and insertion delays within 0.4 ps, replaced
them before the finish stage; the hold mend stage had read ``route-9``'s. The
database was then copied into the build folder, where the GDS, the views,
sign-off and the project's checks ran on the tile's ``route-11``.

Placement stopped first on DPL-0036: a BUFx12f that repair had put on a long
net at a point over a tile lay 27 um or more from any row, beyond the
legalizer's search. ``flow/place.tcl`` now retries with the search bounded
only by the die, and the retry moved no cell more than 27.4 um.

.. list-table::
   :header-rows: 1

   * - Stage (flow's report: setup SS; hold SS / FF; slew pins)
     - ``router-2``
     - ``route-4``
   * - placement
     - -
     - -27.8
   * - clock stage (93 minutes)
     - +3.2; +18.7 / +9.8; 76
     - +2.7; -14.7 / -14.0; 79
   * - global route, after repair
     - +14.0; +27.6 / +8.7; 7
     - +6.5; -16.9 / -17.0; 40
   * - detailed route
     - -28.9; 8
     - +4.3; +13.1 / +0.7; 18
   * - ECO, round 1
     - -6.8; +34.7 / +12.4; 2
     - -3.1; +29.5 / +12.9; 25
   * - ECO, round 2
     - +0.7; +35.6 / +11.6; 0
     - -0.2; +29.4 / +13.6; 1
   * - hold mend (6 delay cells, 17,888 nets routed again)
     - -
     - -76.2; +30.6 / +13.3; 1

The hold mend's -76.2 ps is an artifact of the port budgets. The SDC refers
the input delays to the register whose clock arrival is nearest the mean
(``at_mean_arrival``), and each stage chooses that register when it reads the
SDC, before any parasitics are read. The mend stage's choice came 900.7 ps
after the clock edge at SS on the extraction, the ECO's 811.8 ps, and
sign-off, which chooses on the extracted layout, read 861.1 ps
(``u_segment_tracker/bank_busy[1]``). The flow's stages should read the SDC
again once the parasitics are in; that was not done in this pass.

The full sign-off run with ``--record`` ended in SIGNOFF FAIL. ``rtl`` and
``ir`` pass and fail only on their pending rows, which nothing fails under any
more. ``rtl`` proves 7,945 of 7,961 compare points, and 16 (``ahb_hrdata``)
rest on 20,000 random cycles. ``ir`` reads 1.02% on VDD and 0.90% on VSS
against 2%. Every other check passed but two, both on the pending list::

  fail setup/func/SS: -0.036659 ns (at least 0), score_ready to u_likelihood_table/written[84]$_SDFF_PN0_/D;
       35 of 5445 endpoints miss, by 0.7336 ns in all
  fail slew/func/SS: 1 pins over; worst place5990/A 0.2696 ns (at most 0.15)

The setup miss runs from ``score_ready`` (530 ps of input delay after the
reference register at 861.1 ps) through the score output's control into the
likelihood table's ``written`` registers, which are clocked at 746.7 ps, 114 ps
before the reference. They are not port registers, so the clock stage does
not settle them, and the path's 509 ps of logic cannot make up the early
capture. The slew pin is a 248 um net between two repeaters of placement's
repair (``wire7398`` at 390, 130 um to ``place5990`` at 251, 21 um, 35.6 fF on
a BUFx10), which neither ECO round split.

``levels`` failed because the transform's GDS had been written again by its
hold mend rerun (netlist, views and SPEF body unchanged) and no run of the
transform's own had judged it. The transform's full run on it passed with the
same figures, and a run of the top with ``--only levels`` then passed it.

The project's checks pass on ``route-4``: ``check-targets`` (7 channels of
10.80 um, SLVT 0.73%, hold buffers 2.03%), ``check-clock-slew`` (64.1 ps at SS,
40.1 ps at FF, in both modes) and ``scan-shift`` (12 chains, 290 s).


Top ``route-5``: constraints read again on the parasitics, and a slew mend
--------------------------------------------------------------------------

``route-5`` ran in place from ``route-4``'s routed database (``5_route.odb``,
built on the tile's ``route-9`` views and finished on ``route-11``'s) with the
flow of this pass at 8 threads: the ECO, route repair, hold mend and fill
stages, and a new slew stage before the fill. Three changes went in, each at
a cause found on ``route-4``:

* The ECO and the hold mend read the SDC again once their parasitics are in
  (``read_constraints_again`` in ``flow/load.tcl``, at the top only). Read
  on the same extraction of ``route-4``, the session that had read the SDC
  first picked a reference register at 900.7 ps and read -76.2 ps; read again
  after the SPEF, it read -32.6 ps with the reference at 857.1 ps, as a
  session that read the SPEF first did, against sign-off's -36.7 ps. The
  ECO's first round then saw the ``score_ready`` paths and repaired them::

    [INFO RSZ-0094] Found 19 endpoints with setup violations.
           0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -85.360 | -5502.0 | -339.8 | 19 | u_core_reset_fabric/first_stage$_DFF_P_/D
        final |  7 |  8 | 0 | 0 | 1 | -0.0% |   4.018 | -5389.7 |    0.0 |  0 | u_segment_tracker/segments\[12\]$_SDFFE_PN0P_/D

* The ECO splits a signal wire still over 120 ps after its slew repair
  halfway along its global route, as it does clock wires (five in two
  rounds, on the result buffers' and segment tracker's nets across the
  hub). One net (``net9021``, the scan input's wire) had no site on its
  route and was left.
* A slew stage (``flow/slew.tcl``, procedures in ``flow/slew_mend.tcl``)
  after the hold mend, which routes every signal net again, swaps each
  driver of a net over 140 ps to a faster flavour of its own size and sizes
  up buffers that are still over. On ``route-5`` it swapped two cells and
  routed nothing::

    slew mend: u_result_merge/g_tile[0].u_result_buffer/storage[0][15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) at 149.5 ps, now SDFHx1_ASAP7_75t_SL at 128.9 ps
    slew mend: trunk_34_26339/Y (BUFx3_ASAP7_75t_R) at 154.0 ps, now BUFx3_ASAP7_75t_L at 132.2 ps

  Its first form swapped after the incremental global route had started,
  which took the swapped cells' nets as changed and left all seven nets at
  the two cells without wires; sign-off's ``parasitics`` check read them as
  open, and that run was stopped. The swaps now come first, and the stage
  checks that their nets keep their wires.

The functional SDC also takes the scan chains' setup paths from ``scan_in``
as false (in ``func`` mode ``scan_enable`` is 0, so they reach only
unselected SI pins; the ``rtl`` check proves the netlist against RTL that has
no scan path with ``scan_enable`` at 0, and shift mode times them). Flat
timing of ``route-4`` had read -41.9 ps on ``scan_in[6]`` to tile 3's
``fill_addr_q[10]/SI`` in ``func``. Sign-off's crossing search then takes
``scan_in`` as asynchronous in ``func`` and needs an entry for it, which
``signoff/pungwe_nne.toml`` gives with that reason.

The flow's reports, setup at SS; hold at SS / FF; pins over 150 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route-4``
     - ``route-5``
   * - ECO, round 1
     - -3.1; +29.5 / +12.9; 25
     - +3.4; +32.3 / +4.3; 11
   * - ECO, round 2
     - -0.2; +29.4 / +13.6; 1
     - +2.5; +23.4 / +6.9; 5
   * - hold mend
     - -76.2; +30.6 / +13.3; 1
     - +1.2; +35.4 / +12.6; 1 (44 delay cells, 17,929 nets routed again)
   * - slew stage and fill
     - -
     - +1.2; +35.4 / +12.6; 0 (worst 149.4 ps, ``u_tile0/query_credit``, a partition's pin)

The stopped first form of the slew stage had read +7.8 ps of hold at FF,
timed with the seven nets that had lost their wires.

The full sign-off run with ``--record`` on ``route-5`` (``-j 6``, 52 min 53 s)
ended in **SIGNOFF PASS** (29 passed)::

  PASS  electrical   13 of 13 items passed, 574 s
  PASS  slack        39 of 39 items passed, 574 s
  PASS  crossings    8 of 8 items passed, 273 s
  PASS  levels       2 of 2 items passed, 0 s
  figures: ... power_mw=124.22 period_ns=1.176 setup_slack_ns=0.001152 hold_slack_ns=0.012562 ...
  SIGNOFF PASS pungwe_nne: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 1.2 ps at SS and hold by 12.6 ps at FF; ``rtl``, ``ir``,
``drc`` and ``lvs`` pass as on ``route-4``. The setup margin is thin: the
ECO repairs to 0 ps, and the reroute of the hold mend took 1.3 ps of it.

Flat timing (``make flat-timing``, both partitions' final netlists and SPEF
under the top's, 881 s) passes on ``route-5`` in both modes::

  func   slow: setup wns 1.2 ps, hold 20.5 ps      func   fast: hold 5.0 ps
  shift  slow: setup wns 703.1 ps, hold 20.5 ps    shift  fast: hold 5.0 ps

The top's project checks pass: ``check-targets`` (7 channels of 10.80 um,
SLVT 0.75%, hold buffers 2.15%), ``check-clock-slew`` (64.1 ps at SS and
52.4 ps at FF, in both modes) and ``scan-shift`` (12 chains, 327 s).
