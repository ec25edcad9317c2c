Partition port registers settled on the global route (transform ``route-7``, tile ``route-5``)
==============================================================================================

Both partitions were rebuilt in place from their clock stage with the flow of
commit ``51b1ddd`` (the transform at 4 threads, the tile at 8). The transform's
ECO changed no cell, so the ECO changes of commits ``d43733b`` and
``554802a`` leave its result as it is; the tile's ECO ran with them.

Cause
-----

The tile's ``route-4`` missed port register skew by 21.7 ps (80.5 ps against
58.8 ps) and setup at its result outputs by 37.0 ps. Its clock stage brought
the port registers to the mean on placement estimates. The result registers
hung on a pair of buffers whose wire runs round a RAM (``clkbuf_port_6``),
and on placement estimates they looked 67 ps early, so three delay buffers
went in front of them. A reading of ``route-4``'s clock-stage database on the
global route put the same registers at 433.1 ps, against 432.6 ps after
routing; the global route predicts the routed arrivals of the port registers
within a few picoseconds, where placement estimates miss them by up to 70 ps.
The mean is another matter: the global route's estimate put it at 372.5 ps,
placement's at 356.9 ps and sign-off's extraction at 352.4 ps.

The global route stage's hold repair also put an HB4 (129 ps at SS) on every
query input, whose setup window is about 160 ps.

Fix
---

``flow/cts.tcl`` now settles the port registers on the global route: each
leaf's arrival is read there, against the mean from placement, and the leaf's
edits are judged on placement estimates with its own offset between the two
readings. A late leaf loses the delay buffers of an earlier pass first, and
climbs the tree only in the first pass. A first try (``route-5a``, not routed)
aimed the climb at the mean and left the rehung leaves up to 58 ps late on the
global route, because a rehung pair's long wire read 29 to 62 ps later there
than on placement estimates. The climb now aims 40 ps early, and the second
pass only delays early leaves with buffers beside their sinks or removes
delays. Hold repair keeps a setup margin (20 ps at the clock and global
route stages, 10 ps at the ECO).

Figures
-------

The flow's own reports: setup and slew at SS, hold at SS and FF, port
register spread read on the global route at the end of the clock stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - transform ``route-6``
     - transform ``route-7``
     - tile ``route-4``
     - tile ``route-5``
   * - port registers on the global route
     - -
     - 195.7 to 221.7 ps, mean 206.0 ps
     - 365.1 to 433.3 ps, mean 356.9 ps
     - 348.3 to 401.8 ps, mean 359.7 ps
   * - clock tree
     - -
     - +2.7 setup, +9.7 / +8.8 hold
     - -46.9, -6.4 / -7.7
     - +18.2, -15.7 / -4.1
   * - global route, repaired
     - -
     - +0.6, +27.7 / +10.0, 0 slew pins
     - -27.1, -9.3 FF, 0 pins
     - -26.3, +20.9 / -1.6, 2 pins
   * - detailed route
     - -
     - +11.2, +21.5 / +7.0, 0 pins
     - -35.9, +13.2 / -6.2, 2 pins
     - -20.6, +10.7 / -4.0, 3 pins
   * - ECO
     - +13.5, +7.0 FF
     - +11.2, +21.5 / +7.0 (no cell changed)
     - -21.4, +7.1 / -12.6, 0 pins
     - -4.2, -21.7 / -16.7, 0 pins, clock 97.8 ps

The transform's full sign-off run with ``--record`` passed (28 checks):
+9.8 ps setup at SS, +7.0 ps hold at FF, 9.23 mW; ``check-targets``
(54.48%), ``check-clock-slew`` (48.2 ps at SS, 35.2 ps at FF) and
``scan-shift`` (2 chains, 57 s) pass. Its revision B on ``route-7`` passed
sign-off with ``--record`` too (29 checks): +14.9 ps setup, +5.0 ps hold at
10 ps of hold uncertainty, no pin over 110 ps, 0.03% of cells moved; its
``check-targets``, ``check-clock-slew`` and scan shift pass.

