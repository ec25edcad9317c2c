The AHB slave in a fabric reset, the partitions' input hold budget and revision B's flat timing
===============================================================================================

One change laid out once: an RTL change at the top (the AHB slave's clear),
the partitions' minimum input delay on the ports that the top wires straight
from its pins, and a revision B step of flat timing in ``make signoff``. Each
level is built again from synthesis in the main checkout's ``build/``, at its
pinned thread count (tile 8, transform 4, top 8), starting from an empty
folder.

The AHB slave's clear at a fabric reset
---------------------------------------

The slave held its synchronous clear off while a transfer taken in the last
two fabric cycles was under way, so that a transfer in the first cycle after
``fabric_rst_n`` rises is answered while the synchronized reset is still
held. At the assertion the same exception let an access taken one or two
edges before the fall run on through CAPTURE, WAIT and ERROR for up to two
edges of the reset, and a power-on value of ``recent_accept`` did the same.
Commit ``df2812a`` keeps the exception only while the pin is high again.

The top-level bench now checks, after every fabric edge at which
``fabric_rst_n`` was already low, that ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is 0, in every run; its master drives IDLE from the moment the
pin falls; and ``register_reset`` sweeps the fall over the half cycles of a
waiting register access (read and write, alone and with ``rst_n``, 0 to 2 x
latency + 6 half cycles after the fabric edge before the address phase),
with a read in the first fabric cycle after the release.

Run on the RTL before the change and after it, Verilator with the same flags
as sign-off's bench and ``+verilator+rand+reset+2 +verilator+seed+7`` (a
random power-on state), ``+test=register_reset +seed=7``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Errors
     - Where
   * - before
     - 52 (BENCH FAIL)
     - the power-on reset (``ahb_hreadyout`` 0 with ``ahb_hresp`` 1 after
       the first edge, then 1 and 1), the sweep from 2 to 6 half cycles in
       both reset variants (``ahb_hreadyout`` 0 after the first two edges of
       the reset), and the older register reset scenarios
   * - after
     - 0 (BENCH PASS)
     - the response checked after 1,476 fabric edges in a fabric reset

All twelve runs of the bench pass on the changed RTL, and sign-off's bench
(16 items), coverage (100% of lines and branches) and mutants (100%, control
75%) pass on it in CI's partial run of the top. Sign-off's bench starts from
zeros; its gate-level simulation repeats every run from three random starts
and from all ones, where the check after every fabric edge of a reset covers
the power-on state. The change added one mutant to the top's draw ahead of
the survivors, so 96, 98, 108 and 109 are now 97, 99, 109 and 110.

The pin reaches the slave's ``state``, ``ahb_hreadyout`` and ``ahb_hresp``
registers, which sign-off's crossing search sees: the configuration lists
that crossing (scheme ``other``, ``func`` mode) with its reason, ahead of the
reset pins' entry, and the SDC's reset bound times it.

The partitions' input hold budget
---------------------------------

Every partition input had a minimum input delay of 25 ps after the mean clock
arrival, on the ground that the top's registers drive them. The scan inputs,
the transform's points, and in ``shift`` the reset (through the top's test
multiplexers) come straight from the top's pins, whose minimum input delay is
0, so they now get 0, in both revisions' SDCs and configurations; 25 ps stays
for the inputs that a register drives.

Transform ``route-8``
~~~~~~~~~~~~~~~~~~~~~

Built from synthesis on the new budget (commit ``f020a3b``'s constraints;
flow unchanged since ``route-7``). The clock stage's hold repair inserted 346
hold buffers. Sign-off (``signoff run signoff/pose_transform.toml -j 4``):
**SIGNOFF PASS**, 29 passed, ``record`` within its band of ``route-7``'s
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-7`` (25 ps)
     - ``route-8`` (0 ps on the pins' inputs)
   * - setup at SS (``func``)
     - +9.8 ps
     - +10.0 ps
   * - setup at SS (``shift``)
     - +1,485.2 ps
     - +1,489.2 ps
   * - hold at FF
     - +7.0 ps
     - +7.0 ps
   * - power
     - 9.23 mW
     - 9.23 mW
   * - cell area
     - 5,206.6 um2
     - 5,206.9 um2

The project's checks on ``route-8``: layout targets pass (utilization
54.49%, SLVT 0.25%, hold buffers 0.86%), clock slew 48.2 ps at SS and 34.0 ps
at FF, and scan shift (2 chains of 1,291 flops, 81 s).

