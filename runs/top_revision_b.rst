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

Next: run revision B at the top in two rounds, as the top's ECO does
(repair on the first round's extraction, route again), and let the slew mend
split long wires along their routes, as the ECO does, and step flops up in
size.