The tile's worst paths at the global route and detailed route stages are its
query inputs (-20.6 ps at ``query_data[22]``): the global route stage reads
the inputs against its own mean (406.5 ps), 50 ps later than the query
registers, and put HB3 cells (82 ps at SS) on them for hold; at detailed
routing the mean read 384.7 ps and the query registers 338.3 ps.

The tile's ECO split five clock wires over 60 ps before its repairs, and
rerouted every signal net while keeping the other clock nets' wires. Four of
the five were the long wires of rehung pairs, which the clock stage could not
split because their guides gave the walk no route (``no route found`` for
``clkbuf_port_1_wire6602``, ``clkbuf_port_settle1_late_2_wire6681`` and
``clkbuf_port_settle1_late_3_wire6683``, among 12 such lines). The ECO split
them at their straight midpoints, its hold repair then read the new nets on
placement estimates and found one endpoint, and the fill registers behind
``clkbuf_port_settle1_late_3`` came about 55 ps after the mean at FF::

  clkbuf_port_settle1_late_3/Y (BUFx12_ASAP7_75t_L)   0.1660
  clkbuf_eco_310375/Y (BUFx12_ASAP7_75t_L)            0.2196
  clkbuf_settle_wire1_26672/Y (BUFx12_ASAP7_75t_L)    0.2371
  clkbuf_port_settle1_late_3_near/Y (BUFx8_ASAP7_75t_L) 0.2632
  fill_data_q[23]$_DFF_P_/CLK                         0.2641
  hold/func/FF: -0.023833 ns, fill_data[23] to fill_data_q[23]$_DFF_P_/D; 25 of 11660 endpoints miss

The tile's full sign-off run (not recorded) ended in SIGNOFF FAIL with 26
checks passed. Setup passes (+4.1 ps at SS), and port register skew passes for
the first time, so ``clocks`` and ``record`` failed only on their stale
pending rows, which are removed. Hold misses at every corner (-28.9 ps at SS,
-23.8 ps at FF, all from ``fill_data``). ``check-targets`` passes (51.69%);
the project's clock slew check fails at 97.8 ps on ``clkbuf_eco_210374/A``,
the first half of one of the split wires.

Scan shift passes on the tile's ``route-5`` (2 chains, 77 s). Not run on it: ``--record`` and revision B.

Next: put repeaters on a rehung pair's wire when it is hung, so that no such
wire is left to the ECO, and split a wire without a followable route at its
straight midpoint at the clock stage. A trial of both at the clock stage, in a
scratch tree, is below.