The inputs on the new budget, read by an OpenROAD session on sign-off's FF
database, parasitics and ``func`` SDC (``report`` of the earliest path from
each group of ports, not a sign-off check): ``point_*`` +18.6 ps (to
``u_point_buffer/point_taken``), ``scan_in*`` +27.0 ps, ``rst_n`` +48.7 ps,
``query_credit`` +44.2 ps, ``fill_*`` +46.8 ps.

Transform ``revb-3``
~~~~~~~~~~~~~~~~~~~~

Revision B's ECO on ``route-8``, with the goals of its configuration brought
to ``route-8``'s setup (+10.0 ps in ``func``, +1,489.2 ps in ``shift``; the
slew mend stage, which reads them, ran again after the change and came out
with the same figures). Sign-off: SIGNOFF FAIL on ``record`` alone
(``moved_share`` 0.116% against ``revb-2``'s 0.030%), then a full run with
``--record``: **SIGNOFF PASS**, 29 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``revb-2``
     - ``revb-3``
   * - setup at SS
     - +14.8 ps
     - +15.6 ps
   * - hold at FF (10 ps uncertainty)
     - +4.9 ps
     - +5.1 ps
   * - cells moved
     - 0.03%
     - 0.12%
   * - power
     - 9.23 mW
     - 9.24 mW

Its checks pass: layout targets (utilization 54.67%, SLVT 0.37%, hold
buffers 0.96%), clock slew and scan shift (2 chains, 79 s). The inputs, read
as for ``route-8`` under revision B's SDC: ``point_*`` +13.0 ps, ``scan_in*``
+22.0 ps, ``fill_*`` +19.1 ps.

Tile ``route-12``
~~~~~~~~~~~~~~~~~

Built from synthesis on the new budget (only ``scan_in`` changes at the tile;
flow unchanged since ``route-11``), at 8 threads beside the transform's runs
and CI. Stage times: synthesis to placement 7 minutes, clock stage 35,
global route 38, detailed route 84 and ECO 87 (most of it its detailed
route), hold mend 77 (its detailed route took five passes), and finish, GDS
and views 4, so the tile's build (5 h 33 min) is the longest part of this
pass. The flow's report:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Slew pins
   * - detailed route
     - -25.7 ps (TNS -71.8)
     - -3.3 ps
     - 4
   * - ECO
     - -0.1 ps (TNS -0.1)
     - -19.9 ps (TNS -79.0)
     - 0
   * - final (after the hold mend)
     - -0.2 ps (TNS -0.2)
     - -0.6 ps (TNS -0.6)
     - 0

The hold mend added 29 delay cells and left 4 endpoints under its port
margin, at +5.7 to +19.9 ps of hold, where a delay cell would take setup
below its reserve. The views stood at 04:55.

Its first sign-off run (stopped after the timing checks, since the layout was
to change) failed on one endpoint only: ``scan_in[0]`` to
``fill_addr_q[10]``'s scan input, -6.9 ps of hold at FF and -4.0 ps at TT,
in both modes, with +6.2 ps of setup at SS. The project's checks passed on it
(layout targets, clock slew, scan shift of both chains in 104 s). The hold
mend had read +5.7 ps on that path: the partitions' stages pick the register
that the port budgets count from when they read the SDC, before any
parasitics, and sign-off picks it on the extracted layout, one corner at a
time. At FF sign-off's reference register (``query_q[54]``) is clocked at
202.8 ps and the capturing register at 245.8 ps.

The tile's port hold stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage after the hold mend (``flow/port_hold.tcl``, ``5_6_ports``, commit
``29acbd9``) reads the hold mend's extraction, reads each mode's constraints
again on it, and swaps the buffers on an input's path to slower flavours of
the same footprint (SL, L, R) while the path misses a 10 ps port margin at FF
and setup through the buffer keeps a reserve. It changes no wire or
placement, so only fill, GDS and views follow it. Three tries on
``route-12``'s hold mend database, each about three minutes:

