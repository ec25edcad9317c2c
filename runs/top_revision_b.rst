Top revision B on ``route-5``
=============================

Revision B's ECO (``eco/revb.tcl``, 8 threads) ran on the top's signed-off
``route-5`` (``build/pungwe_nne/6_final.odb`` and its extraction), with the
partitions' revision B views (tile ``revb-3``, transform ``revb-2``). Read
with revision B's constraints, the top had 468 pins over 110 ps and +7.5 ps
of hold at FF in both modes (10 ps of uncertainty), with +1.2 ps of setup at
SS in ``func``.

First try: the changed nets routed among the wires left in place
-----------------------------------------------------------------

The ECO (flow of commit ``f1951d8``) inserted 478 repeaters on 323 nets and
18 delay cells, and its report on estimates read +10.9 ps of setup in
``func``, +5.1 ps of hold at FF and no pin over the limit in ``shift``. It
moved 159 cells (0.68%) and routed its 1,531 changed nets among the wires
left in place. The detailed router did not converge::

  [INFO DRT-0199]   Number of violations = 14421.
  [INFO DRT-0199]   Number of violations = 3658.
  [INFO DRT-0199]   Number of violations = 2579.
  [INFO DRT-0199]   Number of violations = 2103.
  [INFO DRT-0199]   Number of violations = 2021.
  [INFO DRT-0199]   Number of violations = 1867.
  [INFO DRT-0199]   Number of violations = 1825.

The run was stopped in its seventh optimization pass, about 30 minutes into
detailed routing. The top's own ECO and hold mend route every signal net
again, clock nets kept, on a full global route (the ECO's incremental global
route had stopped on congestion, GRT-0232, ``runs/top_fill_trunk.rst``), and
the hold mend's full route of 17,929 nets on ``route-5`` ended with no
violation. Revision B now does the same at the top, and the
partitions still route only their changed nets.

Second try: every signal net routed again
-----------------------------------------

The second try (flow of commit ``fe23e88``) made the same edits (501 cells
added, 243 resized, 159 moved, 0.68%) and routed all 18,492 signal nets again
on a full global route, clock nets kept. The detailed route converged
(7,581 violations after the first pass, 0 at the end, about 25 minutes), but
the extracted layout missed revision B's targets (the ECO stage's report)::

  setup  slow  wns      -8.2 ps  tns       -16.0 ps
  hold   fast  wns      -2.7 ps  tns        -4.3 ps
  slew   worst clock   64.1 ps  data  165.1 ps
  max slew violations at the slow corner: 67

The ECO repairs on placement estimates for the nets that it changes, and a
full reroute at the top draws every net again, which moved setup by 19 ps
and hold by 8 ps from the estimates (+10.9 and +5.1 ps); the top's own ECO
takes two rounds for the same reason. The worst slew pins are on the result
buffers' flops and on long wires between repeaters in the channels
(``wire9420`` and ``wire11538``, a BUFx4f and a BUFx12f driving channel
wire).

The slew mend found 73 drivers of nets over 100 ps. Flavour swaps and
sizing brought most within the target on their estimates, but the long
channel wires stayed near 100 to 118 ps even on a BUFx24 (wire resistance,
not the driver, sets their slew), and the result buffers' flops in SLVT
have no size step in the mend. Those need a split of the wire and a larger
flop respectively.

After the mend (85 flavour swaps, 26 size steps, 26 nets routed again with
no violation), the flow's report read::

  setup  slow  wns      -8.1 ps  tns       -15.7 ps
  hold   fast  wns      -2.6 ps  tns        -4.1 ps
  slew   worst clock   64.1 ps  data  120.2 ps
  max slew violations at the slow corner: 11

It listed 13 drivers still over its target on their estimates: seven channel
repeaters (up to 117.7 ps on a BUFx24), four result buffer flops in SLVT (up
to 120.2 ps) and two of the transform's query outputs. The GDS was written;
no views and no sign-off run were made from this try.

A second round on the ECO's extraction
--------------------------------------

The top now takes a second round (``eco/revb_repair.tcl``) on the second
try's ``5_eco.odb`` and its extraction, in place of the slew mend alone: it
repairs on the routed parasitics, routes again only the nets at the cells
that it changes among the wires left in place, mends slew, and writes
revision B's final database. Both runs below read the same ``5_eco.odb``
(second try, commit ``fe23e88``) at 8 threads.

First form (not committed; it ran to its report in 26 minutes). It repaired
setup with the resizer's full set of moves (6 cells:
1 size step, 5 flavour swaps; +13.1 ps on its estimates), hold with
``repair_timing -hold`` (6 resized) and 20 delay cells from the hold mend
(paths from input ports to 20 ps, delay cells allowed down to the 6.2 ps
setup target), and slew as the mend does, with 4 flop size steps, 2 wires
split at their route's midpoint and 7 wires that had no place for a
buffer. Its 46 new or resized cells and 59 flavour swaps put 320 nets on
the incremental route, which converged (1,126 violations after the first
pass, 0 at the end). The extraction read::

  setup  slow  wns     -16.6 ps  tns       -21.9 ps
  hold   fast  wns       1.1 ps  tns         0.0 ps
  slew   worst clock   64.1 ps  data  169.1 ps
  max slew violations at the slow corner: 4

* -16.6 ps: ``score_ready`` to ``u_score_output/queue[2][13]``, through
  revision A's delay cell ``holdcell_grt_310595`` and a second HB4 that the
  hold mend had added for the 20 ps port margin (82.2 ps, routed with
  2.0 fF). The path's hold slack at FF was 61.0 ps with it.
