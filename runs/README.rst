Runs
====

Each row is one run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 35 ps setup uncertainty and the SRAMs
derated by 10%, before the clock tree (ideal clocks) unless the stage says otherwise. Hold is
at the fast corner (FF). SRAM timing rests on
the typical-only Liberty views, so every slack here is an estimate. Area is
the placed standard-cell area including taps and buffers, with macros and
partitions excluded, and cells are the placed instances of the same kind. A dash
means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``model-1``
     - all
     - model
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``model-2``
     - all
     - model
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``synth-1``
     - ``search_tile``
     - placement
     - 1.5
     - 0
     - -
     - -
     - -
     - 49,887
     - 6,680
   * - ``synth-2``
     - ``search_tile``
     - placement
     - 4.9
     - 0
     - -
     - -
     - -
     - 47,189
     - 6,282
   * - ``synth-1``
     - ``pose_transform``
     - placement
     - -2.7
     - -2.7
     - -
     - -
     - -
     - 34,482
     - 4,817
   * - ``synth-1``
     - ``pungwe_nne``
     - placement
     - -18.5
     - -116.6
     - -
     - -
     - -
     - 18,240
     - 2,090
   * - ``cts-1``
     - ``search_tile``
     - global route
     - -120.8
     - -3,361
     - -22.7
     - 0
     - -
     - -
     - 6,867
   * - ``cts-2``
     - ``search_tile``
     - clock tree
     - -3.5
     - -
     - -20.2
     - -
     - -
     - -
     - -
   * - ``cts-3``
     - ``search_tile``
     - clock tree
     - -19.5
     - -
     - +2.7
     - -
     - -
     - -
     - -
   * - ``cts-4``
     - ``search_tile``
     - clock tree
     - -30.8
     - -
     - -1.1
     - -
     - -
     - -
     - -
   * - ``cts-5``
     - ``search_tile``
     - global route
     - -21.6
     - -375
     - -4.9
     - 0
     - -
     - -
     - 6,928
   * - ``cts-6``
     - ``search_tile``
     - global route
     - -41.4
     - -655
     - -39.2
     - 0
     - -
     - -
     - 6,954
   * - ``cts-2``
     - ``pose_transform``
     - global route
     - -0.1
     - -0.1
     - +9.6
     - 0
     - -
     - -
     - 5,243
   * - ``route-1``
     - ``pose_transform``
     - GDS
     - +9.1
     - 0
     - +8.7
     - 0
     - 0
     - -
     - 5,243
   * - ``route-2``
     - ``pose_transform``
     - GDS
     - +13.5
     - 0
     - +7.5
     - 0
     - 0
     - -
     - 5,243
   * - ``route-3``
     - ``pose_transform``
     - GDS, views, sign-off
     - +15.5
     - 0
     - +8.2
     - 0
     - 0
     - -
     - 5,242
   * - ``route-1``
     - ``search_tile``
     - detailed route
     - -8.1
     - -8.1
     - -2.2
     - 0
     - 0
     - -
     - 6,930
   * - ``route-4``
     - ``pose_transform``
     - GDS, views, sign-off
     - +13.8
     - 0
     - +8.3
     - 0
     - 0
     - -
     - 5,242
   * - ``route-2``
     - ``search_tile``
     - GDS, views
     - +0.7
     - 0
     - +4.7
     - 0
     - 0
     - -
     - 6,936
   * - ``trial-2``
     - ``pungwe_nne``
     - global route
     - -93.8
     - -775
     - +6.8
     - 0
     - -
     - -
     - 2,587
   * - ``trial-3``
     - ``pungwe_nne``
     - clock tree
     - -13.6
     - -35.5
     - +8.6
     - -
     - -
     - -
     - 2,534
   * - ``route-1``
     - ``pungwe_nne``
     - global route, repair stopped
     - -68.9
     - -2,837
     - -8.6
     - 0
     - -
     - -
     - 2,512
   * - ``route-2``
     - ``pungwe_nne``
     - GDS, views, sign-off
     - -18.8
     - -18.8
     - +5.4
     - 0
     - 0
     - 16,912
     - 2,578
   * - ``trunk-4``
     - ``pungwe_nne``
     - clock tree
     - -22.8
     - -83.4
     - +9.1
     - -
     - -
     - -
     - 2,383

   * - ``route-5``
     - ``pose_transform``
     - GDS, views, sign-off
     - +15.8
     - 0
     - +6.3
     - 0
     - 0
     - -
     - 5,227
   * - ``route-3``
     - ``search_tile``
     - GDS, views, sign-off
     - +5.5
     - 0
     - -29.6
     - 0
     - 0
     - -
     - 6,910
   * - ``route-3``
     - ``pungwe_nne``
     - GDS, views, sign-off
     - -134.3
     - -346
     - +2.6
     - 0
     - 0
     - -
     - 2,438

   * - ``route-6``
     - ``pose_transform``
     - GDS, views, sign-off
     - +15.7
     - 0
     - +7.0
     - 0
     - 0
     - -
     - 5,239
   * - ``route-4``
     - ``search_tile``
     - GDS, views, sign-off
     - -37.0
     - -392
     - -16.3
     - 0
     - 0
     - -
     - 6,957
   * - ``gather-4``
     - ``pungwe_nne``
     - ECO, congestion allowed
     - -148.3
     - -3,182
     - -3.4
     - 0
     - 1
     - -
     - 2,625

   * - ``route-7``
     - ``pose_transform``
     - GDS, views, sign-off, revision B
     - +9.8
     - 0
     - +7.0
     - 0
     - 0
     - -
     - 5,253
   * - ``route-5``
     - ``search_tile``
     - GDS, views, sign-off
     - +4.1
     - 0
     - -23.8
     - 0
     - 0
     - -
     - 6,953
   * - ``branch-1``
     - ``pungwe_nne``
     - ECO
     - -8.6
     - -15
     - -19.1
     - 0
     - 0
     - -
     - 2,574
   * - ``branch-2``
     - ``pungwe_nne``
     - ECO
     - -2.4
     - -2
     - -11.0
     - 0
     - 0
     - -
     - 2,578
   * - ``branch-3``
     - ``pungwe_nne``
     - ECO
     - -1.9
     - -2
     - -4.0
     - 0
     - 0
     - -
     - 2,601
   * - ``route-6``
     - ``search_tile``
     - ECO
     - -68.2
     - -585
     - -1.2
     - 0
     - 0
     - -
     - 6,902
   * - ``route-7``
     - ``search_tile``
     - GDS, views, sign-off (OPEN: hold)
     - passes
     - 0
     - -19.9
     - 0
     - 0
     - -
     - 6,953
   * - ``router-0``
     - ``pungwe_nne``
     - global route
     - -44.8
     - -1,750
     - +9.1
     - 0
     - -
     - -
     - 2,544
   * - ``router-1``
     - ``pungwe_nne``
     - ECO
     - -48.5
     - -343
     - +12.4
     - 0
     - 0
     - -
     - 2,721
   * - ``route-8``
     - ``search_tile``
     - ECO, second round
     - -29.3
     - -52
     - +5.2
     - 0
     - 0
     - -
     - 6,954
   * - ``route-9``
     - ``search_tile``
     - GDS, sign-off (FAIL: 16 hold mend nets open)
     - +6.1
     - 0
     - +5.7
     - 0
     - 0
     - -
     - 6,954
   * - ``route-10``
     - ``search_tile``
     - GDS (not signed off: two delay cells moved from the query registers)
     - -26.4
     - -47.3
     - +5.9
     - 0
     - 0
     - -
     - 6,954
   * - ``route-11``
     - ``search_tile``
     - GDS, sign-off (PASS, recorded)
     - +5.0
     - 0
     - +5.2
     - 0
     - 0
     - -
     - 6,954
   * - ``router-2``
     - ``pungwe_nne``
     - ECO, second round
     - +0.7
     - 0
     - +11.6
     - 0
     - 0
     - -
     - 2,771
   * - ``route-4``
     - ``pungwe_nne``
     - GDS, sign-off (FAIL: setup, one slew pin, levels)
     - -36.7
     - -733.6
     - +13.3
     - 0
     - 0
     - -
     - 2,773
   * - ``route-5``
     - ``pungwe_nne``
     - GDS, sign-off (PASS, recorded)
     - +1.2
     - 0
     - +12.6
     - 0
     - 0
     - -
     - 2,777
   * - ``revb-3``
     - ``search_tile``
     - revision B, slew mend, GDS, views, sign-off (PASS, recorded)
     - +5.6
     - 0
     - +4.1
     - 0
     - 0
     - -
     - 7,016
   * - ``revb-2``
     - ``pose_transform``
     - revision B on the clock gates' views, GDS, views, sign-off (PASS, recorded)
     - +14.5
     - 0
     - +4.9
     - 0
     - 0
     - -
     - 5,269
   * - ``revb-1``
     - ``pungwe_nne``
     - revision B ECO, incremental route of 1,531 nets (stopped: 1,825 violations after six passes)
     - +10.9 (estimate)
     - -
     - +5.1 (estimate)
     - -
     - 1,825
     - -
     - -
   * - ``revb-2``
     - ``pungwe_nne``
     - revision B ECO with every signal net routed again, slew mend, GDS (11 pins over 110 ps)
     - -8.1
     - -15.7
     - -2.6
     - 0
     - 0
     - -
     - 2,857
   * - ``revb-3``
     - ``pungwe_nne``
     - second round on ``revb-2``'s ECO extraction, with resizing and 320 nets routed again (4 pins over 110 ps)
     - -16.6
     - -21.9
     - +1.1
     - 0
     - 0
     - -
     - 2,860
   * - ``revb-4``
     - ``pungwe_nne``
     - second round with flavour swaps before the incremental route and the wide rule, GDS, views, sign-off (PASS, recorded)
     - +8.4
     - 0
     - +0.7
     - 0
     - 0
     - -
     - 2,858
   * - ``revb-4``
     - ``search_tile``
     - revision B with the slew repaired 5% under the limit and setup swaps in the mend, GDS, views, sign-off (failed on ``record`` alone against ``revb-3``, then recorded), in ``make signoff``'s third sitting
     - +7.3
     - 0
     - +2.4
     - 0
     - 0
     - -
     - 6,978
   * - ``topclk-1``
     - ``pungwe_nne``
     - clock tree stage from synthesis on route-11's views (scratch), eight BUFx12 stacked on the hub's tap net
     - -76.3 (estimate)
     - -290.4
     - +9.7 (estimate)
     - -
     - -
     - -
     - 2,554
   * - ``route-8``
     - ``pose_transform``
     - from synthesis on the 0 ps minimum input delay of the points and scan inputs: GDS, views, checks, SIGNOFF PASS recorded (setup at SS, hold at FF)
     - +10.0
     - 0
     - +7.0
     - 0
     - 0
     - -
     - 5,207
   * - ``revb-3``
     - ``pose_transform``
     - revision B on ``route-8``: GDS, views, checks, SIGNOFF PASS recorded (``record`` had failed on the moved share alone)
     - +15.6
     - 0
     - +5.1
     - 0
     - 0
     - -
     - 5,224
   * - ``route-12``
     - ``search_tile``
     - from synthesis on the 0 ps minimum input delay of the scan inputs, to GDS and views; sign-off failed on one input's hold (-6.9 ps at FF)
     - +6.2
     - 0
     - -6.9
     - 0
     - 0
     - -
     - 6,954
   * - ``route-12``
     - ``search_tile``
     - the port hold stage (four flavour swaps on ``scan_in[0]``'s path), GDS, views, checks, sign-off (PASS, recorded)
     - +6.2
     - 0
     - +2.8
     - 0
     - 0
     - -
     - 6,954
   * - ``revb-5``
     - ``search_tile``
     - revision B on route-12, the mend taking out one delay cell, GDS, views; sign-off failed on a net that the ECO had left open
     - +8.8
     - 0
     - +4.7
     - 0
     - 0
     - -
     - 6,977
   * - ``revb-6``
     - ``search_tile``
     - revision B on route-12, the mend routing the ECO's open net: GDS, views, checks, SIGNOFF PASS recorded
     - +8.7
     - 0
     - +4.7
     - 0
     - 0
     - -
     - 6,977
   * - ``route-6``
     - ``pungwe_nne``
     - from synthesis on the changed RTL and the partitions' new views, to GDS and views; sign-off failed on -5.2 ps of setup, six data pins over 150 ps and one clock pin at 95.7 ps at TT
     - -5.2
     - -5.2
     - +14.7
     - 0
     - 0
     - -
     - 2,793
   * - ``route-6``
     - ``pungwe_nne``
     - the slew stage with setup swaps, flop buffers and the clock net routed again across M1 to M6: GDS, views, checks, flat timing, SIGNOFF PASS recorded
     - +10.8
     - 0
     - +14.8
     - 0
     - 0
     - -
     - 2,793
   * - ``revb-5``
     - ``pungwe_nne``
     - revision B on route-6 and the partitions' revb-3 and revb-6 views: GDS, views, flat timing; sign-off failed on 21 pins over 110 ps, on setup against route-6 (+7.7 against +10.8 ps), on the tile's abstract and on the transform's rewritten GDS
     - +7.7
     - 0
     - +6.4
     - 0
     - 0
     - -
     - 2,879
   * - ``revb-6``
     - ``pungwe_nne``
     - revision B on revb-5's ECO database: sign-off's port reference in the setup swaps, a round on the routed extraction, the partitions' revision B abstracts; GDS, views, checks, flat timing, SIGNOFF PASS recorded
     - +19.0
     - 0
     - +6.6
     - 0
     - 0
     - -
     - 2,879
   * - ``draws-1``
     - all
     - model: the workload segment over 200 draws (standard room and drawn rooms), 31,917 to 36,307 cycles, median 34,040, 35 at 35,000 or more
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``draws-2``
     - all
     - RTL bench on seven draws: 32,906 to 36,320 cycles, six at 35,000 or more, every score right
     - -
     - -
     - -
     - -
     - -
     - -
     - -

Records
-------

* *Model throughput* (``model_throughput.rst``): ``model-1`` and ``model-2``,
  the slot budget missed and met.
* *Trial netlist* (``trial_netlist.rst``): ``synth-1`` and ``synth-2``, the
  first synthesis and placement of each level, the choice of ``LANES`` and
  the query queue's clock gates.
* *Tile clock tree, first trial* (``tile_cts_1.rst``): ``cts-1``, the clock
  tree and global route of the tile, with hold against setup at the input
  ports.
* *Partition clock trees and routing* (``partition_clock_trees.rst``):
  ``cts-2`` to ``cts-6`` of the tile and the transform's ``cts-2`` and
  ``route-1``, the designed clock trees, their slew and the routed transform.
* *Partition routing* (``partition_routing.rst``): the tile's ``route-1``
  and ``route-2`` and the transform's ``route-2`` to ``route-4``, clock wires
  split along their global routes, the route repair and ECO stages, the
  tile's and the transform's full sign-off runs and the surviving mutants.
* *Top clock tree* (``top_clock_tree.rst``): ``trial-1`` to ``trial-4`` of the
  top on trial partition views, the balance after the wire splits and the
  top's clock layers, the top's ``route-1`` on the final views up to
  global routing, and ``route-2`` of the top: the cause of ``route-1``'s
  stall, the port strip and closed edge bands, the ECO in rounds, and the
  top's full sign-off run.
* *Top clock trunk* (``top_clock_trunk.rst``): ``trunk-1`` to ``trunk-4``,
  the top's clock trunks along the channels at the clock tree stage, and the
  balance on the mid arrival that sign-off's mean uses.
* *make signoff from a clean checkout* (``make_signoff.rst``): the runs of
  ``make signoff`` in fresh clones, the first stopped by GRT-0183 and a
  clock tree that changed from run to run, and the fourth, which built the
  tile's and the top's ``route-3`` and the transform's ``route-5`` and took
  16,113 s; the fifth, in three sittings so far, which rebuilt the
  transform's both revisions and the tile's ``route-11`` byte for byte and
  built the tile's ``revb-4``; and ``topclk-1``, the top's clock tree stage
  from synthesis on the tile's ``route-11`` views, whose stacked split
  buffers the flow now avoids.
* *Partition hold, port registers and slew* (``partition_hold_slew.rst``):
  the transform's ``route-6`` and the tile's ``route-4``, port registers at
  the mean after the wire splits, delay cells where hold repair leaves
  endpoints, repeaters estimated and sized on a routed database.
* *Top result merge in the hub* (``top_result_merge.rst``): ``gather-1`` to
  ``gather-4``, the result merge gathered in the hub on the partitions'
  ``route-3`` views.
* *Top power grid and feed* (``top_power_grid.rst``): the top's IR drop, its
  causes, the new grid and the SoC feed.
* *Partition port registers settled on the global route*
  (``partition_port_settle.rst``): the transform's ``route-7`` and its
  revision B, the tile's ``route-5`` to ``route-11``, port registers settled
  on their global-route arrivals, hold repair with a setup reserve, the
  ECO's clock-wire splits at sites along their routes, a second ECO round,
  the hold mend stage and the tile's sign-off, and the tile's revision B
  tries (``revb-3``: shift mode timed on the clock gates' views, and the slew
  mend stage; ``revb-4``: the slew repaired 5% under the limit and setup
  swaps in the mend, for the utilization).
* *Top fill trunk and ECO reroute* (``top_fill_trunk.rst``): ``branch-1`` to
  ``branch-3``, the nets that several partitions read branched from a trunk
  along the row channel, and the top's ECO routed globally as a whole with
  its clock nets kept.
* *Top query router gathered beside its input* (``top_query_router.rst``):
  ``router-0`` and ``router-1``, the router's cells laid into the channel
  between the transform and tile 2 on the tiles' ``route-5`` views, and
  ``router-2``, the top's core-clock port registers settled and its ECO in
  two rounds on estimated nets, the top's ``route-4`` on the tile's
  ``route-11`` views with its sign-off, and ``route-5``, the constraints read
  again on the parasitics, long signal wires split, the slew stage and the
  top's SIGNOFF PASS.
* *Estimates of changed nets on a routed database* (``eco_estimates.rst``):
  why the ECOs repaired new nets as if they had no wire (EST-0027), and the
  placement source and delay refresh that the top's ECO, the hold mend and
  revision B now use.
* *Top revision B on route-5* (``top_revision_b.rst``): ``revb-1`` to
  ``revb-4`` of the top: the ECO whose first try's incremental detailed
  route did not converge, the second, which routes every signal net again,
  and the second round on its extraction, whose flavour swaps keep their
  wires and whose wide rule takes the wires across a tile within 110 ps.
* *The AHB slave in a fabric reset, the partitions' input hold budget and
  revision B's flat timing* (``fabric_reset_and_port_hold.rst``): the bench
  test that failed on the slave's clear before the RTL change, the
  transform's ``route-8`` and ``revb-3`` and the tile's ``route-12`` on the
  0 ps minimum input delay of the inputs that the top wires from its pins,
  and the tile's port hold stage, which swaps buffers on an input's path to
  slower flavours where sign-off's reference register reads a hold miss.
* *Throughput over draws of the workload* (``throughput_draws.rst``):
  ``draws-1`` and ``draws-2``, the segment goal missed over draws of the
  workload in the model and in RTL.