* Stock Liberty views in shift mode: the registers behind the clock gates had
  no clock arrival there, the reference fell early, shift read -20.8 ps on
  the same path and dozens of input misses that sign-off does not show, and
  the stage made 158 swaps that took functional setup to -13.8 ps (each swap
  was checked against setup in the mode it was made in). Not kept.
* The clock gates' views, as revision B's ECO and sign-off read them, shift
  first and then functional mode, which takes back any shift swap under its
  setup reserve: the flow read -5.3 ps on the path (sign-off -6.9), three
  swaps, one taken back at 16.0 ps of functional setup against a 20 ps
  reserve, and +2.3 ps left.
* The same with a 10 ps reserve, since no wire changes and the block's worst
  setup is +6.2 ps: four swaps on three buffers (``holdcell_grt_12810341``
  HB1xp67 L to R, ``holdcell_grt_1510228`` BUFx3 SL to L to R, ``input5178``
  BUFx2 L to R), +4.5 ps of hold on the path and +6.2 ps of functional setup
  at SS in the flow. This is the committed stage.

The second sign-off run, on the swapped layout (``signoff run
signoff/search_tile.toml -j 4``, 2,946 s), ended in **SIGNOFF PASS**, 29
passed, its ``record`` check within tolerance of ``route-11``'s figures; a
second run with ``--record`` on the same layout (SIGNOFF PASS, 28 passed)
wrote ``route-12``'s figures into ``runs/signoff.csv``: **+2.8 ps** of hold at FF (both
modes), +6.2 ps of functional setup at SS (+1,341.8 ps in shift), 26.08 mW,
IR drop 0.70%, lines and branches 100% and 99.4%, mutants 93.3% (control
90.0%), no DRC or router violations. Its checks passed again (SLVT 302 cells, 0.60%; hold buffers 4.84%;
clock slew; scan shift of both chains). Revision B's goals in
``signoff/search_tile_revb.toml`` now hold these setup figures (commit
``3c221f0``).

Tile ``revb-5``
~~~~~~~~~~~~~~~

Revision B's ECO on ``route-12``'s final database (started at 05:57, 8
threads, 5_eco at 08:03): +9.3 ps of functional setup at SS and +5.0 ps of
hold at FF (10 ps uncertainty) on its estimates, 33 delay cells in shift
mode and 5 in functional mode, 0.07% of cells moved. Its mend, on the ECO's
extraction, read -11.6 ps of setup at SS: ``query_valid`` to
``query_valid_q``, through two of the ECO's delay cells, every cell on the
path in SLVT already, so its flavour swaps took it only to -7.0 ps, under
revision A's +6.2 ps (first mend, 08:05 to 08:39, not kept). A session on
that layout read +47.2 ps of hold at the register in func and +23.0 ps in
shift at FF with both cells in place.

Commit ``6b2ddf1`` lets the mend take out such a delay cell where both modes
keep 5 ps of hold without it. Its first try stopped on a crash in
``est::estimate_parasitic_net`` on the changed net (signal 11 in
``computeAverageCutResistance``); the committed form leaves the estimate to
the placement source. The mend then took out ``holdcell_revb_shift_2210694``
(setup at the register -7.0 to +18.9 ps, hold +9.3 ps) and put the other back
(0.3 ps of hold without it). Its report: **+8.8 ps** of setup at SS, +4.7 ps
of hold at FF in both modes, worst data slew 101.4 ps, 6 nets routed again
with no violation, utilization 51.9%. The views stood at 10:04. Its sign-off
(``--record``, 6 jobs) ended in SIGNOFF FAIL on routing, LVS and parasitics:
the net ``holdnet_revb_final_110751``, from ``holdcell_revb_final_110706/Y``
to ``reset_registered_n``'s scan input 0.2 um away, had no wires. The ECO's
own database (``5_eco.odb``) already held it without wires, and a probe of the
mend up to its detailed route showed that the incremental global route gave it
no guides, so the detailed route never saw it. The other 26 groups passed.

