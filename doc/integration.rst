Pungwe-NNE integration notes
============================

Pungwe-NNE is delivered as a hardened block, ``pungwe_nne``, with four
``search_tile`` partitions and one ``pose_transform`` partition inside it.
These notes give what you need to place it in the SoC, join its supplies and
close timing at its ports. Port functions and timing are in the Pungwe-NNE interface; this
document covers the physical side.

Outline and pins
----------------

The block is an L of 417.96 x 278.64 um whose northeast notch,
139.32 x 133.92 um (x 278.64 to 417.96 um, y 144.72 to 278.64 um), is left
to the SoC for the CPU cluster's L2. The area without the notch is
97,803 um2. Signals route to M7 inside the outline, and the block's own
supply straps are on M6 and M7, so the SoC may route over it on M8 and above
only.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``point_*``
     - west, level with the transform's point pins
     - M4
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_enable``, ``scan_in*``,
       ``scan_out*``
     - south, between x 98.28 and 109.08 um, ``clk`` in the middle
     - M5
   * - ``fill_*``, ``ahb_*``, ``fabric_rst_n``, ``fabric_clk``
     - south, under the hub (x 387.72 um to the east edge)
     - M5
   * - ``score_*``
     - the notch's inner edge above the hub (y 144.72 um)
     - M5

The port list, directions and functions are in the Pungwe-NNE interface (Top
ports).

Clocks and port timing
----------------------

``clk`` runs at 850 MHz (1.176 ns) and ``fabric_clk`` at 425 MHz (2.352 ns),
asynchronous to each other. Every top-level port is registered inside the
block, except the combinational handshakes named in the interface. The
block's timing views state its clock insertion delay, the mean arrival at
its registers from the clock pin. Written from the signed-off layouts, it is:

.. list-table::
   :header-rows: 1

   * - Revision
     - SS
     - TT
     - FF
   * - A (top run ``route-5``)
     - 807.1 ps
     - 606.7 ps
     - 491.1 ps
   * - B (the ECO on ``route-5``)
     - 816.4 ps
     - 613.7 ps
     - 497.0 ps

Balance the SoC's clock tree so that the block's ``clk`` pin is reached that
much ahead of the SoC registers that talk to it, or time the ports against
the views as they are. Revision B's clock tree is revision A's (same cells,
places and sinks); its arrivals differ by up to 9 ps because the ECO's
routing and its flop size steps and flavour swaps change the wires and pin
loads around the tree.

The port budgets are the delays that the SoC may spend outside the block,
counted from the block's mean clock arrival, with a driver of BUFx2 strength
and a load of 5 fF on every port:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
   * - ``point_*`` in, ``point_ready`` out
     - 0.470 ns
   * - ``score_*`` out, ``score_ready`` in
     - 0.530 ns
   * - ``fill_*``, ``ahb_*`` (against ``fabric_clk``)
     - 1.2 ns
   * - scan ports
     - 0.470 ns (``scan_in[11]`` and ``scan_out[11]``, on ``fabric_clk``:
       1.2 ns)

Inputs may change at the mean clock arrival, so the block holds them for no
time after it.

Resets
------

Hold ``rst_n`` and ``fabric_rst_n`` each low for at least 10 cycles of
``fabric_clk`` (23.5 ns, or 20 cycles of ``clk``) with both clocks running.
Each pin is synchronized inside the block and asserted asynchronously, so
``point_ready`` and ``score_valid`` fall and ``fill_stall`` rises as soon as a
pin falls, and the AHB slave drives ``ahb_hreadyout`` high with OKAY from the
first ``fabric_clk`` edge after ``fabric_rst_n`` falls. In the ``shift`` mode the tester holds both pins high (Pungwe-NNE
interface, Resets).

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

Views and corners
-----------------

``make handoff`` builds both revisions of every level and collects, under
``build/handoff/revision_A`` and ``revision_B``, the GDS, the abstract LEF, a
Liberty view and the clock insertion delay for each of SS (0.63 V, 100 C), TT
and FF, the netlist, the SPEF of each corner, the SDC of each mode (``func``
and ``shift``), the setup and hold reports of each mode and corner, and the
IR maps and reports. The parasitics and reports come from each
configuration's sign-off run, so you must run sign-off first; the collection
fails on any file that is missing. ``build/handoff/MANIFEST.txt`` lists every
file with its kind, corner or mode, source and SHA-256. Each Liberty view is
written from the routed database in a session of its own, so the fast view
carries the fast corner's clock-to-output. Sign-off times setup at
SS and hold at SS and FF, with 35 ps of setup and 5 ps of hold uncertainty
and 5% on-chip variation.

The SRAMs (fakeram and fakeregfile) have typical Liberty views only, derated
by 10% at every corner. Every slack through an SRAM, and the power and IR
figures that rest on its current, are therefore estimates.

Revisions
---------

Revision A is the base tape-out. Revision B, the automotive stepping, is an
ECO on revision A's routed database that raises the hold uncertainty from
5 ps to 10 ps and tightens the maximum transition on signal nets from 150 ps
to 110 ps. It only adds, resizes or swaps cells; the outline, the pins and
their order, the macros and the clock tree are those of revision A, so the
same floorplan and feed serve both. Inside the top, revision B draws ten
signal wires that cross a search tile between repeaters in the channels on
a 0.16 um rule on M6 and M7, since no repeater can stand over a partition;
nothing of that reaches M8, so the SoC's routing above the block is the same
for both revisions. Time the ports of each revision against its own views.

