Top fill trunk and ECO reroute
==============================

Trials ``branch-1`` to ``branch-3`` of ``pungwe_nne`` ran in a scratch tree
on the flow of commits ``51b1ddd`` to ``554802a``, with the tiles' ``route-3``
views and, from ``branch-2`` on, the transform's ``route-7`` views. Each
started from the top's synthesized netlist of ``gather-4``. None of them was
signed off, and no views or flat timing were made from them.

Cause
-----

``gather-4`` closed the result merge's loop, but its worst paths were then the
fill distributor's, from the hub to tiles 0 and 1. The distributor drives its
address and data to the four tiles and the transform on one net a bit, and
the tree that placement and repair built on each net ran in series through
the partitions' pins. The path to tile 0 went from the hub up to the row
channel, down the channel between tiles 2 and 3 to tile 2's pins at 87 um,
back up, west, down again to the transform's pins, and up to tile 0:
about 700 um and 20 buffers where 400 um would do, and 825 ps from the
distributor's inverter to tile 0's pin at detailed routing::

  u_fill_distributor/_286_/Y (INVx4_ASAP7_75t_R)   401.33  48.60
  wire9514/Y (BUFx12f_ASAP7_75t_R)                 276.80 139.86
  place5817/Y (BUFx2_ASAP7_75t_L)                  250.02  87.48
  wire9865/Y (BUFx6f_ASAP7_75t_L)                  139.16 136.35
  wire6669/Y (BUFx16f_ASAP7_75t_R)                 105.62  87.75
  place5813/Y (BUFx5_ASAP7_75t_L)                  140.89 183.06
  u_tile0/fill_data[15] (search_tile)                -8.1 ps

The hold buffer that tile 3's short path needed (an HB4, 113 ps at SS) stood
in the shared stem, so every tile's path carried it.

Fix
---

After global placement the flow removes placement's buffers on every net that
reaches two partitions or more (532 on this netlist) and branches the net
from a trunk along the row channel: one buffer beside the driver for the
partitions within 80 um of it (tile 3), and one on the row channel's centre
line where each other partition's pin channel meets it (tile 2, tiles 0 and 1
together, the transform). 77 nets (the fill address and data and the core
reset) got 308 branch points. A first form, ``branch-0``, put one buffer for
each partition beside the driver. It took four wires a bit along the row
channel, left 123 pins over the slew limit after the clock stage, and the
global route stage's first global route still had overflow after 26 extra
iterations when the run was stopped.

The ECO routed every signal net again through the incremental global route,
which stopped twice on GRT-0232 in ``gather-4``. At the top it now routes
globally as a whole, as the global route stage does (``branch-1``). Its
reroute of every net then moved the clock's arrivals after the hold repair:
the router's tile 2 query registers went 10 ps earlier and tile 2's clock pin
9 ps later, and hold at FF fell from -0.2 to -19.1 ps. So clock nets keep
their wires unless the ECO changes a cell on them (``branch-2``). That left a
split of tile 2's clock trunk, which moved its pin by 6 ps, and hold at FF
read -11.0 ps; the top's ECO now repairs hold to 15 ps. ``branch-2`` also left
12 pins over the slew limit, driven by BUFx2 repeaters that the legalizer had
moved from over a partition into a channel, about 96 um from their loads; the
ECO now sizes its repeaters again once they are legalized (``branch-3``).

Figures
-------

The flow's own reports: setup and slew at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``gather-4``
     - ``branch-1``
     - ``branch-2``
     - ``branch-3``
   * - clock tree
     - +8.0 setup, +9.0 hold
     - +3.6, +8.6
     - (``branch-1``'s)
     - (``branch-1``'s)
   * - global route, repaired
     - -39.6, +7.4, 40 slew pins
     - -10.4, +9.6, 9 pins
     - (``branch-1``'s)
     - (``branch-1``'s)
   * - detailed route
     - -8.1, +6.6, 46 pins
     - -1.2, -0.2, 11 pins, 0 violations
     - (``branch-1``'s)
     - (``branch-1``'s)
   * - ECO
     - -148.3, -3.4, 34 pins (congestion allowed)
     - -8.6, -19.1, 10 pins, 0 violations
     - -2.4, -11.0, 12 pins, 0 violations
     - -1.9, -4.0, 8 pins, 0 violations

At the global route stage of ``branch-1`` the worst paths were the query
router's own, from its input buffer's read pointer (in the channel between
the transform and tile 2) to its tile credit counters and query registers,
whose logic stood in three places: beside the input buffer, in the channel
between tiles 2 and 3 and in the row channel (-10.4 ps). They met timing at
detailed routing, where the worst path was ``score_ready`` to the likelihood
table's written flags (-1.2 ps). The router was left where placement puts it.

``branch-3`` read -1.9 ps of setup (``score_ready`` again), -4.0 ps of hold at
FF and 8 pins over the slew limit after its ECO. Two findings stay open:

* Hold at FF into tile 2's query inputs moves by about 19 ps between the
  ECO's repair (15 ps margin) and its routed result. These trials use the
  tiles' ``route-3`` views, whose input hold arcs (232.3 ps for
  ``query_data[10]``) come from a tile whose query registers were clocked
  57 ps late, so the top's hold figures must be read again on the tiles'
  final views before the margin is judged.
* The slew misses are on repeater chains that cross a partition: the
  repeater that repair_design put over tile 3 was legalized into a channel,
  and the nets between the remaining repeaters run 86 to 139 um
  (``wire9873``, a BUFx12f in the hub, to ``wire10397`` in the channel
  between tiles 2 and 3), where the repeater spacing is 80 um. Sizing the
  drivers again on placement estimates after legalization changed none of
  them.

The top was not rebuilt in the checkout: its final build waits for the
tiles' final views.
