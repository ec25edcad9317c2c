Top result merge in the hub (trials ``gather-1`` to ``gather-4``)
==================================================================

The sign-off run of the top's ``route-3`` missed setup by 134.3 ps at SS on
seven endpoints, from tile 3's result buffer occupancy to the merged result.
The merge's arbiter grants, selects and pops its four result buffers in one
cycle, and the placer had stood each buffer beside its tile's pins (tile 0's
and 1's in their shared channel at x 139 um, tile 2's in the tile 2 to 3
channel, tile 3's in the hub) with the arbiter between them at x 253 um, so
the loop ran over the channels.

The trials ran in a scratch tree on the partitions' ``route-3`` views (the
transform's ``route-5`` and ``route-6``) with the top's current synthesis
(registers kept as the RTL writes them) and power grid. They judge the top's
own changes only; the top's counted build follows the partitions' final
views.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - ``gather-1``
     - exclusive region and group for ``u_result_merge`` in the hub's north
       end, set in the floorplan
     - global placement diverged (GPL-0304): its region mode counted every
       partition as fixed area inside the 507 um2 fence (utilization
       -0.212%)
   * - ``gather-2``
     - the same fence set after global placement
     - the detailed placer crashed in its group placement (signal 11 in
       ``PlacementDRC::checkPadding``)
   * - ``gather-3``
     - no fence: after global placement the merge's cells are scaled, in
       their placed order, into a box of twice their area at the hub's north
       end, and the detailed placer legalizes them
     - placed, but the clock stage's global route did not finish in 45
       minutes; a separate global route with five iterations left 306
       overflows, all at the row channel's mouth into the hub where the box
       stood
   * - ``gather-4``
     - the box 12 um lower (y 92 to 122 um) at three times the area, and
       the top-level buffers that timing-driven placement had left on the
       merge's nets removed first
     - no overflow on global route; see below

In ``gather-3`` and the first try of ``gather-4`` two faults of the script
showed. Top-level buffers that timing-driven placement had put on the merge's
nets stayed where the merge's cells had stood, and drew the merged result out
to tile 2's channel and back through five repeaters (about 400 ps). And
``remove_buffers`` given a list of objects, not names, removed every buffer
of the design (2,048 before, 0 after), which left the merge's cell list
pointing at deleted cells (ODB-0359 on a garbage name). Both are fixed in
``flow/global_place.tcl``, and the same call in ``flow/hold.tcl`` now takes a
name.

Figures of ``gather-4`` against ``route-3`` (the flow's own reports, slow
corner for setup and slew, fast for hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route-3`` setup (ps)
     - ``gather-4`` setup (ps)
     - ``gather-4`` hold (ps)
     - ``gather-4`` slew pins
   * - placement (ideal clocks)
     - -68.4
     - -82.6 (the reset to ``score_valid``)
     - -
     - -
   * - clock tree
     - -31.7
     - +8.0
     - +9.0
     - 40
   * - global route, repaired
     - -77.8
     - -39.6 (fill distributor to tiles 0 and 1)
     - +7.4
     - 40
   * - detailed route
     - -38.6
     - -8.1
     - +6.6
     - 46
   * - ECO
     - -134.3 (sign-off, after the ECO)
     - -148.3 (fill distributor to tiles 0 and 1)
     - -3.4
     - 34

The ECO of ``gather-4`` stopped twice on GRT-0232 (congestion in the
incremental global route after every signal net had lost its wires): once
with repeaters at most 80 um apart, and once without the length rule at the
top, whose repeaters stand over a partition until legalized (the ECO's
legalizer moved them up to 72 um). With ``-allow_congestion`` in a third try
it routed, but the detours took the fill distributor's paths from the hub to
tiles 0 and 1, about 400 um, to -148.3 ps. So the result merge's loop is
closed, and the top's worst paths are now the fill distributor's long
flop-to-port paths, which cross the congested mouth of the row channel.
Not run on ``gather-4``: sign-off, views and flat timing.

Next: the fill distributor's registers toward the north row (or a register
stage on the fill link, an RTL change with a review), and the ECO's route
kept to the nets it changes.
