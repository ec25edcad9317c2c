Partition clock trees and routing
=================================

These runs took the placed partitions through ``make cts``, global routing and,
for the transform, detailed routing and fill, with the minimum input delay of
25 ps that the partitions' SDCs now give (the top's registers that drive the
inputs have at least 29 ps of clock-to-output at FF). Timing is at SS for
setup and FF for hold, on placement estimates after the tree and on
global-route estimates after global routing. The SRAM figures rest on their
typical-only views and are estimates.

Tile
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after tree repair (ps)
     - Hold at FF (ps)
     - Worst clock slew (ps)
     - Hold buffers
   * - ``cts-2``
     - 25 ps input hold, levels balanced, SRAMs on the nearest leaf net
     - -3.5
     - -20.2
     - 203
     - 2,264 (3.40%)
   * - ``cts-3``
     - SRAMs and late port registers on one buffer at a higher net's driver
     - -19.5
     - +2.7
     - 161
     - 2,149 (3.22%)
   * - ``cts-4``
     - a buffer pair, the second at the sinks, and clock gates balanced
     - -30.8
     - -1.1
     - 209
     - 2,438 (3.64%)
   * - ``cts-5``
     - near buffer at the clock pins' centroid, mean taken on fresh estimates
     - -30.0
     - -0.4
     - 104
     - 2,371 (3.54%)
   * - ``cts-6``
     - clock wires over 60 ps split halfway
     - -8.3
     - +0.1
     - 64
     - 2,407 (3.58%)

In ``cts-2`` the SRAM clock pins sat on a level-three net, 200 ps of slew.
Hanging them on one buffer at a higher driver (``cts-3``) left long output
wires at 161 ps. In ``cts-4`` the second buffer of the pair stood at the
macro's origin, while an SRAM's clock pin lies at its top edge, 84 um away,
and the mean arrival was read on stale incremental estimates, 24 ps low, so
the port registers ended 41 ps early and setup at the query ports failed.
``cts-5`` fixed both, and its worst clock slew of 104 ps was on the long
wires that the tree builder's upper levels and the rehung port registers
leave (60 to 120 um):

::

    103.9 clkbuf_port_16_near/A BUFx8_ASAP7_75t_L
     93.2 clkbuf_leaf_82_clk_regs/A BUFx8_ASAP7_75t_L
    net clknet_4_7_0_clk_regs driver clkbuf_4_7_0_clk_regs/Y BUFx12_ASAP7_75t_L loads 6
      driver at 73.44 28.35
      load clkbuf_leaf_99_clk_regs/A at 130.752 55.917

``cts-6`` splits each clock wire over 60 ps with a buffer halfway (42
buffers), and the tree then stays under 64 ps on placement estimates.

At global routing, ``cts-5`` read -111.8 ps of setup and 228 ps of clock
slew before repair and -21.6 ps, -4.9 ps of hold and 3,043 hold buffers
(4.48%) after it. ``cts-6`` read -94.7 ps of setup, -64.1 ps of hold and
396 ps of clock slew before repair. The worst clock pin was a dummy load of
the tree builder (``clkload5/A``) on a net that read 41 ps on placement
estimates, so the global routes of some clock nets are far longer than
their placement estimate.

``cts-6`` went on into detailed routing with 8 threads, beside the
transform's sign-off run. The router left 12,338 violations after its first
pass, 1,809 after the second and 1,171 after the third, about 50 minutes in,
and the run had not finished when this pass ended. The first pass left four
times the transform's violations. Where they lie, and why the tile's
global-route estimates read so much slower than its placement estimates, was
not read in this pass.

Transform
---------

The transform's ``cts-2`` ran the script of ``cts-5`` (before the clock wire
split): after repair +3.3 ps of setup, +8.4 ps of hold at FF, 139 hold
buffers (0.27%) and 83 ps of clock slew, at 54.4% utilization. Global routing
had no overflow and read -0.1 ps and +9.6 ps after repair. Detailed routing
(``route-1``) ended with no violations, and on extracted parasitics the
routed transform reads:

::

    setup  slow  wns       9.1 ps  tns         0.0 ps
    hold   fast  wns       8.7 ps  tns         0.0 ps
    slew   worst clock   48.2 ps  data  136.7 ps
    cell area 5242.9 um2, utilization 54.4% of 9641.3 um2 free core
    hold buffers 154, 15.7 um2 (0.30% of cell area)

The committed clock tree script adds the clock wire split after this run, so
a rebuild of the transform differs from it in those buffers.

Transform sign-off
------------------

``signoff run signoff/pose_transform.toml`` on ``route-1`` passed timing in
both modes at SS and FF (all 36 slack items, clocks, port budgets, skew at
the port registers, electrical limits), LVS, placement, routing, grid, IR
drop, power, equivalence, crossings and the bench. The structure check failed
on 13 unread inputs that the specification leaves unused. They are now
listed with their reason, and ``--only structure`` then passed. The gate-level
simulation from a power-on state of ones failed:

::

    BENCH ERROR [power-on reset] core cycle 1, fabric cycle 0, 1.764 ns: score 0xffffffff leaves with no score expected
    BENCH ERROR [power-on reset] core cycle 2, fabric cycle 1, 2.940 ns: score 0xffffffff leaves with no score expected

The top's reset synchronizers pass ``rst_n`` through two plain flops, so
reset reaches the logic two cycles after the pin falls, while the
specification asserts it asynchronously. The score queue's ``occupied``
register then shows its power-on ones at ``score_valid``. Combining the pin
with the synchronizer's output would put the raw reset on logic, which the
reset crossing scheme forbids, so the fix is a synchronizer whose flops the
pin clears asynchronously. It is an RTL change in the top and is left open.

The run's verdict and figures:

::

    FAIL  mutants      1 of 2 items passed, 5941 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_segment_cycles=33500 synth_cells=33323 die_area_um2=12149 core_area_um2=11197 cell_area_um2=5196.5 wire_length_um=1.2557e+05 power_mw=9.3092 period_ns=1.176 setup_slack_ns=0.009566 hold_slack_ns=0.008677
    SIGNOFF FAIL pose_transform (not signed off): 24 passed; failed: mutants, gatesim, structure, record

Static IR drop was 0.342% on VDD and 0.277% on VSS against 1%, and coverage
100% of lines and 98.2% of branches. The run took 99 minutes beside the
tile's routing. It was not repeated with ``--record``.
