Trial netlist
=============

These runs took each level from full-size RTL through synthesis, floorplan,
scan swap, power grid, global placement, scan stitching and detailed
placement, with ``make place check-floorplan check-setup LEVEL=...``. Timing
is at the slow corner with ideal clocks, 5% derates, the SRAMs derated by 10%
and 35 ps setup uncertainty. The SRAM figures rest on typical-only Liberty
views and are estimates.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area with macros (um2)
     - Plan
   * - ``search_tile``, ``synth-1``
     - 51,084
     - 5,586
     - 9,543
     - 23,000
   * - ``search_tile``, ``synth-2``
     - 45,532
     - 5,607
     - 9,113
     - 23,000
   * - ``pose_transform``
     - 33,324
     - 2,582
     - 6,128
     - 20,000
   * - ``pungwe_nne`` (own logic)
     - 12,167
     - 2,323
     - 1,801
     - 10,000

In the tile the four distance lanes take about 26,000 cells, each with three
16-bit squarers, three normal products and the sums. The contexts take about
9,300 and the 32-entry query queue took 9,128 in ``synth-1``. Every level is
within sign-off's size bar (1.5 times the limits' 46,000, 40,000 and 20,000).

Choice of LANES
~~~~~~~~~~~~~~~

With ``LANES`` = 2 the tile synthesized to 38,210 cells against 51,084 at four
lanes (both before the queue change), so two lanes come nearer the plan's
23,000. The model gives 17.94 slots per query at two lanes against 15.06 at
four, which puts the workload segment well over the specification's 35,000
cycles. ``LANES`` therefore stays at 4. The cell estimate is the plan's
figure, while the segment time is the specification's goal.

Query queue
~~~~~~~~~~~

``synth-1`` showed the 32-entry query queue at 9,128 cells: 1,760 flops, each
behind an enable mux, and a 32-way read mux. ``synth-2`` writes each entry
through its own clock gate, holds the oldest query in a head register, and
reads through a one-hot AND-OR. The queue fell to 3,484 cells and the tile to
45,532. The tile's unit test output was unchanged line for line.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - Scan chains
   * - ``search_tile``, ``synth-2``
     - 133.92 x 133.92
     - +4.9
     - 0
     - 46.7% of 13,450 um2
     - 2,804 and 2,803 flops
   * - ``pose_transform``
     - 90.72 x 133.92
     - -2.7
     - -2.7
     - 53.0% of 9,081 um2
     - 1,291 and 1,291 flops
   * - ``pungwe_nne``
     - L, 410.40 x 278.64 less the notch
     - -18.5
     - -116.6
     - hub and channels
     - 1,568 (``clk``) and 741 (``fabric_clk``) flops

The tile could not keep the plan's 97 um square: its standard cells alone
(6,282 um2 placed) exceed the 6,100 um2 that the 97 um outline leaves around
its RAMs, so the tile was sized for 52% at the final layout. The top's worst
path runs inside the result merge across two channel wires of about 100 ps
each, because the top's logic is spread thinly over the channels. The floorplan
check passed on every level (24, 16 and 19 checks), and failed as it should
on a copy of the tile with leaf RAM A turned from MY to R0.

Excerpt from the tile's placement log (``build/search_tile/logs/3_3_place.log``):

.. code-block:: none

   Placed timing at the slow corner
   worst slack max 4.9
   tns max 0.0
   Design area 9628 um^2 57% utilization.
   L   VT  22188 cells (49.5%)
   R   VT  22590 cells (50.4%)
   SL  VT      6 cells (0.0%)

Not run or not met
------------------

No clock tree, routing or extraction has been run, so hold, slew after repair,
clock-net slew, IR drop and flat timing are not measured. The placed
electrical report shows ``scan_enable`` unbuffered across each tile's 5,607
scan flops, which the flow must repair before the clock tree; the functional
mode holds ``scan_enable`` at 0, so the functional slack above is not affected.

Mutant survivors
----------------

Sign-off's mutant check passed its bars on the top (26 of 30 and 14 of 20 are
needed). Its first run listed nine survivors. Three of them now have tests in the
bench: large plane distances under TRUNC 0xFFFFFF, an outside-map point under
TRUNC 0xFFFFFF, and fill beats interleaved between partitions. A second run,
in a fresh clone through CI, caught those three and listed the other six. They
change nothing that the ports can show, so no test reaches them:

* a stuck bit in the decode of a stack entry's ``below`` code, which only
  lowers the bound that ends a search, so results stay the same and a few more
  pops are made;
* the result sender's rotation pointer, which changes only the order in which
  results leave;
* the fill FIFO's full flag, because the core side always drains faster than
  the fabric side fills;
* a stack push that writes the cached entry above the stack's top, a word the
  search never reads;
* a stuck fill write to stack RAM 1, because stack contents below the depth
  never reach a result;
* the transform's early clear of ``point_ready`` in the first cycle of its
  reset, which the bench's allowance for the reset synchronizer's latency does
  not see.
