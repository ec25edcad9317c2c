make signoff from a clean checkout
==================================

``make signoff`` builds every level from an empty ``build/`` to GDS and
views, runs ``signoff run`` in full on each level, and runs the project's
own checks. Each run below started in a fresh ``git clone`` of the
repository under ``/var/cache``, with an empty ``HOME``, as
``/usr/bin/time -v make signoff``; the partitions build side by side (8
threads for the tile, 4 for the transform), and each level's sign-off run
(``-j 6``) and checks start once its views stand.

First run, at commit ``1e18115``
--------------------------------

Started at 13:35 and stopped by hand at 14:11.

* The tile's global route stage stopped after 8 minutes with GRT-0183
  (heap underflow during 3D maze routing, net ``net9695``) inside the
  incremental repair, 27 minutes into the run. The transform reached its
  views in 19 minutes, and its sign-off run was stopped with the run.
* The tile's and the transform's ``3_place.odb`` were identical to the
  databases that the main checkout's build held, but their ``4_cts.odb``
  differed. In the tile's clock tree log only the groups of late port
  registers differed: ``flow/cts.tcl`` sorted the port registers as
  OpenSTA objects, whose names are their addresses, so their order, the
  branches built for them and everything after changed from run to run.
  They are sorted by name since commit ``e99482a``.
* The global route stage gained a second way through after GRT-0183: the
  Makefile runs it again with ``GRT_REPAIR_STATIC=1``, which repairs on
  placement estimates and then routes the whole design again. On the stopped
  run's tile clock tree database (scratch folder, 4 threads) the first
  version, which repaired on global-route parasitics without incremental
  mode, stopped with the same error, since the resizer reroutes the nets it
  changes whenever it reads global-route parasitics; the second passed, with
  -10.1 ps setup at SS and -16.8 ps hold at FF after the stage.

Runs at commits ``e99482a`` and ``16697c3`` were stopped by hand after 6
and 10 minutes, once further changes to ``flow/cts.tcl`` (below) made them
stale.

Fourth run, at commit ``f223b33``
---------------------------------

Started at 14:34:40 and ended at 19:03:13: **16,113 s** (4 h 29 min), exit
status 1. It built the tile's ``route-3``, the transform's ``route-5`` and the
top's ``route-3``: the first builds with the port registers sorted by name,
no dummy loads in the clock trees, branches balanced on the mid arrival, and
the top's clock trunk along the channels (``top_clock_trunk.rst``).

At 17:17:52, before the top's build began, the clone was brought forward to
commit ``0900008`` (``git pull``). The commits between touched only records,
the specification and ``flow/pungwe_nne.mk``, which the top's first stage
reads; the one change to the flow is the top's ECO in one round instead of
three. No stage that had run by then reads a changed file; the transform's
sign-off run read the old ``runs/signoff.csv``.

Times, from ``build/`` in the clone:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis done
     - Clock tree
     - Detailed route
     - Views
     - Sign-off run
   * - ``pose_transform``
     - 14:35:16
     - 14:39:46
     - 14:47:58
     - 14:51:57
     - to 15:28:47
   * - ``search_tile``
     - 14:35:39
     - 15:02:33
     - 16:07:46
     - 17:18:24
     - to 17:57:55
   * - ``pungwe_nne``
     - 17:18:38
     - 17:23:49
     - 17:40:22
     - 17:57:05
     - to 19:03

The tile's build took 2 h 44 min, an hour of it the ECO's detailed route,
beside scratch trials of the top at 3 and 4 threads; the top took 39
minutes from synthesis to views, and its sign-off run 66 minutes, most of
it DRC.

``build/make_signoff/summary``:

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``search_tile.signoff``
     - FAIL
   * - ``search_tile.check-targets``
     - PASS
   * - ``search_tile.check-clock-slew``
     - FAIL
   * - ``search_tile.scan-shift``
     - PASS
   * - ``pose_transform.signoff``
     - FAIL (record alone)
   * - ``pose_transform.check-targets``
     - PASS
   * - ``pose_transform.check-clock-slew``
     - PASS
   * - ``pose_transform.scan-shift``
     - PASS
   * - ``pungwe_nne.signoff``
     - FAIL
   * - ``pungwe_nne.check-targets``
     - PASS
   * - ``pungwe_nne.check-clock-slew``
     - PASS
   * - ``pungwe_nne.scan-shift``
     - PASS
   * - ``pungwe_nne.flat-timing``
     - FAIL
   * - ``four-state``
     - PASS

Sign-off runs
~~~~~~~~~~~~~

