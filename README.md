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

The picture shows the routed top (run `route-2` of `pungwe_nne`), drawn by
`scripts/layout_picture.py` from its `6_final.odb`. The partitions stand in
two rows: tiles 0 and 1 in the north row, and the transform, tiles 2 and 3
and the hub in the south row, with the notch for the CPU cluster's L2 in the
northeast. The top's own cells stand in the 10.8 um channels and in the hub
(the likelihood table's register file is the grey block at the hub's south
end); red is fill and the top's unassigned buffers, the router is yellow and
the result merge blue. A port strip of 7.56 um on the west edge holds the
points' port buffers. `doc/images/` also holds the routed tile and
transform and the placed levels.

## Status

The design has been through its first full pass from trial netlist to GDS at
every level. The **transform partition is signed off**: rebuilt from
synthesis (run `route-4`, commit `48bc925`), its full `signoff run` ended in
SIGNOFF PASS. The **tile is routed to GDS and views** (run `route-2`, commit
`ffc09d2`), and its full `signoff run` ended in SIGNOFF FAIL on port slack,
port register skew and eight slew misses (23 checks passed, among them DRC,
LVS, equivalence, gate-level simulation and IR drop). The **top is routed to
GDS and views on the partitions' final views** (run `route-2` of the top,
flow commits `c300db0` and `78d7398`), with no router violation, and its full
`signoff run` (at commit `78d7398`) ended in SIGNOFF FAIL:
DRC, LVS, equivalence, crossings, the bench, coverage and mutants pass, and
gate-level simulation, the `rtl` check, IR drop, slack, clocks and slew
miss (21 checks passed). Its timing misses by 18.8 ps of setup at SS on one endpoint, and
its clock tree, whose register arrivals spread over 286 ps, is what limits
it. The figures below come from the runs named beside them (records in
`runs/`). Slacks that involve an SRAM rest on typical-only views and are
estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Segment of 128 points x 64 hypotheses | under 35,000 cycles | 33,500 cycles, and the bench fails 35,000 or more | bench `test=workload` on RTL | met |
| Core clock, transform, SS and FF, both modes | 1.176 ns, hold at FF | +13.8 ps setup at SS, +8.3 ps hold (sign-off, all 36 slack items pass) | `route-4` sign-off | met |
| Core clock, tile | 1.176 ns, hold at FF | flow: +0.7 ps setup at SS, +4.7 ps hold at FF; sign-off: -13.0 ps on the output `result_data[29]` (3 of 35 outputs) and -2.1 ps hold at FF on the input `query_data[1]` (6 inputs) | tile `route-2` | open |
| Core clock, top | 1.176 ns, hold at FF | sign-off: -18.8 ps setup at SS in `func` (1 of 5,459 endpoints, the result merge's occupancy to its merged result); -7.6 ps hold at FF in `shift` from `scan_in[10]` to the core reset synchronizer's scan multiplexer; every other slack item passes once the reset pins are held high in `shift` | top `route-2` sign-off, and `--only` after commit `09a1fad` | open |
| Flat timing across the levels | 1.176 ns, hold at FF | `func`: -18.8 ps setup at SS, -3.1 ps hold at FF (router to tile query registers, 22.5 ps in all); `shift`: +685.4 ps setup at SS, -7.6 ps hold at FF (30.4 ps in all), with the reset pins held high | `make flat-timing` on top `route-2` | open |
| Utilization at the final layout | tiles 52%, transform 55% | transform 54.38%, tile 51.57% | `route-4`, tile `route-2` | met |
| Channels between partitions | at most 12 um | 10.80 um, 7 facing pairs on the routed top | top `route-2`, `check-targets` | met |
| SLVT share | at most 35% of cells | transform 0.24%, tile 0.79%, top 1.25% | `route-4`, tile and top `route-2` | met |
| Hold buffers | under 8% of cell area | transform 0.64%, tile 4.38%, top 3.86% | `route-4`, tile and top `route-2` | met |
| Clock-net slew | 80 ps at SS on the final layout | transform 48.3 ps at SS, 34.4 ps at FF; tile 66.2 and 59.1 ps, but the check fails on three leaf clock buffers that drive no load; top 152.8 ps at SS and 141.9 ps at FF (7 pins over, on wires across tiles 2 and 3), and 8 loadless leaf buffers | `route-4`, tile and top `route-2` | met at the transform, tile and top open |
| Slew limit (150 ps) | every pin | transform met; tile 8 pins over at SS, up to 172 ps; top 4 pins over at SS, up to 183.8 ps | sign-off of `route-4` and tile and top `route-2` | met at the transform, tile and top open |
| Static IR drop | top 2%, partitions 1% | transform 0.34% on VDD, 0.28% on VSS; tile 0.64% and 0.53%; top 6.20% on VDD and 6.10% on VSS, worst inside tile 1 | sign-off of `route-4` and tile and top `route-2` | met at the partitions, top open |
| Scan shift | every chain flushed | transform 2 chains of 1,291 flops (67 s); tile 2,804 and 2,803 flops (93 s); top 12 chains, 27,321 scan flops (334 s) | final netlists of `route-4` and tile and top `route-2` | met |
| Four-state check | no unknown control output after reset | passes | Icarus, `tests/four_state` | met |
| Coverage | 90% of lines and branches | transform 100% of lines, 98.2% of branches; tile 100% and 99.4%; top 100% (860 lines) and 100% (369 branches) | `route-4` sign-off; tile RTL-only run; top `route-2` sign-off | met |
| Mutants | 85% caught, control 70% | transform 100% (30 of 30), control 95% (19 of 20); tile 93.3% (28 of 30), control 90% (18 of 20); top 100% (30 of 30), control 75% (15 of 20) | `route-4` sign-off; tile RTL-only run at commit `5fb9f69`; top `route-2` sign-off | met |

The project's own checks (`make signoff`): `check-targets` (utilization,
channels, SLVT share, hold-buffer area), `check-clock-slew` (every clock-tree
pin at SS and FF in both modes on the extracted SPEF), `scan-shift`,
`flat-timing` and the four-state check. Each was seen to fail on a bad input.
On the routed top, `check-targets` and `scan-shift` pass and
`check-clock-slew` and `flat-timing` fail with the figures above.
`make signoff` as a whole has not been run, so its run time is not known;
its parts took about 2 hours (tile to GDS), 25 minutes (transform), 80
minutes (top `route-2`, floorplan to views) and 69, 69 and 75 minutes (the
full sign-off runs of the tile, the transform and the top).

