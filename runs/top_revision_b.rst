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

Second try
----------

The second try (flow of the commit that adds this record) was started on the
same database.