* Transform ``route-5``: every check passed but ``record``, whose figures
  were ``route-4``'s (power 8.94 mW against 9.32 recorded). A second full run
  on the same build, from the main checkout with ``--record`` (``--out
  build/signoff/pose_transform_record``), ended in SIGNOFF PASS with 27
  checks passed and wrote ``route-5``'s figures: +15.8 ps setup at SS, +6.3 ps
  hold, 8.94 mW.
* Tile ``route-3``: SIGNOFF FAIL, 23 passed (DRC, LVS, equiv, rtl, gatesim,
  coverage, mutants and IR among them). Setup passes (+5.5 ps, where
  ``route-2`` missed -13.0 ps), but hold misses at the inputs by -40.7 ps at
  SS (``query_data[42]`` to ``query_q[42]``, 94 endpoints) and -29.6 ps at FF;
  port register skew 95.9 ps against 58.8 ps, one clock pin at 61.7 ps at TT
  against 60 ps, and 36 pins over the 150 ps slew limit at SS. The flow's
  final report had read -13.9 ps of hold at SS and -4.6 ps at FF. ``record``
  failed on ``route-2``'s hold figure; a second full run on the same build
  with ``--record`` (``--out build/signoff/search_tile_record``) wrote
  ``route-3``'s figures and ended in SIGNOFF OPEN, 24 passed, with slack,
  clocks and electrical open on their pending rows.
* Top ``route-3``: SIGNOFF FAIL, 20 passed, DRC and LVS among them.
  ``clocks`` and ``gatesim`` passed every item of their own and failed only
  on their pending rows, which said they miss; the rows are removed.
  ``crossings`` failed on the configuration's entry for the reset pins in
  ``shift``: since the shift SDC holds the reset pins high, the crossing
  search leaves ``shift`` out, and the entry matched nothing. With it
  removed, ``signoff run --only crossings`` passed (7 of 7, ``--out
  build/signoff/top_crossings``). Misses: setup -134.3 ps at SS in ``func``
  (7 of 5,459 endpoints, 346 ps in all, the result merge's tile 3 occupancy
  to its merged result), 87 slew pins at SS up to 299.9 ps, IR drop 6.10% on
  VDD and 6.01% on VSS, ``rtl`` (1,021 of 2,330 registers, as in
  ``route-2``), ``levels`` (the tile) and ``record``. Hold passes in both
  modes at both corners (+2.6 ps), so ``route-2``'s -7.6 ps in ``shift`` is
  gone. Coverage 100% of lines and branches; mutants 100% and 75% in control
  logic, with the same five survivors as ``route-2``.

The top's setup miss
~~~~~~~~~~~~~~~~~~~~

The top's flow report read -38.6 ps after detailed routing and -134.3 ps
after the ECO. The worst path from tile 3's result buffer to the merged
result runs through three BUFx2 buffers (``u_result_merge/wire8694``,
``wire8679`` and ``wire8638``) that the ECO added on long channel wires:
``5_route.odb`` does not hold them and ``6_final.odb`` does. Each drives 18
to 23 fF with up to 148 ps of slew, and the ECO's setup repair did not
resize them. In ``trunk-4`` the same stage took the path from +36.8 to
-6.9 ps in its first round and to -72.2 and -134.8 ps in its second and
third, while the slew misses fell. The ECO's buffering of long wires, not
the clock tree, is the next thing to change there; it was not changed in
this run.

Project checks
~~~~~~~~~~~~~~

* ``check-targets``: transform 54.22% utilization, 0.24% SLVT, 0.65% hold
  buffers; tile 51.37%, 0.62%, 4.74%; top channels 10.80 um (7 facing
  pairs), 0.78% SLVT, 1.43% hold buffers. All pass.
* ``check-clock-slew``: transform 48.2 ps at SS and 34.1 ps at FF, top 64.4
  and 40.7 ps (3,018 clock tree pins), both pass; the tile read 67.4 and
  60.3 ps but fails on one leaf clock buffer (net
  ``clknet_leaf_82_clk_regs``) that drives no load and has no parasitics,
  left when its registers moved to a branch of their own.
* ``scan-shift``: transform 2 chains of 1,291 flops (60 s), tile 2,804 and
  2,803 (67 s), top 12 chains with 27,321 scan flops (262 s); all pass.