Trial ``route-6a`` of both partitions ran in a scratch tree on this pass's flow
with that change to ``flow/cts.tcl`` (repeaters every 60 um on the wire of
every pair that the port-register passes hang, and a split at the straight
midpoint where a wire's guides cannot be followed). It was not committed,
because the recorded figures and revision B's goals rest on the transform's
``route-7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile ``route-5``
     - tile ``route-6a``
     - transform ``route-7``
     - transform ``route-6a``
   * - port registers on the global route
     - 348.3 to 401.8 ps, mean 359.7 ps
     - 328.7 to 395.7 ps, mean 356.2 ps
     - 195.7 to 221.7 ps, mean 206.0 ps
     - 196.7 to 221.5 ps, mean 205.9 ps
   * - clock tree, setup and hold (SS / FF)
     - +18.2, -15.7 / -4.1
     - +32.3, -22.1 / -8.4
     - +2.7, +9.7 / +8.8
     - +2.6, +9.2 / +8.8
   * - wires left with no route to follow
     - 12 lines, none split
     - 3, split at their midpoints
     - 0
     - 0
   * - sign-off
     - SIGNOFF FAIL, 26 passed
     - not routed
     - SIGNOFF PASS, +9.8 setup, +7.0 hold
     - SIGNOFF PASS (28 passed, the lock not compared in the scratch tree), +8.9 setup, +6.3 hold

The tile's ``route-6a`` was not taken past the clock stage.

Tile ``route-6``: clock-wire splits only where a buffer can stand
----------------------------------------------------------------

``route-6`` rebuilt the tile in place from its clock stage on the flow of
commit ``500e071``, at 8 threads. Its clock stage and ECO split a slow clock
wire only at a place on its guides that has a row site within 5 um, clear of
the RAMs and their blockages (``flow/clock_wires.tcl``). The reason is
route-5's ECO: its five splits stood at the straight midpoints between a
driver and its loads across leaf RAM B, the legalizer took them to the far
side, and the first halves, routed round the RAM's foot on M2 and M3, stayed
at up to 97.8 ps, while its hold repair read them as straight wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route-5``
     - ``route-6``
   * - clock stage: port registers on the global route
     - 348.3 to 401.8 ps, mean 359.7 ps
     - 344.3 to 395.3 ps, mean 355.4 ps
   * - clock stage: setup; hold SS / FF; clock slew
     - +18.2; -15.7 / -4.1; 52.1 ps
     - +11.6; -24.8 / -10.8; 53.6 ps
   * - clock wires left over 60 ps on the global route (settle pass)
     - 3 with no route found
     - 25 lines ``left``, no site within 85% of the route
   * - global route stage
     - incremental repair: -26.3; +20.9 / -1.6; 2 slew pins
     - GRT-0183 on ``net9880``, repair on placement estimates: -11.4; +7.3 / -6.4; 234 slew pins
   * - detailed route
     - -20.6; +10.7 / -4.0; 3 slew pins
     - -4.8; -6.8 / -9.5; 255 slew pins
   * - ECO
     - +4.1 at sign-off; hold -23.8 at FF
     - -68.2 (TNS -585); +15.8 / -1.2; 139 slew pins up to 221.3 ps

The wires that the site-aware split left run along the channel between leaf
RAM B and the stack RAMs, which has no rows below 46.9 um, and along the die
edge at the RAMs' feet; route-5's splits there had been legalized to usable
places. The global route stage then stopped on GRT-0183 and repaired on
placement estimates, and after the ECO ``query_q[39]``'s register was clocked
at 315.7 ps against a mean of 355.5 ps, so two hold cells (HB2, 71 and
87 ps) on its input cost 68.2 ps of setup. ``route-6`` was not signed off.
The clock stage went back to route-5's (commit ``a5ac248``; its database is
byte for byte route-5's, rebuilt in a scratch tree at 8 threads), and only
the ECO keeps the site-aware split.

Tile ``route-7``: route-5's routed database with the site-aware ECO
--------------------------------------------------------------------

``route-7`` is route-5's clock stage, global route and detailed route (the
clock stage rebuilt byte for byte, see above) with the ECO of commit
``a5ac248``, at 8 threads. The ECO split the five slow clock wires at sites
along their routes: 26.5 to 65.8 um along routes of 87 to 133 um, at the
corners of leaf RAM B, where route-5's ECO had put them at the straight
midpoints across the RAM::

  splitting clock net clkbuf_port_settle1_late_2_wire6681 for 1 loads at 76.095 89.775, 57.0 um along its route
  splitting clock net clkbuf_port_settle1_late_3_wire6683 for 1 loads at 67.26 87.615, 65.8 um along its route
  clock wires split: 5

The project's clock slew check now passes: 60.4 ps at SS and 55.2 ps at FF
(``clkbuf_sram_u_stack_ram1_u_macro_near/A``), against 97.8 and 91.6 ps on
route-5. The fill registers' hold misses are gone. The tile's full sign-off
run with ``--record`` ended in SIGNOFF OPEN, with every check passing but
``slack``, whose row is pending: hold misses at every corner in both modes on
the scan path from ``u_result_sender/result_data[20]`` to
``result_data[17]/SI`` (-14.6 ps at SS, -18.5 ps at TT, -19.9 ps at FF, 7 to
9 endpoints), whose capture register is clocked about 58 ps after the launch
one at FF; setup passes. The ECO's hold repair read the split halves of the
result registers' clock wire on placement estimates, and the routed halves
came later. The ECO's hold repair needs the routed arrivals of the wires it
splits: a second ECO round on the tile, which repairs on the first round's
extracted parasitics, is the next step. The record was not kept, since the
run did not pass.

Tile ``route-8``: a second ECO round
------------------------------------

