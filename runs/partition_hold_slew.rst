Partition hold, port registers and slew (transform ``route-6``, tile ``route-4``)
================================================================================

The tile's ``route-3`` missed hold by 40.7 ps at SS from ``query_data`` (94
endpoints), port register skew (95.9 ps against 58.8 ps, on a scan chain's
end), one clock pin at 61.7 ps at TT and 36 slew pins, and its clock slew
check failed on a leaf buffer left without a load. Reading the reports showed
four causes:

* The query registers were clocked 57 ps after the mean. The clock stage
  brought port registers to the mean before it split the long clock wires,
  and the splits (``clkbuf_wire_06593``, ``clkbuf_route_46633``) then delayed
  their leaf.
* ``repair_timing -hold`` at the ECO found the 92 endpoints and inserted
  nothing (RSZ-0064).
* Sign-off launches an input from the register nearest the mean that it picks
  itself: on ``route-3`` its pick (``u_stack_unit/stage6_second_node``,
  326.5 ps early at SS) arrived 19.6 ps before the flow's
  (``fill_data_q[13]``, 346.1 ps), so the flow's hold read (-13.9 ps) was
  19.6 ps kinder than sign-off's on every input path.
* On a routed database a net that the ECO splits keeps the whole old wire's
  parasitics, and the new net has none (EST-0027), so every repeater that the
  ECO added read as driving no wire. A BUFx3 into one flop through a 150 um
  detour round a RAM (8.8 kOhm, 31 fF) gave the tile's 377.5 ps.

Changes (``flow/cts.tcl``, ``flow/hold.tcl``, ``flow/repeaters.tcl``,
``flow/global_route.tcl``, ``flow/eco.tcl``): port registers are found by
walking the netlist from the ports as well as by timing (scan chain ends
count), and a partition's port registers are brought to the mean once more
after the wire splits, late ones by climbing the tree and early ones behind
buffers; clock buffers left without a load are removed as the stage's last
step; delay cells go in front of the data pins that hold repair leaves, with
20 ps kept on input paths at the ECO (25 ps at global route) and a setup
reserve of 20 ps; repaired nets are estimated before their repeaters are
sized; slew is repaired 20% under the limit, twice, with repeaters at most
80 um apart; the ECO splits clock wires over 60 ps.

Three faults of the first tries stopped runs and were fixed: the settle pass
inserted buffers on the incremental estimates that ``hang_on_tree`` leaves
(EST-0104), the removal of idle clock buffers before the repairs left the
resizer holding deleted pins (signal 11 in ``repair_design``), and
``remove_buffers`` given a list of objects removes every buffer of a design.
A test of ``mend_hold`` on ``route-3``'s routed tile (``5_route.odb``) added
92 delay cells in one second and took hold from -16.4 to +5.1 ps, with setup
at +11.0 ps; an earlier version that added HB4 cells without a setup check
took setup to -59.7 ps, since a delay cell is about 2.3 times slower at SS
than at FF.

Figures (the flow's reports; setup and slew at SS, hold at SS and FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - tile ``route-3``
     - tile ``route-4``
   * - clock tree
     - -29.0 setup, -5.0 hold FF
     - -46.9 setup, -6.4 / -7.7 hold
   * - global route, repaired
     - +0.7 setup, -17.9 hold FF, 50 slew pins, clock 98.6 ps
     - -27.1 setup, -9.3 hold FF, 0 slew pins, clock 137.6 ps
   * - detailed route
     - +11.0, -16.4 / -8.2, 54 pins, clock 76.3 ps
     - -35.9, +13.2 / -6.2, 2 pins, clock 114.3 ps
   * - ECO
     - +8.6, -13.9 / -4.6, 36 pins, clock 67.4 ps
     - -21.4, +7.1 / -12.6, 0 pins, clock 91.0 ps

The transform (``route-6``) ended at +13.5 ps setup, +7.0 ps hold at FF and
115.0 ps of data slew in the flow; its full sign-off run with ``--record``
passed (28 checks).

``route-4`` of the tile closed the slew pins and the input hold at SS, but
setup and the clock slew got worse:

* Setup: -21.4 ps from ``query_data[51]`` to ``query_q[51]``, and -15.8 ps
  from ``result_data[5]``'s register to its port. With the query registers at
  the mean, an input path has about 160 ps of setup against about 10 ps of
  hold at FF, and the global route stage's hold repair put an HB4 (129 ps at
  SS, about 45 ps at FF) on every one. The ECO resized the worst to +0.1 ps,
  and its full reroute then lost 21 ps.
* Clock slew: 91.0 ps at SS and 83.2 ps at FF at ``clkbuf_eco_310608/A``.
  The settle pass adds pairs of buffers with a long wire between them after
  the clock stage has split the wires along their global routes, so its wires
  are split only on placement estimates, and round a RAM they run long. The
  ECO split eight of them once and two stayed over 80 ps.
* Hold at FF: -12.6 ps from a context's ``busy`` (clocked at 169 ps) to the
  stack unit's ``early_valid`` (278 ps), a skew of 109 ps.

Sign-off of ``route-4`` (full run, not recorded) ended in SIGNOFF FAIL with
25 checks passed: no pin over the slew limit (``electrical`` failed only on
its stale pending row), IR 0.58%, DRC, LVS, ``rtl`` and mutants pass; setup
-37.0 ps at SS at the result outputs (19 of 35) and -0.3 ps at one query
input; hold -16.3 ps at FF from ``fill_data[16]`` (44 endpoints); port
register skew 80.5 ps against 58.8 ps, the result registers 80 ps after the
mean. The TT clock pin miss is gone; sign-off's clock slew figure is 45.1 ps,
while the project's clock slew check fails at 91.0 ps on the ECO's split.

Next: split the settle pass's wires on the global route as the other clock
wires are, keep the delay cells on input paths to the port margin (HB1 and
HB2 first), and read the skew between the contexts' and the stack unit's
leaves.