* ``flat-timing``: ``func`` -134.3 ps setup at SS and -8.3 ps hold at FF (the
  fill distributor to tile 3's ``fill_data_q``, 92.5 ps in all); ``shift``
  +731.0 ps setup at SS and -8.3 ps hold at FF.
* Four-state check: passes.

Fifth run, at commit ``5c461a2`` (stopped)
------------------------------------------

Started at 05:44 in a fresh clone under ``/var/cache``, with an empty
``HOME``, as ``/usr/bin/time -v make signoff``; beside it ran the top's
revision B runs of the main checkout (8 threads), a build of the top from
synthesis in a scratch clone (8 threads) and a trial of the tile's revision
B (8 threads), so its stages took longer than they would alone. It was
stopped by hand at about 11:15, in the third pass of the tile's hold mend
stage's detailed route (which writes nothing until it ends), and is meant to
go on from the stages that it left standing.

* The transform built both revisions, its sign-off runs ended in **SIGNOFF
  PASS** (revision A 28 passed, revision B 29 passed), and its checks and
  the four-state check passed. Its ``1_synth.v``, ``6_final.odb``,
  ``6_final.def`` and ``6_final.v`` and revision B's ``6_final.def`` and
  ``6_final.v`` are byte for byte those of the main checkout's build, on
  which the transform's recorded figures were signed off.
* The tile's ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
  ``5_route.odb``, ``5_2_eco.odb`` and ``5_3_route.odb`` are byte for byte
  those of the main checkout's ``route-11``. Its stages ended at 05:51
  (placement), 06:30 (clock tree), 07:10 (global route), 08:26 (detailed
  route), 10:11 (ECO) and 10:13 (route repair).
* The top had not started.

A build of the top from synthesis on the tile's ``route-11`` views (scratch
clone of commit ``96ad37e``, 8 threads, the partitions' views copied from
the main checkout) gave the same ``1_synth.v`` and ``2_floorplan.odb`` as
``route-5`` and a different ``3_place.odb`` (``route-5`` was placed and
routed on the tile's ``route-9`` views); it was stopped in its clock tree
stage after three and a half hours beside the other runs, with its log 25
lines short of the length of ``route-5``'s, so whether the top built from
synthesis on ``route-11``'s views meets sign-off is not known.

Fifth run, second sitting, at commit ``b1a1bb4`` (killed)
---------------------------------------------------------

The clone was brought to commit ``b1a1bb4`` (``git pull``; the changed files
touch only revision B's stages and the records) and ``make signoff`` started
again at 11:39 in it, with an empty ``HOME``. Make went on from the tile's
hold mend stage and rebuilt the transform's revision B, whose ECO script had
changed.

* The transform's revision A passed sign-off and its checks again, and the
  four-state check passed.
* The transform's revision B came out with a different layout, and its
  sign-off run failed only on ``record`` (``moved_share`` 4.94e-05 against
  the recorded 2.96e-04; +14.6 ps setup, +2.6 ps hold). Its ECO log read
  "slew repaired to 5% under the limit": the margin of ``eco/revb.mk`` was a
  default (``?=``) and exported, so the make of ``make signoff``, whose own
  level is the tile, passed the tile's 5% down to the transform's make. A
  make of one level alone gives 15%. Commit ``e722888`` assigns the margin in
  each make and passes it on the ECO's command line. In the clone, after
  ``git pull``, the transform's revision B folder was removed and rebuilt
  with ``make LEVEL=pose_transform revb-views`` (the make that ``make
  signoff`` runs for it): its log reads 15%, and its ``5_eco.odb``,
  ``6_final.def`` and ``6_final.v`` are byte for byte those of ``revb-2``.
* At 12:32 the kernel's out-of-memory killer ended the tile's hold mend stage
  (18.4 GB, in the second optimization pass of its detailed route), beside a
  trial of the tile's revision B mend, the transform's revision B rebuild, a
  build of the top in a scratch clone and two sign-off runs. Make then
  stopped the sitting after 3,194 s, with the tile's views and everything
  after them not run.

Fifth run, third sitting, at commit ``8f6d551``
-----------------------------------------------

Started at 13:16 in the same clone, with an empty ``HOME``, as
``/usr/bin/time -v make signoff``. The scratch build of the top beside it was
given an out-of-memory score of 800, so that the kernel ends it first. The
top's clock tree stage was stopped by hand at 15:47 (see below), and the
sitting ended after 9,673 s (``make`` exit status 2; 2:41:13 wall clock,
19.4 GB at most). Its summary, kept apart from the folder that the next
sitting empties:

============================== ================================================
step                           outcome
============================== ================================================
four-state                     PASS
pose_transform                 sign-off PASS (28 passed), check-targets,
                               check-clock-slew, scan-shift PASS
pose_transform_revb            sign-off PASS (29 passed), checks PASS
search_tile                    sign-off PASS (28 passed), checks PASS
search_tile_revb               sign-off FAIL on ``record`` alone (28 passed:
                               ``moved_share`` 1.02e-03 against ``revb-3``'s
                               2.12e-03); check-targets PASS (utilization
                               51.88%), check-clock-slew PASS (61.1 ps at SS,
                               55.9 ps at FF), scan-shift PASS (2 chains, 73 s)
pungwe_nne, pungwe_nne_revb,   not run (the top's clock tree stage stopped)
flat-timing, handoff
============================== ================================================

* The tile's ``5_4_hold.odb``, ``6_final.def`` and ``6_final.v`` are byte for
  byte those of ``route-11`` (its GDS differs only in the time stamps that
  the stream writes).
* The tile's revision B is the second trial's build of the flow as it now
  stands: its ``5_eco.odb``, ``6_final.def`` and ``6_final.v`` are byte for
  byte those of the scratch trial. It is run ``revb-4`` of the tile. Its
  sign-off figures: +7.3 ps setup at SS, +2.4 ps hold at FF, 0.10% of cells
  moved, 26.10 mW; its goals pass (setup not below revision A's +5.0 ps).
  Its ``record`` miss is the change from ``revb-3``, and the run was
  recorded afterwards in the clone (``--record``).
* The top was synthesized, floorplanned and placed as in the scratch build
  (``3_place.odb`` byte for byte the same) and was in its clock tree stage
  when it was stopped, since that stage had a fault (below) that is now
  fixed in the flow.

The top built from synthesis on route-11's views: a fault in the clock tree
stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scratch build of the top from synthesis (scratch clone of commit
``b1a1bb4``, 8 threads, the partitions' ``route-11`` and ``route-7`` views,
which are byte for byte those of the clean clone) ended its clock tree stage
at 15:35 with -76.3 ps of setup at SS (``4_cts`` figures), where ``route-4``,
built on the tile's ``route-9`` views, read +2.7 ps there:

* The failing paths are the reset bound (``rst_n`` to the fabric clock's
  reset synchronizer, -76.3 ps) and ``score_ready`` (-21.7 ps). Both are
  timed from the register at the mean clock arrival, which the stage read at
  987.6 ps against ``route-4``'s 831.0 ps (870.4 ps at ``route-5``'s sign-off).
* The stage's log shows why. The first port register settle hung 44 late
  leaves on the hub's tap net (``route-4``: 30), whose slew then passed
  60 ps. ``repair_clock_wires`` put a BUFx12 halfway from the tap buffer to
  its loads' centre, beside the tap buffer, driving the same loads; in each
  of its four rounds the new net was as slow, and it stacked one more. After
  both settles the hub's 1,067 registers and the 44 rehung leaves stood
  eight BUFx12 stages (``clkbuf_settle_wire1_*`` and ``clkbuf_settle_wire2_*``,
  0.3 to 1.8 um apart) behind the tap (a session on its ``4_cts.odb``).
  ``route-4``'s settle left the tap net under 60 ps and added none.
* The tile's ``route-11`` tree has the same kind of stack: 19 of its 42
  split buffers are fed by another split buffer 0.8 to 3.8 um away. The tile
  passes its clock checks with them, and is left as it is.

Commit ``a161f4f`` splits such a net (its split point within 10 um of its
driver) into groups of at most 12 loads along the wider side of their
spread, a BUFx12 at each group's centre, at the top only
(``::clock_wire_groups`` in ``flow/top_clock.tcl``; the partitions keep the
midpoint split, so that their trees are unchanged). A session on the scratch
build's ``4_cts.odb`` split the stacked chain's last net, 46 loads at
73.4 ps, into 4 groups with its loads at 25.6 ps at most. A build of the
top's clock tree stage with the fix, from the same ``3_place.odb``, was
started at 15:47 in a scratch clone of ``a161f4f``, and the tile's clock tree
stage with it, from ``route-11``'s ``3_place.odb``, at 16:10 in another, to
show whether the tile's tree is unchanged; neither had ended when these
records were written.

The tile's clock tree stage with ``a161f4f`` ended at 16:33 in its scratch
clone with a ``4_cts.odb`` byte for byte that of ``route-11``.

Fifth run, fourth sitting, at commit ``2c31219``
------------------------------------------------

``flow/cts.tcl`` is an input of every level's clock tree stage, and it
changed after the clone had built them. After ``git pull``, the clone's
``make`` rebuilt the tile's and the transform's clock tree stages alone
(``make LEVEL=search_tile build/search_tile/4_cts.odb``, and the same for
the transform); both ``4_cts.odb`` files came out byte for byte as before
(MD5 84d688d6... and 47bed99c...). Since no later stage's inputs changed in
content, the partitions' later outputs and the top's stages before its clock
tree were touched in their earlier order, so that ``make`` takes them as
current; ``make -n signoff`` then listed the top's stages from its clock
tree on and the sign-off runs and checks. The sitting started at 17:07 with
an empty ``HOME``, as ``/usr/bin/time -v make signoff``; it was still in the
top's clock tree stage when these records were written.