``route-8`` ran the ECO in two rounds on route-5's routed database (flow of
commit ``d0bfe8f`` with two rounds set for the tile, 8 threads). Round 1 was
route-7's ECO and repeated its figures exactly. Round 2 repaired on round 1's
extraction: it split no clock wire, added 7 delay cells (20 cells added or
resized) and routed all 50,290 signal nets again::

  hold: 7 delay cells added (eco2_), 0 endpoints left
  cells added or resized by the ECO: 20
  nets to route again: 50290
  ECO: 0 violations

.. list-table::
   :header-rows: 1

   * - ECO, flow's report
     - setup SS
     - hold SS / FF
     - slew pins
   * - round 1 (route-7)
     - -3.6
     - -14.6 / -19.9
     - 0
   * - round 2
     - -29.3 (TNS -52.3)
     - +23.7 / +5.2
     - 0

Round 2 mended hold but took setup to -29.3 ps on the input path from
``query_data[32]`` to ``query_q[32]``, through an HB2 that it added with
20 ps of setup reserve. The ECO timed that HB2's new net with no wire
(``eco_estimates.rst``), so it drove 0.6 fF in the ECO's view and 4.0 fF
with 70.1 ps of delay once routed. The run was not signed off. Its database
was lost as well: ``flow/eco.tcl`` was edited while the run read it, and the
script stopped on the edited text after its last round, so make deleted the
target. Route-7's ECO databases were restored from a copy for the next
stage. The ECO script's later changes run only at the top, which was read in
the script and not checked by a rebuild.

Tile ``route-9``: hold mend on the ECO's extraction
---------------------------------------------------

A hold mend stage (``flow/hold_mend.tcl``, between route repair and fill)
reads the ECO's extracted SPEF, times the nets that it changes on placement
estimates (``eco_estimates.rst``), and puts a delay cell in front of each
register that misses 5 ps of hold (20 ps from a port), keeping 20 ps of setup
reserve. On route-7's ECO database it added 16 delay cells, at the fill data
registers and the result sender's scan path. Routing them took four tries:

.. list-table::
   :header-rows: 1

   * - Try
     - Routing
     - Result
   * - 1
     - the delay cells' nets, after extracting in the same session
     - stopped: the extraction drops the router's patches, and the router
       read 555,617 violations; the stage now reads the ECO's SPEF instead
   * - 2
     - the delay cells' nets among the wires in place
     - DRT-1231 at ``u_query_queue/entries[24]/SE``, a net it had not touched
   * - 3
     - the nets of every cell within 2 um of a delay cell as well, and
       ``entries[24]``'s nets again after DRT-1231
     - 1,588 violations left through the router's 64 passes
   * - 4
     - every signal net, clock nets kept, as the ECO does (8 threads,
       66 minutes)
     - 0 violations

The flow's report after try 4 read -0.4 ps of setup at SS, +23.7 ps of hold
at SS and +5.7 ps at FF, and no slew pin over the limit. The tile's full
sign-off run on it ended in SIGNOFF FAIL (24 passed): setup (+6.1 ps) and
hold (+5.7 ps) passed, but the 16 new nets had no wires::

  FAIL  routing      4 of 5 items passed
        fail opens: 16 of 51043 signal nets open: holdnet_mend_510479 (holdcell_mend_510434/Y
        on M1 at 129.773 87.984 um does not reach fill_data_q[15]$_DFF_P_/D) ...

``lvs`` and ``parasitics`` failed on the same 16 nets, and ``slack`` only on
its pending row, which no longer failed. The stage had started its
incremental global route after the delay cells went in, so the global router
never saw their nets and the detailed router had no guides for them. The
stage now starts it before the edits, as the ECO does. ``check-targets``
(51.70%), ``check-clock-slew`` (60.6 ps at SS, 55.4 ps at FF) and
``scan-shift`` (2 chains, 108 s) passed on ``route-9``. The record was not
kept. ``route-10``, the same stage with the fix, was started from route-7's
ECO database.

Tile ``route-10``: the mend's nets routed
-----------------------------------------

``route-10`` ran the stage with its incremental global route started before
the edits, on route-7's ECO database (flow of commit ``0814c78``, 8 threads).
It added the same 16 delay cells and routed all 50,289 signal nets again with
no violation in 65 minutes, but the flow's report read a setup miss::

  setup  slow  wns     -26.4 ps  tns       -47.3 ps
  hold   slow  wns      24.9 ps  tns         0.0 ps
  hold   fast  wns       5.9 ps  tns         0.0 ps

