Estimates of changed nets on a routed database
==============================================

The ECO and revision B read a routed database with its extracted SPEF, then
add and resize cells. Their repairs were judged on parasitics that the routed
design did not have: the tile's second ECO round (``route-8``,
``partition_port_settle.rst``) put an HB2 on ``query_data[32]`` with 20 ps of
setup reserve and read -29.3 ps once it was routed, and the top's
``router-1`` ECO left a BUFx2 driving 137 um of channel wire at 184.9 ps
(``top_query_router.rst``), where its repeater sizing had seen it under
90 ps.

Cause
-----

Once a SPEF is read, the resizer times every net that it changes by wire
load models, which the kit leaves empty, so a new net has no wire at all. Each
ECO log shows it::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.

``est::estimate_parasitic_net``, which the repeater sizing calls after
legalization, then changes nothing either. A session on ``router-1``'s ECO
database with ``route-5``'s SPEF (scratch, 2 threads) moved the load of a new
buffer by 60 um and read the slew at that load (each session ran
``repair_design`` first, as the ECO does, so the buffer's first slew differs):

.. list-table::
   :header-rows: 1

   * - Session
     - after the move and ``est::estimate_parasitic_net``
     - after ``estimate_parasitics -placement``
   * - SPEF read, as in the ECO
     - 9.0 ps (unchanged)
     - 57.2 ps
   * - SPEF read, then ``est::set_parasitics_src placement``
     - 12.2 ps (unchanged)
     - 56.2 ps
   * - as above, with ``sta::delays_invalid`` after the estimate
     - 56.2 ps
     - 56.2 ps

With the placement source set after the SPEF, the resizer estimates the nets
that it changes (no EST-0027), and a net that the SPEF annotates and nothing
changes keeps its extracted parasitics (``u_score_output/_0773_/A`` read
59.4 ps before and after ``repair_design``). A moved cell invalidates no
delay, so the sizing's new estimates are timed only after the delays are
invalidated once.

Fix
---

* The top's ECO (``flow/eco.tcl``) sets the placement source after each SPEF
  it reads, and its repeater sizing (``flow/repeaters.tcl``) estimates every
  new repeater's nets and invalidates the delays once before sizing them.
  Trial ``router-2`` used it (``top_query_router.rst``).
* The hold mend stage (``flow/hold_mend.tcl``) sets the placement source
  after it reads the ECO's SPEF, so that its delay cells keep their setup
  reserve on estimated wires.
* Revision B (``eco/revb.tcl``) does both at every level.

The partitions' revision A ECOs keep their first form. Their routed results
are the ones that sign-off read (the transform's ``route-7``, the tile's
``route-7`` ECO under ``route-9``), and changing them means routing both
again. Their repairs are judged on new nets without wires, which is a known
weakness of those two databases; their hold mend and sign-off read the
routed parasitics.