Tile ``revb-6``
~~~~~~~~~~~~~~~

Commit ``a96fcad``: the mend now routes the nets that the ECO left without
wires with the nets that it changes, gives guides over the pins' gcells (M1 to
M3) to any such net that the incremental global route leaves without, finds
the nets that take over a removed delay cell's loads from those loads at the
end (its first try stopped on a name that the put-back cell had replaced), and
fails if a net of two pins or more has no wires after the detailed route. On
the same ECO database it took out the same delay cell, reported one net
without wires from the ECO and gave it guides, routed 7 nets with no
violation, and wrote the same figures: +8.8 ps of setup at SS and +4.7 ps of
hold at FF in the flow. Sign-off (``--record``, 6 jobs): **SIGNOFF PASS**, 29
passed::

   figures: bench_segment_cycles=33500 synth_cells=45527 die_area_um2=17935 core_area_um2=16796 cell_area_um2=6906.9 wire_length_um=2.6335e+05 power_mw=26.099 period_ns=1.176 setup_slack_ns=0.008678 hold_slack_ns=0.004686 timed_endpoints=23390 exceptions=4 excepted_endpoints=0 moved_share=0.00072925
   SIGNOFF PASS search_tile_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The transform's revision B mend, built again with both changes, found no net
without wires and no cell to take out, and wrote the same DEF, netlist and
timing views byte for byte as ``revb-3``'s (md5 compared), so its sign-off
stands.

The transform's revision B mend, built again with the new step, found no
cell to take out and wrote the same DEF, netlist and timing views byte for
byte as ``revb-3``'s (md5 compared).

The top
-------

Top ``route-6``
~~~~~~~~~~~~~~~

The top's synthesis from the changed RTL ran (``build/pungwe_nne/1_synth.v``:
the slave's registers keep their names, ``state[0]``, ``state[1]``,
``ahb_hreadyout``, ``ahb_hresp`` and ``recent_accept``, which the crossing
entry names). Its build on the transform's ``route-8`` and the tile's
``route-12`` views (``make LEVEL=pungwe_nne views``, 8 threads) started at
05:57, placed the design by 06:00 and wrote its views at 13:35. Its clock tree
stage took until 10:03: that stage's global routes took 25 to 35 minutes each,
with the router disabling the clock's non-default rule on ``fabric_clk`` and
two clock nets for congestion, where a scratch global route of the placed
design without the tree (2 threads, 100 congestion iterations) took 23 s and
ended with no overflow. The cause was not looked into further.

Its flow report read -4.8 ps of setup at SS and six pins over 150 ps. Its
sign-off (6 jobs) failed on three groups and passed the rest, ``equiv`` and
``rtl`` against the changed RTL and ``crossings`` with the new entry among
them:

* slack: -5.2 ps at SS, ``score_ready`` through the score output's handshake
  into ``u_likelihood_table/written[112]``, behind an OR3x1 and an OA211x2 in
  RVT;
* electrical: six pins up to 230.8 ps at SS, on the QN nets of three
  registers of tile 1's result buffer (an SDFHx1 in SLVT already);
* clocks: 95.7 ps at TT (at most 60 ps) on the clock pin of one of them,
  ``storage[1][8]``.

The three registers stand in the hub beside tile 3, where 1,035 cells crowd a
10 x 17 um patch; the detailed route took the clock branch to ``storage[1][8]``
about 100 um round (down to y = 80 um and back up, 3.5 kohm from its leaf
buffer 12 um away), and the data nets that cross the same patch likewise ran
slow. The slew stage (``flow/slew.tcl``) was changed in four tries on the hold
mend's database, each 20 to 40 minutes:

1. Flavour swaps on setup paths under 5 ps before the slew mend (7 swaps), and
   a BUFx2 beside each flop whose net stays over the target after its swaps
   (3 buffers): +11.1 ps of setup, worst data pin 136.3 ps, but the clock pin
   still at 104.0 ps at SS.
2. Also moving a register whose clock pin reads over 70 ps to its leaf
   buffer: stopped on a crash in ``est::estimate_parasitic_net`` on the moved
   register's nets (signal 11 in ``computeAverageCutResistance``).
3. The same move without the estimate: legalization put the register back on
   its own site, the only free one within 14 um of the buffer, and the pin
   read 105.3 ps.
4. Instead of the move, the clock net with such a pin loses its wires and
   guides and is routed again inside guides from M1 to M6 over its pins'
   gcells (commit ``0356366``), so that the branch can cross
   the full patch on M5 and M6: worst clock pin **60.5 ps at SS**, 53.1 ps at
   FF (``check-clock-slew``), worst data pin 136.0 ps, +11.2 ps of setup.

The fourth is ``route-6``. Its checks: ``check-targets`` PASS (channels 10.80
um, SLVT 1.08%, hold buffers 2.17%), ``check-clock-slew`` PASS, flat timing of
revision A PASS (``func`` +10.8 ps setup at SS, +5.4 ps hold at FF; ``shift``
+743.5 ps and +5.4 ps; 1,010 s).

Sign-off of ``route-6`` (``--record``, 6 jobs, beside the tile's revision B
sign-off and the top's revision B build): **SIGNOFF PASS**, 29 passed, with
``equiv`` and ``rtl`` against the changed RTL (``rtl``: 16 of 7,961 compare
points, ``ahb_hrdata``, rest on 20,000 random cycles rather than a proof) and
``crossings`` with the entry for ``fabric_rst_n`` into the slave's registers::

   figures: ... cell_area_um2=2635.4 wire_length_um=2.878e+05 power_mw=124.52 period_ns=1.176 setup_slack_ns=0.010769 hold_slack_ns=0.014778 ...
   SIGNOFF PASS pungwe_nne: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack by mode in that run: ``func`` +10.8 ps setup at SS, +14.8 ps hold
at FF; ``shift`` +743.5 ps and +14.8 ps. These are revision B's goals
(``signoff/pungwe_nne_revb.toml``). ``scan-shift`` PASS: 12 of 12 chains, 394 s.

Top ``revb-5``
~~~~~~~~~~~~~~

Revision B of the top on ``route-6``, the transform's ``revb-3`` and the
tile's ``revb-6`` views (``make LEVEL=pungwe_nne revb-views``, 8 threads,
goals from ``route-6``'s sign-off): the ECO (about 36 minutes) read -44.0 ps
of setup in ``func`` at SS and 151 pins over 110 ps on its routed extraction;
the second round (about 33 minutes) swapped 15 cells for setup and 110 for
slew, sized 14 registers, split 9 wires, routed 104 nets again with no
violation, and reported::

   setup  slow  wns      16.1 ps  tns         0.0 ps
   hold   fast  wns       6.4 ps  tns         0.0 ps
   slew   worst clock   61.7 ps  data  151.3 ps
   max slew violations at the slow corner: 21

Revision B's flat timing (``make LEVEL=pungwe_nne flat-timing-revb``, first
run of the step, 910 s) passed: ``func`` +7.7 ps setup at SS and +1.8 ps hold
at FF with 10 ps uncertainty, ``shift`` +752.7 ps and +1.8 ps.

Sign-off (``--record``, 8 jobs, 2,793 s to its DRC) ended in SIGNOFF FAIL,
26 passed, failed: electrical, macros, levels and goals::

   figures: ... cell_area_um2=2720.9 wire_length_um=2.9339e+05 power_mw=115.45 period_ns=1.176 setup_slack_ns=0.007746 hold_slack_ns=0.006361 ... moved_share=0.0097176
   fail setup_slack_func_SS_ns: 0.007746 (at least 0.010769)
   fail pose_transform: no run of its own has judged this GDS; see 'signoff help levels'

