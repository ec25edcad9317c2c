Tile clock tree, first trial
============================

Run ``cts-1`` took the placed tile (``synth-2``) through ``make cts route
LEVEL=search_tile``: tie cells split per input, the scan enable buffered,
the SRAM clock pins taken off the tree and hung on the register tree after
it, a tree on M5 wires, the SDC sourced again with the tree built, then setup
and hold repair with the slow and fast corners loaded. Global routing
followed. Detailed routing was not reached.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Worst clock slew (ps)
     - Hold buffers
     - Utilization
   * - tree built, before repair
     - -22.2
     - -288
     - -53.2
     - 213
     - 0
     - 49.2%
   * - after repair
     - -110.9
     - -1,590
     - -6.6
     - 215
     - 3,423 (3.6% of cell area)
     - 51.1%
   * - global route
     - -120.8
     - -3,361
     - -22.7
     - 300
     - 3,423
     - 51.1%

The committed ``flow/cts.tcl`` differs from the run above in two ways: it
caps the rehung taps' clock slew, and it was run once more into a scratch
folder, giving -167.8 ps of setup at SS, -15.1 ps of hold at FF, 151 ps of
clock slew and 3,434 hold buffers. On ``pose_transform`` the same script gave
-31.9 ps of setup (``rst_n`` to ``point_ready``), +9.6 ps of hold, 49.9 ps of
clock slew and 469 hold buffers (0.65% of cell area), at 55.0% utilization.
Global routing of the tile had no overflow (27.5% usage, M4 15.2%, M5 8.6%).

Diagnosis
---------

The tile's input port registers set the slack. Their port budget allows a
minimum input delay of 0 from the mean clock arrival, so with 5% derates they
need about 40 ps of hold delay at FF, while their setup room at SS is about
110 ps. The hold buffers are about 2.5 times slower at SS than at FF, so the
repair overshoots and the ``query_data`` to queue paths miss setup by 110 to
170 ps. The port registers also sat 30 to 90 ps after the mean clock arrival.

Hold repair added 3,423 buffers and cost about 90 ps of setup, so the tree's
skew, not the logic, sets the slack. The clock report shows 233 ps of setup
skew between a context's result flop (352 ps of latency) and the clock gate
of another context (148 ps): the gated branches are built apart from the free
ones and not balanced with them. The clock slew of 213 ps is over the 80 ps
limit at the slow corner, so the tree's buffers drive too far. At global
route the data slew rose to 426 ps and 414 pins miss the 150 ps limit.

Next
----

Allow the HB delay cells for hold repair on the port paths, cluster the port
registers near the east edge on taps of their own, split tie cells with a
fanout limit so the transform keeps its utilization, balance the clock gates' branches against the free registers (build the
gated nets as their own tree nets, or insert delay on the free branch), drive
the tree with stronger buffers at a shorter distance to meet 80 ps, and only
then repair hold, with a smaller margin, so that setup is not spent on skew.
Repair slew before global routing. These figures rest on the SRAMs'
typical-only views and are estimates.
