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

![Routed transform partition, cells coloured by unit, the pose RAM in grey](doc/images/pose_transform_routed.png)

The picture shows the routed transform partition (run `route-3` of
`pose_transform`): the pose RAM in the northwest corner and the point buffer,
multipliers and query writers around it. The top is not routed yet, so there
is no routed top picture. `doc/images/` also holds the placed top, tile and
transform.

## Status

The design is in its first full pass from trial netlist to GDS. The
**transform partition is signed off**: rebuilt from synthesis (run `route-4`,
commit `48bc925`), its full `signoff run` ended in SIGNOFF PASS. The tile is
routed with no router violation, and its ECO stage now routes every signal
net again after the repairs, because routing only the changed nets among the
kept wires did not converge (`runs/partition_routing.rst`); the tile has no
final database, GDS or views from a finished run yet. The top has not been
built on the partitions' final views. The figures below come from the runs
named beside them (records in `runs/`). Slacks that involve an SRAM rest on
typical-only views and are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Segment of 128 points x 64 hypotheses | under 35,000 cycles | 33,500 cycles | bench `test=workload` on RTL | met |
| Core clock, transform, SS and FF, both modes | 1.176 ns, hold at FF | +13.8 ps setup at SS, +8.3 ps hold (sign-off, all 36 slack items pass) | `route-4` sign-off | met |
| Core clock, tile | 1.176 ns | routed and extracted before the ECO: -8.1 ps setup at SS (one output port), -2.2 ps hold at FF | tile `route-1` | open |
| Core clock, top and flat across the levels | 1.176 ns | not measured: the top is not routed | | open |
| Utilization at the final layout | tiles 52%, transform 55% | transform 54.38%, tile 51.5% routed before the ECO | `route-4`, tile `route-1` | transform met, tile open |
| Channels between partitions | at most 12 um | 10.8 um (floorplan) | floorplan check | met at floorplan |
| SLVT share | at most 35% of cells | transform 0.24% | `route-4` | met at the transform |
| Hold buffers | under 8% of cell area | transform 0.64%, tile 4.31% before the ECO | `route-4`, tile `route-1` | met at the transform |
| Clock-net slew | 80 ps at SS on the final layout | transform 48.3 ps at SS, 34.4 ps at FF; tile 94.5 ps at SS routed before the ECO | `route-4`, tile `route-1` | met at the transform |
| Slew limit (150 ps) | every pin | transform met; tile 37 pins over at SS before the ECO | `route-4`, tile `route-1` | met at the transform |
| Static IR drop | top 2%, partitions 1% | transform 0.34% on VDD, 0.28% on VSS | `route-4` sign-off | met at the transform |
| Scan shift | every chain flushed | transform final netlist: 2 chains of 1,291 flops shift (67 s) | `route-4` | met at the transform |
| Four-state check | no unknown control output after reset | passes | Icarus, `tests/four_state` | met |
| Coverage | 90% of lines and branches | transform 100% of lines, 98.2% of branches; tile 100% and 99.4% | `route-4` sign-off; RTL-only tile run | met |
| Mutants | 85% caught | transform 100% (30 of 30), control 95% (19 of 20); tile 93.3% (28 of 30), control 90% (18 of 20); the top passes on the new RTL | `route-4` sign-off; RTL-only runs of the top and the tile | met |

The project's own checks (`make signoff`): `check-targets` (utilization,
channels, SLVT share, hold-buffer area), `check-clock-slew` (every clock-tree
pin at SS and FF in both modes on the extracted SPEF), `scan-shift`,
`flat-timing` and the four-state check. Each was seen to fail on a bad input.
`make signoff` as a whole has not been run yet, so its run time is not known.

One RTL change was made in this pass: the top's resets are now asserted
asynchronously (the pin clears each reset synchronizer's second flop, the
port handshakes are gated by the synchronized resets, and the register
access takes the other clock's reset at the edge after it falls), because
from a power-on state of ones two scores left during reset. The partitions'
RTL is unchanged. The RTL is not ready to freeze until the top is routed and
flat timing across the levels has run (specification, RTL changes and
freeze).

## What is closed and what is open

Closed:

* The specification and interface (`doc/`), with the design review table and
  the outline for the freeze, derived from the routed partitions.
* The reference model, the RTL of every unit and all 22 macros at full size,
  the top-level testbench, coverage and mutants.
* Constraints for `func` and `shift` at every level, synthesis, floorplan,
  scan swap and stitch, power grid and placement of every level.
* The designed clock trees: SRAM clock pins hung on the register tree at the
  mean arrival, clock gates balanced to it, late port registers moved to it,
  long clock wires split on placement estimates and again along their global
  routes, and at the top the partitions clocked ahead of the top's registers
  by their views' insertion delay.
* Routing with a route repair stage, and an ECO stage on the routed
  parasitics (slew, setup and hold repair, long clock wires split) that
  routes the changed nets again.
* The transform partition: routed (no DRC violation), GDS, views, its
  project checks and a full sign-off run.

Open (rows in `signoff/pending`):

* The tile's ECO, GDS and views, and its sign-off run. Its router left no
  violation, and on extracted parasitics it read -8.1 ps of setup, -2.2 ps of
  hold, 94.5 ps of clock slew and 37 slew misses, which the ECO stage
  repairs. Routing only the ECO's changed nets, or those and their
  neighbours' nets, among the kept wires either stopped on DRT-1231 (a pin
  of a net that the ECO did not touch) or left 5,490 violations that the
  router's passes and the route repair stage did not clear. The stage now
  routes every signal net again (`runs/partition_routing.rst`).
* The top: its layout on the final partition views, its full `signoff run`,
  flat timing across the levels, and the top's IR drop.
* `make signoff` in full, and its run time.
* The tile's four surviving mutants, which no port shows in the `func` mode
  (two context write mutants acting only on dead state, a reserved bit of
  the split-node word and a reset that four reset edges cover); the reasons
  are in `runs/partition_routing.rst`, and no test was added for them.
* The transform's one surviving control mutant, `full_next[0]` stuck at 1 in
  the point buffer's `point_ready` logic, which only slows the bank fill (the
  specification sets no rate for `point_ready`).

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD with its Python, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Running

The test command, which CI runs through `.ci/run`:

    bash scripts/ci.sh

It ends with a line `N passed, M failed`. On this 15-core machine it takes
about 75 minutes, well over the 20 minutes CI aims at, because sign-off's
bench, coverage and mutant checks build the whole design in Verilator more
than once. It runs the model check, the unit
tests of the tile, transform and top, the four-state check, sign-off's lock,
design, bench, coverage and mutants, the tile's flow through placement with
its floorplan check, and the early sign-off of every level.

The flow, one level at a time (`LEVEL` is `search_tile`, `pose_transform` or
`pungwe_nne`; the top builds the partitions' `views` first):

    make finish views LEVEL=search_tile NUM_THREADS=8
    signoff run signoff/search_tile.toml
    make check-targets check-clock-slew scan-shift LEVEL=search_tile

The stages write `build/LEVEL/` databases from `2_floorplan.odb` to
`6_final.odb`, `6_final.gds` and the extracted `6_final.spef`, and `make
views` writes the hand-off views (GDS, abstract LEF, Liberty per corner,
netlist, SPEF, SDCs) into `build/LEVEL/views/`. Every level, its sign-off
and the project's own checks:

    make signoff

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