The groups:

* electrical: 21 pins over 110 ps at SS, up to 151.3 ps
  (``u_result_merge/g_tile[2].u_result_buffer/storage[1][24]/SI`` behind
  ``hold9914``), 4 at TT and FF (``u_likelihood_table/written[3]/SI`` at
  127.9 ps at TT), all from nine drivers in the hub patch beside tile 3 that
  crowds ``route-6``: hold cells, result-buffer registers, a NAND2 of tile 1's
  result buffer and the segment tracker's registers. The second round mends
  them on estimates, and the routed wires in the patch run longer.
* macros: the tile's revision B LEF differs from the abstract that the top's
  revision B was laid out with in 11 obstructions (on LVTN, LVTP, RVTN,
  RVTP, SLVTN and 6 more, as sign-off lists them), whose lower edge lies
  at 0.301 um in the tile's revision B views and at 0.256 um in revision A's. The top's ECO
  starts from revision A's database, which keeps revision A's partition
  abstracts; which of the tile's revision B edits moved the edge was not
  looked into. The earlier design's ``revb-4`` passed this group.
* levels: the transform's revision B GDS was written again when its mend was
  rebuilt (DEF, netlist and views byte for byte as ``revb-3``'s), and no
  run of its own had judged the new file. The transform's revision B
  sign-off, run again on it afterwards (``--record``, 10 jobs), ended in
  SIGNOFF PASS, 29 passed, with the same figures; the top's revision B
  sign-off was not run again.
* goals: +7.7 ps of ``func`` setup at SS against ``route-6``'s +10.8 ps,
  from ``score_ready`` into ``u_segment_tracker/segments[12]``, which the
  flow's report, on its own reference register for the port budgets, read
  as +16.1 ps.

The other 26 groups passed, among them ``frozen``, ``equiv`` and ``rtl``
against the changed RTL, ``crossings``, ``slack`` (+6.4 ps of hold at FF with
10 ps uncertainty), ``drc``, ``lvs``, ``gatesim``, ``ir`` and ``mutants``.
Checks:
``check-targets`` PASS (SLVT 1.93%, hold buffers 2.22%, 10 ps hold
uncertainty and 110 ps transition in both SDCs), ``check-clock-slew`` PASS
(61.7 ps at SS, 54.0 ps at FF), ``scan-shift`` PASS (12 chains, 297 s).

Not tried on this layout: a slew pass on the routed extraction of the top's
revision B like revision A's slew stage, a top placement that leaves room in
the hub beside tile 3, and rebuilding the top's revision B database on the
partitions' revision B abstracts.

Top ``revb-6``
~~~~~~~~~~~~~~

Revision B of the top on the same ECO database as ``revb-5`` (its
``5_eco.odb`` was not rebuilt), with the three causes of ``revb-5``'s
sign-off failure mended (commits ``a54cb23`` and ``736bc48``, 8 threads):

* Setup against revision A. The SDC takes the port budgets from the register
  whose clock arrives nearest the mean (``at_mean_arrival``). Sign-off times
  one corner a session and picks that register at SS alone; the flow, with
  the slow and the fast corner loaded, picks the one nearest at both. A
  diagnostic session on ``revb-5``'s database and extraction found sign-off's
  pick (``u_score_output/drain_hypothesis[3]``) 8.3 ps later at SS than the
  flow's (``u_score_output/queue[3][1]``), which is the whole gap between the
  flow's +16.1 ps and sign-off's +7.7 ps. ``port_setup_offset``
  (``eco/revb_round.tcl``) now computes both picks, and the second round and
  the new round swap flavours on paths from the ports up to the goal, 5 ps
  and that offset.
* Transition. A new stage, ``eco/revb_slew.tcl``, takes one round on the
  second round's routed extraction: flavour swaps first (which keep wires),
  then, on the incremental route, size steps, a buffer beside a delay cell,
  flop size steps and wire splits for the nets still over 100 ps, and routes
  only the changed nets again. A trial on ``revb-5``'s database (in a scratch
  folder, 6 threads) took the worst data pin from 151.3 ps to 102.6 ps. Its
  DEF, written after the extraction, had lost the router's 29,823 patch
  shapes (the extraction orders the wires and drops them), so the stage
  writes the database, DEF and netlist before it extracts, and takes one
  round a session.
