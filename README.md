# Pungwe-NNE

Pungwe-NNE is the k-d tree nearest-neighbor likelihood engine of a 3-D lidar
localization SoC, built in ASAP7 at 850 MHz. A transform partition turns each
sensor point into 64 map-frame queries, one per pose hypothesis, and the top
routes each query by map quadrant to one of four search tiles. A tile finds
the nearest map point in its quadrant's k-d tree and returns the squared
point-to-plane distance, and the top adds it, truncated, into the
hypothesis's likelihood. At the end of a segment the block streams one 32-bit
score per hypothesis. The design contains 22 SRAMs: four tiles and a
transform are hardened partitions under the top.

![Routed top: the four tiles and the transform in grey, the top's cells coloured by unit](doc/images/pungwe_nne_routed.png)

The picture shows the routed top (run `route-3` of `pungwe_nne`), drawn by
`scripts/layout_picture.py` from its `6_final.odb`. The partitions stand in
two rows: tiles 0 and 1 in the north row, and the transform, tiles 2 and 3
and the hub in the south row, with the notch for the CPU cluster's L2 in the
northeast. The top's own cells stand in the 10.8 um channels and in the hub
(the likelihood table's register file is the grey block at the hub's south
end); red is fill and the top's unassigned buffers, the router is yellow and
the result merge blue. A port strip of 7.56 um on the west edge holds the
points' port buffers. `doc/images/` also holds the routed tile (`route-3`)
and transform (`route-5`) and the placed levels.

## Status

Every level has been built from a clean checkout by `make signoff` (commit
`f223b33`, with the top's ECO in one round from commit `0900008`, which the
run read before the top's build began), to GDS and views, with a full
`signoff run` of each level and the project's own checks; the figures below
come from that run (records in `runs/make_signoff.rst`) unless a row names
another. The design is **not signed off**:

* The **transform** (`route-5`) passed every check of its full run but the
  record of its figures; a second full run on the same build with
  `--record` ended in **SIGNOFF PASS** (27 passed).
* The **tile** (`route-3`) ended in SIGNOFF FAIL with 23 checks passed and
  `record` failed on `route-2`'s figures; a second full run on the same
  build with `--record` ended in SIGNOFF OPEN (24 passed). It misses hold at
  its inputs (-40.7 ps at SS), port register skew, one clock pin's slew at
  TT and 36 slew pins.
* The **top** (`route-3`) ended in SIGNOFF FAIL with 20 checks passed,
  DRC and LVS among them. Its new clock trunk along
  the channels closed the clock checks: sign-off's `clocks` (port register
  skew, clock-pin slew at TT) and the project's clock slew check pass, and
  hold passes in both modes. It misses setup by 134.3 ps on the result
  merge's path across the hub and channels (7 endpoints), where the ECO
  added weak buffers, with 87 slew pins, the IR drop, the `rtl` check's
  register matching and, through the tile, `levels`. Three failures were
  the configuration's, not the design's: the pending rows for `clocks` and
  `gatesim`, which now pass, are removed, and an entry for the reset pins in
  `shift`, which the crossing search no longer reads, is gone (`signoff run
  --only crossings` then passes); `record` fails on `route-2`'s figures.

Slacks that involve an SRAM rest on typical-only views and are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Segment of 128 points x 64 hypotheses | under 35,000 cycles | 33,500 cycles, and the bench fails 35,000 or more | bench `test=workload` on RTL | met |
| Core clock, transform, SS and FF, both modes | 1.176 ns, hold at FF | +15.8 ps setup at SS, +6.3 ps hold (sign-off, all slack items pass) | transform `route-5` | met |
| Core clock, tile | 1.176 ns, hold at FF | sign-off: +5.5 ps setup at SS; -40.7 ps hold at SS and -29.6 ps at FF from the input `query_data[42]` (94 of 11,660 endpoints) | tile `route-3` | open |
| Core clock, top | 1.176 ns, hold at FF | sign-off: -134.3 ps setup at SS in `func` (7 of 5,459 endpoints, the result merge's tile 3 occupancy to its merged result); hold passes in both modes at both corners | top `route-3` | open |
| Flat timing across the levels | 1.176 ns, hold at FF | `func`: -134.3 ps setup at SS, -8.3 ps hold at FF (fill distributor to tile 3's fill registers); `shift`: +731.0 ps setup, -8.3 ps hold at FF | `make flat-timing` on top `route-3` | open |
| Top clock tree | sign-off's clock checks, 80 ps clock slew | `clocks` passes (port register skew, clock pins at TT); clock slew 64.4 ps at SS, 40.7 ps at FF | top `route-3` | met |
| Utilization at the final layout | tiles 52%, transform 55% | transform 54.22%, tile 51.37% | transform `route-5`, tile `route-3` | met |
| Channels between partitions | at most 12 um | 10.80 um, 7 facing pairs on the routed top | top `route-3`, `check-targets` | met |
| SLVT share | at most 35% of cells | transform 0.24%, tile 0.62%, top 0.78% | `check-targets` on each level | met |
| Hold buffers | under 8% of cell area | transform 0.65%, tile 4.74%, top 1.43% | `check-targets` on each level | met |
| Clock-net slew | 80 ps at SS on the final layout | transform 48.2 ps at SS, 34.1 ps at FF; top 64.4 and 40.7 ps; tile 67.4 and 60.3 ps, but the check fails on one leaf clock buffer that drives no load | `check-clock-slew` on each level | met at the transform and top, tile open |
| Slew limit (150 ps) | every pin | transform met; tile 36 pins over at SS, up to 377.5 ps; top 87 pins over at SS, up to 299.9 ps | sign-off of each level | met at the transform, tile and top open |
| Static IR drop | top 2%, partitions 1% | transform and tile pass; top 6.10% on VDD and 6.01% on VSS, worst inside tile 1 | sign-off of each level | met at the partitions, top open |
| Scan shift | every chain flushed | transform 2 chains of 1,291 flops (60 s); tile 2,804 and 2,803 flops (67 s); top 12 chains, 27,321 scan flops (262 s) | `scan-shift` on each level's final netlist | met |
| Four-state check | no unknown control output after reset | passes | Icarus, `tests/four_state` | met |
| Coverage | 90% of lines and branches | transform 100% of lines, 98.2% of branches; tile 100% and 99.4%; top 100% (860 lines) and 100% (369 branches) | sign-off of each level | met |
| Mutants | 85% caught, control 70% | transform 100% (30 of 30), control 95% (19 of 20); tile 93.3% (28 of 30), control 90% (18 of 20); top 100% (30 of 30), control 75% (15 of 20) | sign-off of each level | met |

The project's own checks (`make signoff`): `check-targets` (utilization,
channels, SLVT share, hold-buffer area), `check-clock-slew` (every clock-tree
pin at SS and FF in both modes on the extracted SPEF), `scan-shift`,
`flat-timing` and the four-state check. Each was seen to fail on a bad input.
In the `make signoff` run all of them pass except the tile's clock slew check
and flat timing. `make signoff` itself took 16,113 s (4 h 29 min) from a clean
clone (about 2 h 45 min of it the tile's build, which ran beside scratch
trials of the top; the top took 39 minutes from synthesis to views and its
sign-off run 66 minutes, most of it DRC), and fails on the misses above.

RTL changes in this pass: the top's resets are asserted asynchronously (the
pin clears each reset synchronizer's second flop, the port handshakes are
gated by the synchronized resets, and the register access takes the other
clock's reset at the edge after it falls), because from a power-on state of
ones two scores left during reset. The partitions' RTL is unchanged. The
bench's scenario of resets in test mode keeps `scan_enable` low (it raised
it with `test_mode`, which a scan netlist answers by shifting its chains).
The RTL is not ready to freeze: the top's result merge misses setup by
134.3 ps on a path through the hub and the channels, which the ECO made
worse but which also missed at detailed routing (-38.6 ps), and the `rtl`
check's register mismatches are not explained (specification, RTL changes
and freeze).