Two of the cells, HB2s in front of ``query_q[32]`` and ``query_q[21]``, had
been timed at their registers' pins, where the mend puts them. The port
registers stand packed, and the legalizer moved the two cells 17.4 and 16.6 um
away. Routed, each drove 3.7 to 3.8 fF for 64 to 68 ps at SS, and the two
paths missed setup by 26.4 and 18.1 ps. In ``route-9`` these nets were open,
which hid it. At the legal places, placement estimates read -24.4 and
-13.6 ps, within 2 to 5 ps of the extraction. The run was not signed off.

The stage now checks setup again once the delay cells are legal. It estimates
their nets, times again (an estimate alone leaves the old delays in place),
steps a cell down while its register keeps less than the 20 ps reserve, and
takes the cell out where an HB1 still leaves less. On route-7's ECO database
it keeps 14 cells and takes out the two on the query inputs, where an HB1
would leave 9.0 and 2.7 ps. Without them, ``query_q[32]`` reads +24.4 ps of
hold at FF on placement estimates. A first form of the check read the delays
from before legalization and kept both cells, and its run was stopped in
detailed routing. The transform's stage adds no cell, and its netlist, views
and SPEF body came out identical again.

Tile ``route-11``: sign-off
---------------------------

``route-11`` ran the stage with the setup check on route-7's ECO database
(flow of commit ``b8be347``, 8 threads). The mend added 16 delay cells, kept
14 after legalization and took out the two on the query inputs::

  hold mend: holdcell_mend_1410443 to be removed, 9.0 ps of setup left at its legal place
  hold mend: holdcell_mend_1510444 to be removed, 2.7 ps of setup left at its legal place
  hold mend 14 delay cells, 50287 nets routed again, 0 violations

The full reroute took 58 minutes. The flow's report read -3.6 ps of setup at
SS on ``query_data[29]`` to ``query_q[29]``, +23.5 ps of hold at SS and
+5.2 ps at FF. Sign-off read setup 8.6 ps better than the flow (route-9:
6.5 ps). A first full run failed only on the pending rows of route-9's open nets,
which nothing failed under any more. With them removed, the full run with
``--record`` ended in **SIGNOFF PASS** (28 passed, 822 s at 12 cores).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (sign-off)
     - route-11 (sign-off)
   * - setup, SS, ``func``
     - +6.1 ps
     - +5.0 ps
   * - setup, SS, ``shift``
     - -
     - +1,345.4 ps
   * - hold, FF
     - +5.7 ps
     - +5.2 ps
   * - hold, SS
     - -
     - +21.0 ps
   * - open nets
     - 16
     - 0
   * - power
     - 26.08 mW
     - 26.08 mW

The project's checks pass on ``route-11``: ``check-targets`` (utilization
51.70%, SLVT 0.60%, hold buffers 4.85% of cell area), ``check-clock-slew``
(60.7 ps at SS and 55.6 ps at FF, in both modes) and ``scan-shift`` (2 chains,
75 s).

Tile revision B on ``route-11``
-------------------------------

Revision B's ECO (``eco/revb.tcl``, flow of commit ``55136a6``, 8 threads) ran
on ``route-11``'s routed database. Revision A's sign-off gave the setup goals
(+4.993 ps in ``func``, +1,345.4 ps in ``shift`` at SS). At 10 ps of hold
uncertainty the tile missed hold by 16.8 ps at FF in ``shift`` and met it by
0.2 ps in ``func``, and 151 pins were over 110 ps. The ECO added 48 delay
cells in ``func``, 138 in ``shift`` and 71 more in ``func`` after shift's setup
repair, and its report on placement estimates then read +8.7 ps of setup and
+5.0 ps of hold at FF in ``func`` with no slew pin over the limit. It moved
268 cells (0.51%). Routed and extracted, the first try read::

  setup  slow  wns    -101.7 ps  tns     -1831.5 ps
  hold   fast  wns       4.4 ps  tns         0.0 ps
  shift: 48 pins over the slew limit

