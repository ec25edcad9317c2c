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

The picture shows the signed-off routed top (run `route-5` of `pungwe_nne`),
drawn by `scripts/layout_picture.py` from its `6_final.odb`. The partitions
stand in two rows: tiles 0 and 1 in the north row, and the transform, tiles 2
and 3 and the hub in the south row, with the notch for the CPU cluster's L2
in the northeast. The top's own cells stand in the 10.8 um channels and in
the hub (the likelihood table's register file is the grey block at the hub's
south end); red is fill and the top's unassigned buffers, the result merge is
yellow and the query router blue (the script colours the units by their cell
count). A port strip of 7.56 um on the west edge holds the points' port
buffers. `doc/images/` also holds the top's revision B (`revb-4`,
`pungwe_nne_revb_routed.png`, drawn the same way, where the count puts the
query router in yellow and the result merge in blue), the routed tile
(`route-9`) and transform (`route-7`) and the placed levels.

## Status

The figures below come from the transform's `route-7` (flow of commit
`51b1ddd`, rebuilt unchanged from its clock stage on commit `500e071` and
through the hold mend stage of commit `b8be347`), the tile's `route-11`
(route-5's clock stage and routing with the ECO of commit `a5ac248` and the
hold mend stage of commit `b8be347`) and the top's `route-5` (`route-4`'s
routed database, built from synthesis with the flow of commit `b8be347`,
taken through the ECO, hold mend, slew and fill stages of commit `c48a4ab`),
the transform's revision B `revb-2` (ECO and slew mend of commit
`c48a4ab`), the tile's revision B `revb-4` (built by `make signoff` in a
fresh clone at commit `8f6d551`), and the top's revision B `revb-4` (ECO of
commit `fe23e88`, second round of commit `96ad37e`, on the tile's earlier
`revb-3` views), unless a row names another run. Both revisions pass
sign-off at every level, each level in a run of its own. The design is **not
signed off as a whole**: no `make signoff` from a clean checkout has run to
its end on this flow (the last complete one is that of commit `f223b33`,
16,113 s, `runs/make_signoff.rst`). The fifth, in a fresh clone, has in
three sittings rebuilt the transform's revisions and the tile's `route-11`
byte for byte and built the tile's `revb-4`; the top was not built there,
since its clock tree stage from synthesis had a fault that is now fixed (see
below). The top's figures come from builds in place in stages.

* The **transform** (`route-7`) passes its full sign-off run with `--record`
  (**SIGNOFF PASS**, 28 passed): +9.8 ps setup at SS, +7.0 ps hold at FF,
  9.23 mW. Its project checks pass.
* The **tile** (`route-11`) passes its full sign-off run with `--record`
  (**SIGNOFF PASS**, 28 passed): +5.0 ps setup at SS, +5.2 ps hold at FF,
  26.08 mW. Its project checks pass (clock slew 60.7 ps at SS, 55.6 ps at FF).
* The **top** (`route-5`) passes its full sign-off run with `--record`
  (**SIGNOFF PASS**, 29 passed): +1.2 ps setup at SS, +12.6 ps hold at FF,
  124.22 mW, IR drop within 2%, `levels` passes. Its project checks pass,
  and so does flat timing across the levels (`func` +1.2 ps setup at SS,
  +5.0 ps hold at FF; `shift` +703.1 ps, +5.0 ps) (`runs/top_query_router.rst`).