* -5.3 ps: tile 3's result buffer occupancy to the query router's
  ``outside_valid``, where the round had sized ``_762_`` up (NAND2x1 SLVT to
  NAND2x2 LVT) and routed its nets again; the OR4x2 ahead of it then drove
  12.9 fF where it had driven 9.9 fF, +13.1 ps on the estimates became
  -5.3 ps.
* 169.1 and 158.4 ps: ``wire9419/A`` and ``wire11571/A``, the loads of two
  of the channel wires that cross the south-east tile on M6 between
  repeaters in the channels, 140 um with no site between them. Routed
  again after their drivers were swapped, ``net9417`` read 38.6 fF and
  2.06 kohm where the ECO's route had 26.0 fF and 1.89 kohm.

So setup moved by up to 28 ps from the estimates wherever a net was routed
again, while a flavour swap, which keeps the cell's footprint and wires,
read true: a probe on the same database took the worst result merge path
from -1.1 to +31.8 ps with one swap of ``u_result_merge/_761_`` (OR4x2 RVT
to LVT), and ``repair_timing -setup -sequence vt_swap`` after it took the
worst setup from -8.2 to +8.2 ps with 4 more swaps. (``repair_timing`` with
only that
move crashed in the global router's callback, SIGSEGV in
``grt::GlobalRouter::addDirtyNet``, unless the incremental global route had
started; ``replace_cell`` did not.) A second probe put the nine
partition-crossing nets on a 0.16 um rule on M6 and M7 and routed them
again; its router was at 26 violations in its fourth pass when it was
stopped, once the second form below had routed the same rule clean.

Second form (commit ``96ad37e``, 26 minutes):

* Before the incremental route starts, flavour swaps alone: each cell on a
  setup path under the target (revision A's figure plus 5 ps, 6.2 ps in
  ``func``, 708.1 ps in ``shift``) goes one step faster where that raises
  the endpoint's slack and keeps the cell's own hold slack at 5 ps or more
  (7 swaps: -8.2 to +8.2 ps), then the slew mend's swaps (85). Their nets
  keep their wires.
* Then, on the incremental route: ``repair_timing -hold`` resized 6 cells
  (-2.7 to +6.3 ps at FF on the estimates) and the hold mend, with paths from
  ports mended to 10 ps and 20 ps of setup kept at each delay cell, added
  none. The constraints are read after the parasitics, so the port budgets
  count from the register that sign-off picks too.
* Slew: 19 drivers were still over 100 ps. Ten nets that cross a tile with no
  site on their route were put on a non-default rule of 0.16 um on M6 and M7
  (the next width in the layers' width table, at its 0.072 um spacing)
  before their drivers were sized (the report's count of 17 on the rule
  lists seven of them twice, once more where their split found no place),
  26 size steps, 4 flop size steps, and two transform query outputs split
  at their route's midpoint.
* 24 cells added or resized, 17 moved; 56 nets routed again (427 violations
  after the first pass, 0 after the fifth, 19 minutes).

Its extraction, the stage's report::

  setup  slow  wns       8.4 ps  tns         0.0 ps
  hold   slow  wns      20.2 ps  tns         0.0 ps
  setup  fast  wns     278.3 ps  tns         0.0 ps
  hold   fast  wns       0.7 ps  tns         0.0 ps
  slew   worst clock   64.1 ps  data  105.0 ps
  max slew violations at the slow corner: 0
  hold buffers 616, 61.8 um2 (2.16% of cell area)
  shift  slow  setup     716.3 ps  hold      20.2 ps
  shift  fast  setup     928.0 ps  hold       0.7 ps

Setup in both modes is over revision A's signed-off figures (+1.2 ps in
``func``, +703.1 ps in ``shift``), hold is met at both corners in both modes
with 10 ps of uncertainty, and no signal pin is over 110 ps. Hold at FF is
met by 0.7 ps only, on the result buffers' paths from tile 3 that the hold
repair's resizing took to +6.3 ps on its estimates.

Sign-off of ``revb-4``
~~~~~~~~~~~~~~~~~~~~~~

The first full run (``signoff run signoff/pungwe_nne_revb.toml -j 6
--record``, 60 minutes) ended in SIGNOFF FAIL with 29 passed and one
failure, ``crossings`` (6 of 7): revision B's configuration lacked the entry
for ``scan_in`` in ``func`` mode that revision A's had gained with
``route-5`` (revision B's functional SDC reads revision A's, which takes the
chains' setup paths as false). With that entry copied, the second full run
on the same layout (58 minutes) ended in **SIGNOFF PASS**::

  PASS  frozen       6 of 6 items passed, 398 s
  PASS  crossings    8 of 8 items passed, 345 s
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... power_mw=124.45 period_ns=1.176 setup_slack_ns=0.008384 hold_slack_ns=0.000705 ... moved_share=0.0092093
  SIGNOFF PASS pungwe_nne_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off read the flow's figures: +8.4 ps of setup at SS, +0.7 ps of hold
at FF, 169 cells moved against ``route-5`` (0.92%), IR drop 1.03% on VDD;
its ``routing`` check noted that the nets on the wide rule were held to the
LEF's spacing rather than the rule's (the LEF's spacing table asks 0.072 um
for wires that wide, as the rule does), and ``drc`` passed them. The
project's checks on ``revb-4``: ``check-targets-revb`` passes (1.35% SLVT,
2.16% hold buffers, channels 10.80 um, and revision B's 10 ps and 110 ps in
both SDCs), ``check-clock-slew-revb`` passes (64.1 ps at SS, 52.5 ps at FF,
3,115 clock tree pins in each mode) and ``scan-shift-revb`` shifts all 12
chains (320 s).
