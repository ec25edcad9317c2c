Top clock trunk along the channels
==================================

The top's ``route-2`` clock tree came from the tree builder over the whole
die: its upper levels ran straight across the partitions, where no repeater
can stand, the wire splits that followed added up to 250 ps unevenly, and
at sign-off the top's registers were clocked from 708 to 994 ps at SS, with
a clock-tree pin at 152.8 ps of slew (``top_clock_tree.rst``). The plan runs
the top's clock from its port at the foot of the channel between the
transform and tile 2 up the channels to each partition's clock pin
(Pungwe-NNE specification, Floorplan). ``flow/top_clock.tcl`` builds that:

* each channel's registers (west, middle, north, the west half of the row
  channel, and the hub) get a tap buffer on the channel's centre line, level
  with their centre, and a tree of their own from the tree builder
  (``-clk_nets``); the port's net, which the tree builder buffers across the
  die, is given back to the taps;
* two trunks of repeaters follow the channels' centre lines from the port's
  buffer, one to the taps behind a root buffer of its own and one to a
  buffer beside each partition's clock pin; paths that share their start
  share their repeaters;
* the taps are delayed to the latest tap, the taps' root until the latest
  partition's registers (pin arrival plus the insertion delay of its view)
  are met, and the earlier partitions to the same mean; after the wire
  splits the same balance runs again.

Trials at the clock tree stage
------------------------------

Each trial ran the clock tree stage on ``route-2``'s placed top
(``3_place.odb``) with ``route-2``'s partition views, at 4 threads, in a
scratch build folder; none was routed. Arrivals are at SS on placement
estimates.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tile 3's pin (ps)
     - Taps after the wire splits (ps)
     - Mean (ps)
     - Port-register branches
   * - ``trunk-1``
     - repeaters every 50 um, clock wires estimated on M5
     - 443.1
     - 855 to 888 (late)
     - 827.0
     - 37
   * - ``trunk-2``
     - every 90 um, estimated on M6
     - 355.5
     - 787 to 904 (late)
     - 853.4
     - 37
   * - ``trunk-3``
     - delay chains stepped along the channel
     - 355.5
     - 782 to 905 (late)
     - 856.2
     - 37
   * - ``trunk-4``
     - branches balanced on the mid arrival
     - 355.5
     - 715.9 to 724.6 (mid)
     - 721.0
     - 0

What each trial showed:

* ``trunk-1``: with repeaters every 50 um, the trunk's delay was mostly the
  repeaters' own (twelve stages to tile 3's pin). The top routes its clock
  on M6 and M7, whose resistance is about 60% of M5's, so ``trunk-2``
  estimates the top's clock wires on M6 and spaces repeaters 90 um apart:
  the trunks took 5 and 6 repeaters instead of 10 and 11.
* ``trunk-2`` and ``trunk-3``: after legalization the hub's registers came
  about 100 ps after the other taps'. ``trunk-3`` stood each delay chain in
  a column along its channel instead of at one point, which changed nothing;
  the cause was the 37 groups of hub port registers that got branches of
  their own on the hub's tap net, which they slowed.
* Those branches came from a mismatch in the flow's own balancing: it read
  each branch's late arrival, with the SDC's 5% derate, against
  ``mean_clock_arrival``, which sign-off takes midway between early and
  late, so every register at the mean looked 35 ps late at the top (about
  14 ps at the tile), and every branch balanced to the mean came that much
  early. ``trunk-4`` reads the same midpoint (``mid_arrival`` in
  ``flow/cts.tcl``): no port register needed a branch, and the taps stayed
  within 9 ps of each other after the splits.

``trunk-4`` at the end of the clock tree stage, against ``route-2``'s:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-2``
     - ``trunk-4``
   * - Clock wires split on estimates, on global routes
     - 120, 121
     - 4, 0
   * - Worst clock slew on estimates (ps)
     - 132.2
     - 71.7
   * - Setup WNS at SS (ps)
     - +0.9
     - -22.8
   * - Hold WNS at FF (ps)
     - +9.6
     - +9.1
   * - Hold buffers
     - 814 (3.26% of cell area)
     - 145 (0.62%)

``trunk-4``'s four setup misses are the reset pins' bound into the reset
synchronizers in the hub (``set_max_delay`` of one period from an input
delay at the mean clock arrival); the register paths met.

``trunk-4`` routed
------------------

``trunk-4`` went on through global and detailed routing in the same scratch
folder (4 threads, ``route-2``'s partition views), without the ECO:

.. list-table::
   :header-rows: 1

   * - Figure after detailed routing
     - ``route-2``
     - ``trunk-4``
   * - Router violations
     - 0
     - 0
   * - Setup WNS at SS (ps)
     - +42.6
     - +36.8
   * - Hold WNS at FF (ps)
     - -21.1
     - +4.9
   * - Worst clock slew (ps)
     - 152.9
     - 64.0
   * - Data pins over the slew limit at SS
     - 31
     - 42
   * - Hold buffers
     - not read
     - 165 (0.70% of cell area)

``make check-clock-slew-on`` on ``trunk-4``'s routed database and SPEF
passed in both modes: 3,006 clock tree pins, worst 64.0 ps at SS and 50.4 ps
at FF, and no leaf buffer without a load. The top's final build, on the
rebuilt partitions' views, follows in ``make_signoff.rst``.