* **Revision B** (10 ps hold uncertainty, 110 ps transition, as an ECO on
  revision A's routed databases): the transform's `revb-2` and the tile's
  `revb-4` pass sign-off, the tile's in `make signoff`'s third sitting with
  `record` alone failing against the earlier `revb-3`, then recorded (tile
  +7.3 ps setup, +2.4 ps hold at FF, 0.10% of cells moved, utilization
  51.88%; `runs/partition_port_settle.rst`), and their layout targets, clock
  slew and scan shift pass. The tile's ECO repairs slew 5% under the limit
  and its mend swaps flavours on setup paths first, which brought the
  utilization from `revb-3`'s 52.16% under the 52% target. The
  top's `revb-4` takes a second round on its first round's extraction: flavour
  swaps on the setup paths before the incremental route (so that those cells
  keep their wires), hold and slew mended with only 56 nets routed again, and
  ten wires that cross a tile with no repeater site on the way drawn on a
  0.16 um rule on M6 and M7. It passes sign-off with `--record` (30 passed:
  +8.4 ps setup at SS, +0.7 ps hold at FF, 0.92% of cells moved against
  `route-5`, 124.45 mW, IR drop 1.03%), and its clock slew (64.1 ps), scan shift (12
  chains) and layout targets pass (`runs/top_revision_b.rst`).

Slacks that involve an SRAM rest on typical-only views and are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Segment of 128 points x 64 hypotheses | under 35,000 cycles | 33,500 cycles, and the bench fails 35,000 or more | bench `test=workload` on RTL | met |
| Core clock, transform, SS and FF, both modes | 1.176 ns, hold at FF | +9.8 ps setup at SS, +7.0 ps hold (sign-off, recorded) | transform `route-7` | met |
| Core clock, tile | 1.176 ns, hold at FF | +5.0 ps setup at SS, +5.2 ps hold (sign-off, recorded); port register skew passes | tile `route-11` | met |
| Core clock, top | 1.176 ns, hold at FF | +1.2 ps setup at SS, +12.6 ps hold at FF (sign-off, recorded) | top `route-5` | met |
| Flat timing across the levels | 1.176 ns, hold at FF | `func`: +1.2 ps setup at SS, +5.0 ps hold at FF; `shift`: +703.1 ps setup, +5.0 ps hold at FF | `make flat-timing` on top `route-5` | met |
| Revision B, transform | hold at SS and FF with 10 ps uncertainty, 110 ps transition, setup no worse than revision A, at most 3% of cells moved | +14.8 ps setup, +4.9 ps hold, 0.03% moved (sign-off, recorded) | transform `revb-2` on `route-7` | met |
| Revision B, tile | as above | +7.3 ps setup, +2.4 ps hold, 0.10% moved, worst pin 102.4 ps in the flow's report (sign-off; `record` failed against `revb-3`, then recorded) | tile `revb-4` on `route-11`, `make signoff` at `8f6d551` | met |
| Revision B, top | as above | +8.4 ps setup at SS (`shift` +716.3 ps), +0.7 ps hold at FF, 0.92% moved, worst signal pin 105.0 ps in the flow's report (sign-off, recorded) | top `revb-4` on `route-5`, commits `fe23e88` and `96ad37e` | met |
| Top clock tree | sign-off's clock checks, 80 ps clock slew | `clocks` passes; clock slew 64.1 ps at SS, 52.4 ps at FF (revision B 64.1 and 52.5 ps) | top `route-5`, `revb-4` | met |
| Utilization at the final layout | tiles 52%, transform 55% | transform 54.48% (revision B 54.65%), tile 51.70% (revision B 51.88%) | transform `route-7`, tile `route-11`, revision B `revb-2` and `revb-4` | met |
| Outline (die area) | tile 17,935, transform 12,150, top 116,461 um2 | tile 17,935, transform 12,149, top 116,460 um2 (the L's bounding box) | tile `route-11`, transform `route-7`, top `route-5` | met |
| Channels between partitions | at most 12 um | 10.80 um, 7 facing pairs on the routed top | top `route-5`, `check-targets` | met |
| SLVT share | at most 35% of cells | transform 0.25% (revision B 0.28%), tile 0.60% (revision B 0.83%), top 0.75% (revision B 1.35%) | `check-targets` on each level | met |
| Hold buffers | under 8% of cell area | transform 0.85% (revision B 0.88%), tile 4.85% (revision B 4.94%), top 2.15% (revision B 2.16%) | `check-targets` on each level | met |
| Clock-net slew | 80 ps at SS on the final layout | transform 48.2 ps at SS, 35.2 ps at FF (revision B 48.2 and 35.3 ps); tile 60.7 and 55.6 ps (revision B 61.1 and 55.9 ps); top 64.1 and 52.4 ps | `check-clock-slew` on each level | met |
| Slew limit (150 ps; 110 ps in revision B) | every pin | transform met (revision B: worst 93.7 ps); tile met (revision B met); top met (worst 149.4 ps; revision B met) | sign-off of each level | met |
| Static IR drop | top 2%, partitions 1% | transform 0.61%, tile 0.69%, top 1.03% on VDD and 0.90% on VSS | sign-off (top `route-5`; `ir` passes on every revision B level) | met |
| Scan shift | every chain flushed | transform 2 chains (57 s; revision B 68 s); tile 2 chains (75 s; revision B 73 s); top 12 chains (327 s; revision B 320 s) | `scan-shift` on each level's final netlist | met |
| Four-state check | no unknown control output after reset | passes | Icarus, `tests/four_state` | met |
| Coverage | 90% of lines and branches | transform 100% and 98.2%; tile 100% and 99.4%; top 100% and 100% | sign-off of each level | met |
| Mutants | 85% caught, control 70% | transform 100%, control 95%; tile 93.3%, control 90%; top 100%, control 75% | sign-off of each level | met |
| CI time | about 20 minutes | 507 s wall clock (`ci: 19 passed, 0 failed in 506 s`) in a clean clone of `ba78677`, beside two clock tree stages (638 s in one of `b3fdc10` on an idle machine) | `.ci/run` | met |

The project's own checks (`make signoff`): `check-targets` (utilization,
channels, SLVT share, hold-buffer area, and each revision's hold uncertainty
and transition limit in its SDCs), `check-clock-slew` (every clock-tree pin at
SS and FF in both modes on the extracted SPEF), `scan-shift`, `flat-timing`
and the four-state check. Each was seen to fail on a bad input.

The RTL is frozen; no RTL changed in this pass.

Surviving mutants (`tests/mutants/README.rst`): the top's control mutant 108
is caught by a new bench that releases `rst_n` at random points of the
period (`tests/top/pungwe_nne_release_tb.sv`); 2, 16, 105 and 107 (tile) and
96, 98 and 109 (top, the last two inside a tile) are answered by proofs that
no port shows them (`bash tests/mutants/run.sh`, 28 minutes 38 seconds in a
clean clone of commit `566b80a`, outside CI). The proof for 2 and 105 is in
two parts whose fit is argued, not checked by a tool, and the proofs for 98
and 109 take the tile's idleness at a stack fill, which a third proof shows
from the ports, as an argued step. Two stay open with their reasons (103 in
the transform and 90 at the top), since each changes only the timing of a
port, which the specification leaves free, so no test written from it can
see them.

## What is closed and what is open

Closed:

* The specification, interface and integration notes (`doc/`), with the
  design review table and the outline for the freeze.
* The reference model, the RTL of every unit and all 22 macros at full size,
  the top-level testbench, coverage and mutants at every level.
* Constraints for `func` and `shift` at every level, synthesis, floorplan,
  scan swap and stitch, power grid and placement of every level.
* The designed clock trees: SRAM clock pins hung on the register tree at the
  mean arrival, clock gates balanced to it, a partition's port registers
  settled on their global-route arrivals, long clock wires split on
  placement estimates and along their global routes, every branch balanced
  on the mid arrival that sign-off's mean uses, no dummy loads and no idle
  clock buffers; at the top a trunk along the channels (`flow/top_clock.tcl`).
* At the top, the result merge gathered in the hub, and the nets that several
  partitions read branched from a trunk along the row channel.
* Routing with a route repair stage and an ECO stage on the routed
  parasitics: slew repaired 20% under the limit with repeaters at most 80 um
  apart and sized for their net before and after legalization, setup, hold
  with delay cells and a setup reserve, long clock wires split, untouched
  clock nets kept as routed; at the top two ECO rounds that time the nets
  they change on placement estimates and read the SDC again once their
  parasitics are in, at every level a hold mend stage on the ECO's
  extraction, and at the top a slew stage that swaps the last slow drivers
  to faster flavours in place.
* The transform: revision A and revision B, each with GDS, views, project
  checks and SIGNOFF PASS with its figures recorded.
* The tile: revision A (`route-11`) and revision B (`revb-4`), each with GDS,
  views, project checks and sign-off with its figures recorded (`revb-4`'s
  sign-off in `make signoff` failed only on `record` against `revb-3`, and
  was recorded after it), both built by `make signoff` in a fresh clone.
* The top: revision A (`route-5`) with GDS, project checks, flat timing and
  SIGNOFF PASS with its figures recorded. Its ECO and hold mend read the SDC
  again once their parasitics are in, and a slew stage mends the last slow
  drivers in place.
* Revision B's ECO timed on the clock gates' views as sign-off times them,
  its slew mend stage on the partitions' routed ECO databases, and at the top
  a second round on the first round's extraction (`eco/revb_repair.tcl`).
* The top's revision B (`revb-4`): GDS, views, project checks (layout
  targets, clock slew, scan shift) and SIGNOFF PASS with its figures
  recorded.