* The tile's abstract. ``scripts/check_abstracts.py`` finds each partition's
  revision B LEF with the same pins as revision A's and every obstruction
  inside one of revision A's (PASS for both partitions; the tile's lower
  obstruction edge moves from 0.256 to 0.301 um, inside). The database then
  takes revision B's abstracts (``eco/revb_abstracts.tcl``). The first form
  read the final database again from its DEF with revision B's LEFs: its
  sign-off passed (30 passed, same figures as below), but that database had
  no module hierarchy, and the flow's SPEF, whose names divide the hierarchy
  with ``/``, missed over a thousand nets in the views and in
  ``check-clock-slew``, which failed on four clock nets read as bare. The
  final form keeps the database, reads each revision B LEF into a library of
  its own, swaps the instances to it (same place, checked) and destroys
  revision A's master. Its first GDS stream stopped on the LEF copies, which
  stood in the DEF's folder, where the stream reads every LEF; the copies
  moved to a folder of their own, and the database was kept with its date
  set forward. A rebuild of the round and the abstracts step from
  ``5_repair.odb`` in a scratch folder with the committed scripts (8
  threads) gave the same database, DEF and netlist byte for byte.

The second round read, on its extraction::

   setup  slow  wns      24.8 ps  tns         0.0 ps
   hold   fast  wns       6.4 ps  tns         0.0 ps
   slew   worst clock   61.7 ps  data  151.3 ps
   max slew violations at the slow corner: 21

and the round on that extraction (``revb_summary.rpt``)::

   before the round: func setup 24.8 ps (from ports 18.9 ps at sign-off's reference, offset 8.3 ps), ... worst data slew 151.3 ps, 21 pins over the limit
   round 1: 7 flavour swaps, 0 size steps, 2 buffers, 3 flop size steps, 2 wires split, 0 on the wide rule, 7 cells placed, 22 nets routed again, 0 violations
   after the round: func setup 24.9 ps (from ports 19.1 ps at sign-off's reference, offset 8.4 ps), shift setup 752.7 ps, hold 6.6 / 6.6 ps at FF, worst data slew 102.6 ps, 0 pins over the limit

(its "cells added 235" counts the fill placed again). Revision B's flat timing
(``make LEVEL=pungwe_nne flat-timing-revb``, 1,005 s, on the same netlist and
SPEF as the final database's, byte for byte but for the SPEF's date) passed:
``func`` +17.3 ps setup at SS, +1.4 ps hold at FF with 10 ps uncertainty;
``shift`` +752.7 ps and +1.4 ps.

Sign-off (``--record``, 10 jobs, 1,932 s to its DRC): **SIGNOFF PASS**, 30
passed::

   figures: ... cell_area_um2=2721.4 wire_length_um=2.9338e+05 power_mw=124.69 period_ns=1.176 setup_slack_ns=0.019014 hold_slack_ns=0.006621 ... moved_share=0.0097695
   SIGNOFF PASS pungwe_nne_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

``func`` +19.0 ps setup at SS (``score_ready`` into
``u_score_output/queue[2][16]``; goal +10.8 ps), +6.6 ps hold at FF; no pin
over 110 ps (worst 102.6 ps at SS); ``macros`` finds no difference from
either partition's revision B LEF; ``levels`` reads both partitions'
revision B sign-offs as PASS; IR 1.03% (VDD) and 0.90% (VSS); 0.98% of cells
moved. Checks: ``check-targets`` PASS (SLVT 1.96%, hold buffers 2.22%),
``check-clock-slew`` PASS (61.7 ps at SS, 54.0 ps at FF), ``scan-shift``
PASS (12 chains).