## What is closed and what is open

Closed:

* The specification and interface (`doc/`), with the design review table and
  the outline for the freeze, derived from the final partitions and the
  routed top.
* The reference model, the RTL of every unit and all 22 macros at full size,
  the top-level testbench, coverage and mutants at every level.
* Constraints for `func` and `shift` at every level, synthesis, floorplan,
  scan swap and stitch, power grid and placement of every level.
* The designed clock trees: SRAM clock pins hung on the register tree at the
  mean arrival, clock gates balanced to it, late port registers moved to it,
  long clock wires split on placement estimates and again along their global
  routes, every branch balanced on the mid arrival that sign-off's mean
  uses, no dummy loads; and at the top a trunk along the channels
  (`flow/top_clock.tcl`), with a tap and its own tree in each channel, the
  partitions clocked ahead of the top's registers by their views' insertion
  delay, and the clock on M6 and M7.
* Routing with a route repair stage, and an ECO stage on the routed
  parasitics (slew, setup and hold repair, long clock wires split where a
  buffer can stand) that routes every net again when it changes a cell.
* The top's floorplan for routing: a port strip for the points' port buffers
  on the west edge, and the partitions' open edge bands closed below M6, so
  that crossings use M6 and M7 (the top's global route has no overflow).
* The transform partition: GDS, views, its project checks and a full
  sign-off run that passes.
* The tile and the top: GDS, views, a full sign-off run each from `make
  signoff`, utilization, channels, SLVT share, hold buffers and the scan
  shift simulation on their final layouts; DRC, LVS and equivalence pass at
  both, and at the top the clock checks.
* `make signoff` from a clean checkout, with its run time, building the
  partitions side by side; each level at a fixed thread count, and the port
  registers sorted by name, so that a rebuild repeats.

Open (rows in `signoff/pending`):

* The top's setup miss of 134.3 ps at SS on the result merge's path from
  tile 3's result buffer to the merged result, through three BUFx2 buffers
  that the ECO added on long channel wires and did not resize, and its 87
  slew pins; the ECO stage's buffering is the next step there.
* The top's static IR drop of 6.1% against 2%, fed at 34 points of the M7
  straps, with the grid unchanged since `route-2`.
* The top's `rtl` check (1,021 of 2,330 registers differ from the RTL after
  324 found no partner; equivalence with the synthesized netlist and the
  gate-level simulation pass).