One RTL change was made in this pass: the top's resets are now asserted
asynchronously (the pin clears each reset synchronizer's second flop, the
port handshakes are gated by the synchronized resets, and the register
access takes the other clock's reset at the edge after it falls), because
from a power-on state of ones two scores left during reset. The partitions'
RTL is unchanged. The bench's scenario of resets in test mode now keeps
`scan_enable` low (it raised it with `test_mode`, which a scan netlist
answers by shifting its chains). The RTL is not ready to freeze: the top's
sign-off misses above are open, among them the `rtl` check's unexplained
register mismatches, and the tile's sign-off misses (specification, RTL
changes and freeze).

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
  routes, and at the top the partitions clocked ahead of the top's registers
  by their views' insertion delay and balanced again after the splits, with
  the top's clock on M6 and M7.
* Routing with a route repair stage, and an ECO stage on the routed
  parasitics (slew, setup and hold repair, long clock wires split where a
  buffer can stand) that routes every net again when it changes a cell, in
  three rounds at the top.
* The top's floorplan for routing: a port strip for the points' port buffers
  on the west edge, and the partitions' open edge bands closed below M6, so
  that crossings use M6 and M7 (the top's global route has no overflow).
* The transform partition: GDS, views, its project checks and a full
  sign-off run that passes.
* The tile and the top: GDS, views, a full sign-off run each, utilization,
  channels, SLVT share, hold buffers and the scan shift simulation on their
  final layouts; DRC, LVS and equivalence pass at both.

Open (rows in `signoff/pending`):

* The top's clock tree, which limits its timing: register arrivals spread
  from 708 to 994 ps at SS, because the tree builder's H-tree crosses the
  partitions and the wire splits after it delay some branches and not
  others. From it follow -18.8 ps of setup at SS (one endpoint), port
  register skew of 78.4 ps against 58.8 ps, clock pins up to 152.8 ps at SS
  against 80 ps (99.2 ps at TT against sign-off's 60 ps), and 4 data pins
  over the 150 ps slew limit. A trunk along the channels, as the plan draws
  it, is the next step.
* The top's hold miss of -7.6 ps at FF in `shift` from `scan_in[10]`, a path
  that the flow's hold repair, which reads the `func` SDC, does not see.
* The top's static IR drop of 6.2% against 2%, fed at 34 points of the M7
  straps, and the loadless leaf clock buffers at the tile (3) and the top (8)
  that fail the clock slew check.
* The top's `rtl` check (1,021 of 2,330 registers differ from the RTL after
  324 found no partner; equivalence with the synthesized netlist passes),
  and `gatesim`, which failed in the full run on the bench's old shift-mode
  reset scenario; after the scenario's change, `signoff run --only
  bench,gatesim,coverage,mutants` passes all four: bench (16 of 16), gatesim
  (24 of 24), coverage (100% of lines and branches) and mutants (100%, and
  75% in control logic with the same five survivors), but no full run has
  been made since.
* The tile's sign-off misses: -13.0 ps of setup at SS on the output
  `result_data[29]` and -2.1 ps of hold at FF from the input
  `query_data[1]`, port register skew of 96.0 ps against 58.8 ps, and eight
  pins over the 150 ps slew limit (up to 172 ps).
* Flat timing across the levels: -18.8 ps of setup at SS and -3.1 ps of hold
  at FF in `func` (router to the tiles' query registers), -7.6 ps of hold at
  FF in `shift`.
* `make signoff` in full with its run time.
* Surviving mutants that no port shows: four in the tile (two context write
  mutants acting only on dead state, a reserved bit of the split-node word
  and a reset that four reset edges cover), one control mutant in the
  transform (the point buffer's `full_next[0]` stuck at 1, which only slows
  the bank fill, for which the specification sets no rate) and five control
  mutants in the top's run (numbers 90, 96, 98, 108 and 109). The reasons
  are in `runs/partition_routing.rst`; no test was added for them.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD with its Python, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Running

The test command, which CI runs through `.ci/run`:

    bash scripts/ci.sh

It ends with a line `N passed, M failed`. On this 15-core machine it took
34 minutes at the last landing that CI timed, over the 20 minutes CI aims
at, because sign-off's bench, coverage and mutant checks build the whole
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
