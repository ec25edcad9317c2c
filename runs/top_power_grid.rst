Top power grid and feed
=======================

The top's static IR drop read 6.10% on VDD and 6.01% on VSS (42.7 mV, inside
tile 1) in the sign-off run of ``route-3``, against 2%. The top was fed at 34
points for each supply, one every 54 um on every fifth M7 strap.

Diagnosis
---------

The feed points carried 1.5 to 9.2 mA each (175 mA in all), the busiest
beside the likelihood table's RAM. The grid from ``write_pg_spice`` was solved
outside the tool (42.0 mV against sign-off's 42.7 mV) and the worst path traced
from tile 1 to its nearest feed:

.. list-table::
   :header-rows: 1

   * - Piece
     - Drop (mV)
     - Cause
   * - partition M5 pin
     - 9.3
     - the analysis draws a partition's current from the middle of its M5
       pins (y 211.68 um), and the nearest VDD M6 strap stood 1.98 um away
   * - V5
     - 0.7
     -
   * - M6
     - 17.2
     - about 11 um of M6 to the one M7 strap in five that was fed
   * - V6
     - 0.7
     -
   * - M7
     - 14.1
     - about 32 um along an unfed strap, then along the fed one

About 31 mV came from the feed spacing and 10 mV from the partition
interface. Feeding every M7 strap with the grid unchanged gave 27.3 mV at a
54 um pitch along the straps and 12.4 mV at 18.09 um; the 12 mV floor is the
interface.

Fix
---

``flow/pdn.tcl`` (top only): M7 pairs every 5.4 um (was 10.8 um), M6 moved so
that a pair centres 0.54 um from the mid-height of each partition row, and M5
straps every 1.08 um over the likelihood table's RAM. The SoC feeds every M7
strap from M8 pairs every 18.09 um (Pungwe-NNE integration notes, Power);
``scripts/power_sources.py`` writes the 973 feed points of each supply from
that pattern.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - VDD
     - VSS
   * - ``route-3`` as routed, 34 feeds
     - 6.10%
     - 6.01%
   * - ``route-3`` with the new grid and feeds (scratch copy, grid rebuilt)
     - 1.01% (7.10 mV, tile 1)
     - 0.89% (6.25 mV, tile 3)

The second row is sign-off's ``ir`` check on a scratch copy of the routed top
whose VDD and VSS grid was removed and built again by the new script, at
123 mW; its signal routes still overlap the new straps, so it shows the drop
only. The partitions' floorplan DEFs are byte-identical with the old and new
script. A global route of ``route-3``'s clock-tree database with the new grid
left no overflow (M7 capacity 12% lower, 0.5% used). A check of the kit deck's
M4 to M7 and V4 to V6 rules on the grid alone showed only the classes that the
old grid already had. Not run here: DRC and routing of a full top built on the
new grid, which the next build of the top gives.

Sparser SoC feeds were analysed and miss: pairs every 36.18 um gave about
1.6%, and stacks on every other M7 strap about 1.2%.