* The top's `record`: route-3's figures were not written with `--record`.
* The tile's sign-off misses: -40.7 ps of hold at SS from its inputs, port
  register skew of 95.9 ps against 58.8 ps, one clock pin at 61.7 ps at TT
  against 60 ps, and 36 pins over the 150 ps slew limit; and its clock slew
  check, which fails on one leaf clock buffer left without a load.
* Flat timing across the levels (figures above).
* Surviving mutants that no port shows: four in the tile (two context write
  mutants acting only on dead state, a reserved bit of the split-node word
  and a reset that four reset edges cover), one control mutant in the
  transform (the point buffer's `full_next[0]` stuck at 1, which only slows
  the bank fill, for which the specification sets no rate) and five control
  mutants in the top's runs (numbers 90, 96, 98, 108 and 109, the same in
  `route-2` and `route-3`). The reasons for the partitions' are in
  `runs/partition_routing.rst`; no test was added for any of them.
## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD with its Python, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Running

The test command, which CI runs through `.ci/run`:

    bash scripts/ci.sh

It ends with a line `N passed, M failed`. On this 15-core machine it took
35 minutes (19 passed, 0 failed, in a clean clone at commit `8d574e4`, beside
other runs), over the 20 minutes CI aims at, because sign-off's bench, coverage and mutant checks build the whole
design in Verilator more than once. It runs the model check, the unit
tests of the tile, transform and top, the four-state check, sign-off's lock,
design, bench, coverage and mutants, the tile's flow through placement with
its floorplan check, and the early sign-off of every level.

The flow, one level at a time (`LEVEL` is `search_tile`, `pose_transform` or
`pungwe_nne`; the top builds the partitions' `views` first):

    make finish views LEVEL=search_tile
    signoff run signoff/search_tile.toml
    make check-targets check-clock-slew scan-shift LEVEL=search_tile

The stages write `build/LEVEL/` databases from `2_floorplan.odb` to
`6_final.odb`, `6_final.gds` and the extracted `6_final.spef`, and `make
views` writes the hand-off views (GDS, abstract LEF, Liberty per corner,
netlist, SPEF, SDCs) into `build/LEVEL/views/`. Every level, its sign-off
and the project's own checks:

    make signoff

It builds the two partitions side by side and the top on their views, starts
each level's sign-off run and checks once its views are built, and writes
each step's outcome and log to `build/make_signoff/` (`summary` lists them
with the run time). Each level builds at a fixed thread count (8 for the tile
and the top, 4 for the transform), so that a rebuild repeats its recorded
results.

The reference model and the test cases it writes:

    python3 model/throughput.py
    python3 model/make_cases.py

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `tile/`, `transform/`, `top/` |
| `tb/` | the top-level testbench and the macro simulation models |
| `model/` | the reference model, the case generator and the throughput estimate |
| `tests/` | unit tests, the four-state check, and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow's stages from synthesis to GDS and views, and the checks' make rules |
| `scripts/` | the project's own checks, CI and the layout picture |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and a record of each run that decided something |
