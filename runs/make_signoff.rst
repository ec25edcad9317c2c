make signoff from a clean checkout
==================================

``make signoff`` builds every level from an empty ``build/`` to GDS and
views, runs ``signoff run`` in full on each level, and runs the project's
own checks. Each run below started in a fresh ``git clone`` of the
repository under ``/var/cache``, with an empty ``HOME``, as
``/usr/bin/time -v make signoff``; the partitions build side by side (8
threads for the tile, 4 for the transform), and each level's sign-off run
(``-j 6``) and checks start once its views stand.

First run, at commit ``1e18115``
--------------------------------

Started at 13:35 and stopped by hand at 14:11.

* The tile's global route stage stopped after 8 minutes with GRT-0183
  (heap underflow during 3D maze routing, net ``net9695``) inside the
  incremental repair, 27 minutes into the run. The transform reached its
  views in 19 minutes, and its sign-off run was stopped with the run.
* The tile's and the transform's ``3_place.odb`` were identical to the
  databases that the main checkout's build held, but their ``4_cts.odb``
  differed. In the tile's clock tree log only the groups of late port
  registers differed: ``flow/cts.tcl`` sorted the port registers as
  OpenSTA objects, whose names are their addresses, so their order, the
  branches built for them and everything after changed from run to run.
  They are sorted by name since commit ``e99482a``.
* The global route stage gained a second way through after GRT-0183: the
  Makefile runs it again with ``GRT_REPAIR_STATIC=1``, which repairs on
  placement estimates and then routes the whole design again. On the stopped
  run's tile clock tree database (scratch folder, 4 threads) the first
  version, which repaired on global-route parasitics without incremental
  mode, stopped with the same error, since the resizer reroutes the nets it
  changes whenever it reads global-route parasitics; the second passed, with
  -10.1 ps setup at SS and -16.8 ps hold at FF after the stage.

Runs at commits ``e99482a`` and ``16697c3`` were stopped by hand after 6
and 10 minutes, once further changes to ``flow/cts.tcl`` (below) made them
stale.

Fourth run, at commit ``f223b33``
---------------------------------

Started at 14:34:40. It builds the tile's ``route-3``, the transform's
``route-5`` and the top's ``route-3``, the first builds of each level with
the port registers sorted by name, the tree builder's dummy loads left out,
branches balanced on the mid arrival, and the top's clock trunk along the
channels (``top_clock_trunk.rst``).