The worst paths run from the query inputs through an HB4 that the shift
pass had put in front of a query register (``holdcell_revb_shift_5310995``
before ``query_q[43]``), 136 ps at SS with 5.8 fF and a 117 ps slew. As in the
tile's ``route-10``, the delay cells were timed at their registers' pins and
the legalizer moved them off the packed port registers. The shift pass needs
them because the query inputs' hold in ``shift`` is referred to the register
nearest that mode's mean arrival, which lies earlier than in ``func``.

The second try checks every delay cell of the ECO at its legal place, in
``func``, and steps it down or takes it out as the hold mend stage does. Of
257 delay cells, 49 stepped down, and 29 of those came out because an HB1
still left less than the 10 ps target (the worst had read -80.5 ps at its
legal place). Its detailed route stopped on DRT-1231
(``u_query_queue/entries[334]/SI``) and began routing all 50,941 signal nets
again, which would not have finished inside this pass, so the run was stopped
there. It was not extracted, and the hold that the 29 cells had mended is
open again. Neither try was signed off. The next step is to make the delay
near the query registers without moving cells, for example by threshold
swaps on the input paths' buffers, whose footprint stays.


Tile revision B, third try: shift mode on the clock gates' views
-----------------------------------------------------------------

The first two tries read the query inputs' shift-mode hold at -31.2 ps at SS
and -16.8 ps at FF, where revision A's sign-off had read +21.0 ps at SS in
``shift``. A session on ``route-11``'s database and extraction with revision
B's shift SDC showed the reason: the port budgets' reference register was
``u_context_rotation/stage4_cache_node[5]`` at 285.4 ps (early), against the
query registers at 385.9 ps. On the kit's own views an ICG whose SE is held
at 1 passes no rising edge in OpenSTA, so in ``shift`` the registers behind
the clock gates had no clock arrival and the mean that ``at_mean_arrival``
takes fell about 70 ps early. Sign-off times those registers. On copies of
the sequential views with that condition dropped (``flow/kit.mk``, the copies
that flat timing already used), the same session read a mean of 353.9 ps in
both modes, +16.1 ps of hold at SS and +0.2 ps at FF in ``shift``, as in
``func``. The 138 shift delay cells of the first try had mended misses that
sign-off does not see.

