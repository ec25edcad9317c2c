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

![Routed search tile, cells coloured by unit, the SRAMs in grey](doc/images/search_tile_routed.png)

The picture shows the final search tile (run `route-2` of `search_tile`),
drawn by `scripts/layout_picture.py` from its `6_final.odb`. The two leaf
RAMs stand at the west edge and in the middle, the split-node RAM and the two
stack RAMs in the southeast. The leaf unit's lanes (green) fill the west
half, the context rotation (yellow) the northeast and the query queue
(blue) the east beside the RAMs; the tile's top-level cells, mostly fill,
taps and hold buffers, are red. The top is not routed yet, so there is no
routed top picture. `doc/images/` also holds the routed transform and the
placed top, tile and transform.

## Status

The design is in its first full pass from trial netlist to GDS. The
**transform partition is signed off**: rebuilt from synthesis (run
`route-4`, commit `48bc925`), its full `signoff run` ended in SIGNOFF PASS.
The **tile is routed to GDS and views** (run `route-2`, commit `ffc09d2`)
with no router violation and its flow timing met, but its full `signoff run`
ended in SIGNOFF FAIL on port slack, port register skew and eight slew
misses, which stay open (23 checks passed, among them DRC, LVS, equivalence,
gate-level simulation and IR drop). The top was built on the final views up
to global routing (run `route-1` of the top): its clock tree stage ended at
+4.2 ps setup at SS and +9.1 ps hold at FF on placement estimates, and its
global-route slew repair was stopped unfinished after 106 minutes, so the
top has no routed database, GDS or sign-off run. The figures below come from
the runs named beside them (records in `runs/`). Slacks that involve an SRAM
rest on typical-only views and are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Segment of 128 points x 64 hypotheses | under 35,000 cycles | 33,500 cycles, and the bench now fails 35,000 or more | bench `test=workload` on RTL | met |
| Core clock, transform, SS and FF, both modes | 1.176 ns, hold at FF | +13.8 ps setup at SS, +8.3 ps hold (sign-off, all 36 slack items pass) | `route-4` sign-off | met |
| Core clock, tile | 1.176 ns, hold at FF | flow: +0.7 ps setup at SS, +4.7 ps hold at FF; sign-off: -13.0 ps on the output `result_data[29]` (3 of 35 outputs) and -2.1 ps hold at FF on the input `query_data[1]` (6 inputs) | tile `route-2` | open |
| Core clock, top and flat across the levels | 1.176 ns | clock tree stage +4.2 ps setup at SS and +9.1 ps hold at FF on placement estimates, global route -68.9 ps before repair; not routed, and flat timing not run | top `route-1` | open |
| Utilization at the final layout | tiles 52%, transform 55% | transform 54.38%, tile 51.57% | `route-4`, tile `route-2` | met |
| Channels between partitions | at most 12 um | 10.8 um (floorplan) | floorplan check | met at floorplan |
| SLVT share | at most 35% of cells | transform 0.24%, tile 0.79% | `route-4`, tile `route-2` | met at the partitions |
| Hold buffers | under 8% of cell area | transform 0.64%, tile 4.38%; top 3.70% after its clock tree stage | `route-4`, tile `route-2` | met at the partitions |
| Clock-net slew | 80 ps at SS on the final layout | transform 48.3 ps at SS, 34.4 ps at FF; tile 66.2 ps at SS, 59.1 ps at FF, but the check fails on three leaf clock buffers that drive no load | `route-4`, tile `route-2` | met at the transform, tile open |
| Slew limit (150 ps) | every pin | transform met; tile 8 pins over at SS, up to 172 ps | `route-4`, tile `route-2` sign-off | met at the transform, tile open |
| Static IR drop | top 2%, partitions 1% | transform 0.34% on VDD, 0.28% on VSS; tile 0.64% on VDD, 0.53% on VSS | `route-4` and tile `route-2` sign-off | met at the partitions |
| Scan shift | every chain flushed | transform 2 chains of 1,291 flops (67 s); tile chains of 2,804 and 2,803 flops (93 s) | final netlists of `route-4` and `route-2` | met at the partitions |
| Four-state check | no unknown control output after reset | passes | Icarus, `tests/four_state` | met |
| Coverage | 90% of lines and branches | transform 100% of lines, 98.2% of branches; tile 100% and 99.4%; top 100% and 100% | `route-4` sign-off; RTL-only runs of the tile and the top | met |
| Mutants | 85% caught, control 70% | transform 100% (30 of 30), control 95% (19 of 20); tile 93.3% (28 of 30), control 90% (18 of 20); top 100% (30 of 30), control 75% (15 of 20) | `route-4` sign-off; RTL-only runs of the tile and the top at commit `5fb9f69` | met |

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
RTL is unchanged. The RTL is not ready to freeze: the top has not been
signed off on the partitions' final views and flat timing across the levels
has not run (specification, RTL changes and freeze).

## What is closed and what is open

Closed:

* The specification and interface (`doc/`), with the design review table and
  the outline for the freeze, derived from the final partitions.
* The reference model, the RTL of every unit and all 22 macros at full size,
  the top-level testbench, coverage and mutants at every level.
* Constraints for `func` and `shift` at every level, synthesis, floorplan,
  scan swap and stitch, power grid and placement of every level.
* The designed clock trees: SRAM clock pins hung on the register tree at the
  mean arrival, clock gates balanced to it, late port registers moved to it,
  long clock wires split on placement estimates and again along their global
  routes, and at the top the partitions clocked ahead of the top's registers
  by their views' insertion delay and balanced again after the splits, with
  the top's clock on M6 and M7.
* Routing with a route repair stage, and an ECO stage on the routed
  parasitics (slew, setup and hold repair, long clock wires split) that
  routes every net again when it changes a cell.
* The transform partition: GDS, views, its project checks and a full
  sign-off run that passes.
* The tile: GDS and views, utilization, SLVT share, hold buffers and the
  scan shift simulation on its final layout.

Open (rows in `signoff/pending`):

* The tile's sign-off misses: -13.0 ps of setup at SS on the output
  `result_data[29]` (3 of 35 outputs) and -2.1 ps of hold at FF from the
  input `query_data[1]`, where the flow's own timing read +0.7 ps and +4.7
  ps; port register skew of 96.0 ps at SS against 58.8 ps; and eight pins
  over the 150 ps slew limit (up to 172 ps), which a second ECO pass would
  take. The tile's clock slew check fails on three leaf clock buffers that
  drive no load, which the clock tree stage leaves behind.
* The top: its global-route repair, detailed routing, ECO, GDS, views and
  full `signoff run` on the final partition views, its IR drop, the
  channels on a routed top, and its project checks on a final layout. At
  the top the global-route stage takes the longest (45 minutes in a trial),
  and in `route-1` its slew repair ran for 106 minutes without finishing and
  was stopped.
* Flat timing across the levels, and `make signoff` in full with its run time.
* Surviving mutants that no port shows: four in the tile (two context write
  mutants acting only on dead state, a reserved bit of the split-node word
  and a reset that four reset edges cover), one control mutant in the
  transform (the point buffer's `full_next[0]` stuck at 1, which only slows
  the bank fill, for which the specification sets no rate) and five in the
  top. The reasons are in `runs/partition_routing.rst`; no test was added
  for them.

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