* The hand-off collection (`make handoff`, manifest in `build/handoff/`),
  seen complete for both revisions of every level (204 files, from the
  builds in place and their sign-off folders, with the tile's earlier
  revision B `revb-3`).
* CI at 506 s (commit `ba78677`, beside two clock tree stages).
* Proofs that no port shows the surviving mutants 2, 16, 96, 98, 105, 107
  and 109.

Open (rows in `signoff/pending`):

* `make signoff` from a clean checkout on this pass's flow, and with it the
  release. The fifth run, in a fresh clone and three sittings (commits
  `5c461a2`, `b1a1bb4` and `8f6d551`), rebuilt the transform's revisions A
  and B and the tile's `route-11` byte for byte, built the tile's `revb-4`,
  and passed every sign-off and check of the partitions but the tile
  revision B's `record`, since recorded (`runs/make_signoff.rst`). Its second
  sitting found that `make signoff` handed the tile's slew margin to the
  transform's revision B ECO, fixed in `eco/revb.mk`; the out-of-memory
  killer ended the tile's hold mend stage there once, beside other runs.
* The top from synthesis. `route-5` was built in place in stages (its
  routing on the tile's `route-9` views, its ECO and later stages on
  `route-11`'s). Built from synthesis on `route-11`'s views, its clock tree
  stage stacked eight BUFx12 at one spot on the hub's tap net, where the
  port register settle had hung 44 late leaves: each split of that net at
  its midpoint stood beside its driver and drove the same loads. The
  registers' mean arrival rose to 987.6 ps (831.0 ps in `route-4`), and the
  reset bound and `score_ready` read -76.3 and -21.7 ps at that stage. The
  top's clock stage now splits such a net into groups of 12 loads
  (`flow/top_clock.tcl`, commit `a161f4f`); the partitions' clock stages,
  rebuilt with it, are byte for byte as before. The fourth sitting of the
  fifth `make signoff` (commit `2c31219`) was building the top's clock stage
  with the fix at landing, and the top has not been built from synthesis to
  sign-off on this flow. The top's revision B on the tile's
  `revb-4` views has not been built either.
* The tile's `route-11` tree holds stacked split buffers of the same kind
  (19 of its 42 split buffers fed by another 0.8 to 3.8 um away); the tile
  passes its clock checks with them, and the partitions keep the midpoint
  split.
* Mutants 90 and 103, which change only the timing of a port.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD with its Python, Yosys with
`read_slang`, SymbiYosys with z3 (the mutant proofs), Verilator, Icarus
Verilog, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Running

The test command, which CI runs through `.ci/run`:

    bash scripts/ci.sh

It ends with a line `ci: N passed, M failed in S s`. On this 15-core machine
it took 506 s (19 passed, 0 failed) in a clean clone of commit `ba78677`
beside two 8-thread clock tree stages, and 638 s in one of `b3fdc10`. It runs the model check, the unit
tests of the tile, transform and top, the four-state check, sign-off's lock,
design, bench, coverage and mutants, the tile's flow through placement with
its floorplan check, and the early sign-off of every level.

The flow, one level at a time (`LEVEL` is `search_tile`, `pose_transform` or
`pungwe_nne`; the top builds the partitions' `views` first):

    make finish views LEVEL=search_tile
    signoff run signoff/search_tile.toml
    make check-targets check-clock-slew scan-shift LEVEL=search_tile

Revision B of a level, an ECO on its revision A database (`eco/`), and its
sign-off:

    make revb-views LEVEL=pose_transform
    signoff run signoff/pose_transform_revb.toml
    make check-targets-revb check-clock-slew-revb scan-shift-revb LEVEL=pose_transform

The stages write `build/LEVEL/` databases from `2_floorplan.odb` to
`6_final.odb`, `6_final.gds` and the extracted `6_final.spef`, and `make
views` writes the hand-off views (GDS, abstract LEF, Liberty per corner,
netlist, SPEF, SDCs) into `build/LEVEL/views/`. Every level, its sign-off
and the project's own checks:

    make signoff

It builds the two partitions side by side and the top on their views, starts
each level's sign-off run and checks once its views are built, then builds
and signs off revision B of each level on revision A's database, collects the
hand-off, and writes each step's outcome and log to `build/make_signoff/`
(`summary` lists them with the run time). `make handoff` builds both
revisions and collects the hand-off from the sign-off runs' folders. Each level builds at a fixed thread count (8 for the tile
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
| `doc/` | specification, interface, integration notes and design review |
| `eco/` | revision B: the ECO script, its constraints and make rules |
| `runs/` | the run table and a record of each run that decided something |