The ECO now times both modes on those views (``eco/revb.mk``). The third try
(flow of this pass, 8 threads, on ``route-11``) added 48 delay cells in
``func``, 38 in ``shift`` and 13 after shift's setup repair, took 13 of 99
out at their legal places, and moved 108 cells (0.20%). Routed, it read
+8.2 ps of setup and +4.0 ps of hold at FF in ``func``, +1,358.0 ps in
``shift``, and 14 pins over 110 ps (the ECO stage's report)::

  hold7383/A                            110.00  137.99  -27.99 (VIOLATED)
  hold10819/Y                           110.00  137.69  -27.69 (VIOLATED)
  hold7757/A                            110.00  113.65   -3.65 (VIOLATED)
  u_query_queue/entries[354]$_DFF_P_/D  110.00  110.97   -0.97 (VIOLATED)

Three drivers: two HB4 delay cells of revision A's hold repair in RVT, each
driving 22 um of wire (5.3 fF), and ``place4669``, a BUFx3 in RVT driving 22
query queue registers (18.5 fF). The repair had judged these nets on
estimates that the routed wires exceeded. A slew mend stage
(``eco/revb_mend.tcl``, with ``flow/slew_mend.tcl``) now follows the ECO on
its routed database. A first form put a buffer beside each HB4; the legalizer
moved one away and its input read 126.4 ps. A session showed the HB4s at
97.5 and 80.4 ps in SLVT with 59.8 and 48.9 ps of hold left, so the mend
swaps flavours first and buffers a delay cell only where a swap is not
enough. The final mend took every driver of a net over 100 ps: 9 flavour
swaps and one buffer sized up two steps (BUFx6f to BUFx10), 2 nets routed
again::

  slew mend: hold10819/Y (HB4xp67_ASAP7_75t_R) at 138.0 ps, now HB4xp67_ASAP7_75t_SL at 97.5 ps
  slew mend: place4669/Y (BUFx3_ASAP7_75t_R) at 111.0 ps, now BUFx3_ASAP7_75t_L at 93.7 ps
  slew mend: u_leaf_unit/g_lane[1].u_lane/place4218/Y (BUFx6f_ASAP7_75t_SL) at 104.2 ps, now BUFx10_ASAP7_75t_SL at 99.8 ps

The flow's report after the mend: +5.6 ps of setup at SS and +4.1 ps of hold
at FF in ``func``, +1,355.3 ps and +4.1 ps in ``shift``, no pin over 110 ps
(worst 99.8 ps).

Revision B's full sign-off run with ``--record`` (``-j 6``, 22 min 46 s) ended
in **SIGNOFF PASS** (29 passed): +7.7 ps of setup at SS against revision A's
+5.0 ps, +4.1 ps of hold at FF with 10 ps of uncertainty, 0.21% of cells
moved, and ``frozen`` passes::

  figures: ... power_mw=26.115 period_ns=1.176 setup_slack_ns=0.007711 hold_slack_ns=0.004124 ... moved_share=0.0021162
  SIGNOFF PASS search_tile_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its project checks: ``check-clock-slew-revb`` passes (61.4 ps at SS, 56.2 ps at
FF in both modes), ``scan-shift-revb`` passes (2 chains, 103 s), and
``check-targets-revb`` fails on utilization alone::

  FAIL utilization: 52.16%, target band 50.92% to 52.0% (at most the target, and within one 2.16 um outline step of it)
  PASS SLVT share: 405 of 51035 logic cells, 0.79%, at most 35.0% (taps, fill and decap not counted)
  PASS hold buffers: 3436 buffers, 345.6 um2 of 7015.6 um2 cell area, 4.93%, under 8.0%

The ECO adds 61.6 um2 of cells (delay cells for the 10 ps hold uncertainty,
repeaters for the 110 ps limit) into a core that revision B keeps frozen,
where revision A stood at 51.70%. No area recovery was tried in this pass.

Transform revision B again (``revb-2``)
---------------------------------------

The transform's revision B was run again on ``route-7`` with this pass's flow
(clock gates' views in shift mode, the ECO writing ``5_eco.odb`` and the slew
mend after it; 4 threads). The mend found no net over 100 ps and changed
nothing. Sign-off with ``--record`` (``-j 6``, 16 min 39 s) ended in
**SIGNOFF PASS** (29 passed) with the figures of the first run: +14.8 ps of
setup at SS, +4.9 ps of hold at FF, 0.03% of cells moved::

  figures: ... power_mw=9.2378 period_ns=1.176 setup_slack_ns=0.014789 hold_slack_ns=0.004916 ... moved_share=0.00029595
  SIGNOFF PASS pose_transform_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``check-targets-revb`` (utilization 54.65%, SLVT 0.28%, hold buffers 0.88%),
``check-clock-slew-revb`` (48.2 ps at SS, 35.3 ps at FF) and
``scan-shift-revb`` (2 chains, 68 s) pass.

Tile revision B, utilization: slew repaired to 5% (trial, not signed off)
--------------------------------------------------------------------------

Revision A's extraction of ``route-11``, read with revision B's SDC, has 37
nets over 110 ps, 138 over 104.5 ps and about 270 between 93.5 and 110 ps
(a session on ``6_final.odb`` and ``6_final.spef``). The ECO repaired slew to
15% under the limit (93.5 ps) on every net; the tile routes only the nets
that the ECO changes, so the others keep revision A's wires and their
extracted slew is exact, and the changed ones are read again after routing
by the slew mend. The ECO now repairs the tile to 5% (``REVB_SLEW_MARGIN``
in ``eco/revb.mk``; 15% elsewhere, as before), and the mend first swaps
flavours on the setup paths under revision A's figure plus 2 ps, in each
mode, before its incremental route (``eco/revb_swaps.tcl``), since setup read
on estimates for the changed nets fell after routing.

Trial in a scratch clone (commit ``96ad37e`` with these changes, 8 threads,
``route-11``'s ``6_final.odb`` and extraction copied), beside three other
runs:

* ECO: 98 slew violations on the estimates (367 at 15%), 103 buffers in 80
  nets (368 in 234), 35 cells resized (158); 235 cells added, 71 resized, 52
  moved (0.10%), 538 nets routed again (1,322), 0 violations. Its report:
  -2.7 ps of setup at SS, +2.5 ps of hold at FF, 16 pins over 110 ps (worst
  164.5 ps), cell area 6,978.0 um2, utilization 51.9% (7,015.6 um2 and 52.2%
  in ``revb-3``; the target of 52% allows 6,994.3 um2). The worst path ran
  from ``query_data[21]`` through a revision B HB1 in LVT driving 4.4 fF at
  83.2 ps into ``query_q[21]``.
* A mend whose setup swaps left delay cells alone made 2 swaps and reached
  +3.8 ps, under revision A's +5.0 ps. A session with delay cells allowed to
  swap within their 5 ps of hold made 2 swaps and read +7.4 ps in ``func``
  (shift +1,358.8 ps), and the mend now swaps them.
* That mend (2 setup swaps, 86 slew swaps, 7 size steps, 1 buffer, 8 nets
  routed again, 0 violations) ended the trial with +4.4 ps of setup at SS,
  +2.4 ps of hold at FF, +1,359.4 ps in ``shift``, no pin over 110 ps (worst
  102.4 ps), and utilization 51.9% (6,978.3 um2): the utilization is met and
  setup is 0.6 ps under revision A's figure. The mend with delay cells
  swapping, which the flow now holds, has not run to its end, and no
  sign-off run was made on the trial. The main checkout's build keeps
  ``revb-3``, on whose views the top's ``revb-4`` was built.

A second trial ran the mend as the flow now holds it (``eco/revb_mend.tcl``
and ``eco/revb_swaps.tcl`` of commit ``e722888``, 8 threads) on the first
trial's ``5_eco.odb`` and extraction, beside ``make signoff`` and a build of
the top: 2 setup swaps on 2 endpoints under 6.993 ps, then the slew mend (4
cells placed, 8 nets routed again, 0 routing violations). Its report:
+8.0 ps of setup at SS (revision A's figure is +5.0 ps), +2.4 ps of hold at
FF, ``shift`` +1,359.4 ps and +2.4 ps, no pin over 110 ps (worst data pin
102.4 ps, clock 61.1 ps), utilization 51.9% (6,978.3 um2), hold buffers
4.94% of cell area. These are the flow's figures on the scratch build; no
sign-off run was made on it.

Tile revision B ``revb-4`` (``make signoff``, third sitting)
------------------------------------------------------------

The third sitting of the fifth ``make signoff`` (clone of commit ``8f6d551``,
8 threads) built the tile's revision B on its own rebuild of ``route-11``
with the flow as it stands: the ECO at 5% under the limit and the mend with
its setup swaps. Its ``5_eco.odb``, ``6_final.def`` and ``6_final.v`` are
byte for byte those of the second trial above, whose flow report the build
repeats (+8.0 ps setup, +2.4 ps hold at FF, worst data pin 102.4 ps).

* Sign-off (``signoff run signoff/search_tile_revb.toml``, in the sitting):
  28 passed, ``record`` failed alone (``moved_share`` 1.02e-03, recorded for
  ``revb-3`` as 2.12e-03). Figures: +7.3 ps setup at SS, +2.4 ps hold at FF,
  0.10% of cells moved, 26.10 mW, its goals (setup not below revision A's
  +5.0 ps, cells moved at most 3%) met. The run was made again with
  ``--record`` in the clone on the same build (**SIGNOFF PASS**, 28 passed,
  the same figures), and ``runs/signoff.csv`` holds them.
* ``check-targets-revb``: utilization 51.88% (the target 52%), SLVT 0.83%,
  hold buffers 4.94% of cell area, and the 10 ps and 110 ps in both modes'
  SDCs: PASS. ``check-clock-slew-revb``: 61.1 ps at SS, 55.9 ps at FF, PASS.
  ``scan-shift-revb``: 2 chains in 73 s, PASS.

``revb-4`` replaces ``revb-3`` as the tile's revision B. The top's revision B
is built on its views in ``make signoff``; ``revb-4`` of the top was built on
``revb-3``'s.
