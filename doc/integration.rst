Pungwe-NNE integration notes
============================

Pungwe-NNE is delivered as a hardened block, ``pungwe_nne``, with four
``search_tile`` partitions and one ``pose_transform`` partition inside it.
These notes give what you need to place it in the SoC, join its supplies and
close timing at its ports. Port functions and timing are in the Pungwe-NNE interface; this
document covers the physical side.

Power
-----

The block's VDD and VSS pins are its M7 straps, 0.544 um wide, which run
north to south from y = 2.151 um. They come in pairs every 5.4 um, with VSS
centred at x = 3.16 + 5.4n um and VDD at x = 3.832 + 5.4n um (n = 0 to 76).
West of x = 278.64 um they reach y = 276.489 um, and under the notch they
stop at y = 144.648 um.

You must feed them from M8 straps that run east to west, in pairs of one VSS
and one VDD strap, each 1.6 um wide and 1.0 um apart, one pair every
18.09 um. VSS is centred at y = 11.39 + 18.09k um and VDD at
y = 13.99 + 18.09k um, for k = 0 to 14 west of x = 278.64 um and k = 0 to 7
east of it. Put a V7 array at every crossing with an M7 strap of the same
supply, filling the 0.544 x 1.6 um overlap at a cut pitch of 0.078 um
(7 x 20 cuts). These 973 crossings for each supply are the feed points at
which the block's static IR drop is signed off (limit 2% at the top, 1% in
each partition), and each carries about 3 mA at most. The drop in your grid
from M8 upwards comes on top of the block's own.

The feed points in the sign-off configuration are generated from the top's
floorplan by ``scripts/power_sources.py``, which follows exactly this
pattern. Sparser feeds were analysed and miss the limit: pairs every
36.18 um gave about 1.6%, and stacks on every other M7 strap about 1.2%.
