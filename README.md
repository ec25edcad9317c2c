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

The picture shows the routed top of run `route-6` of `pungwe_nne`, drawn by
`scripts/layout_picture.py` from its `6_final.odb`. The partitions stand in
two rows: tiles 0 and 1 in the north row, and the transform, tiles 2 and 3
and the hub in the south row, with the notch for the CPU cluster's L2 in the
northeast. The top's own cells stand in the 10.8 um channels and in the hub
on the east edge (the likelihood table's register file is the grey block at
the hub's south end); red is fill and the top's unassigned buffers, the query
router yellow, the result merge blue, the fill FIFO green and the likelihood
table orange (the script colours the units by their cell count). A port
strip of 7.56 um on the west edge holds the points' port buffers.
`doc/images/` also holds the top's revision B (`revb-6`,
`pungwe_nne_revb_routed.png`), the routed tile (`route-9`) and
transform (`route-7`) and the placed levels, drawn the same way from earlier
runs.

## Status

Every level passes sign-off in both revisions, each in a run of its own with
its figures recorded in `runs/signoff.csv`, and the project's checks and both
revisions' flat timing pass. The design is **not released**: no `make
signoff` from a clean checkout has run to its end on this flow, and the
segment goal is missed over draws of the workload; these are the two rows of
`signoff/pending`. The figures come from builds of this checkout's `build/`:
the transform's `route-8` at commit `f020a3b` and its `revb-3` (rebuilt byte
for byte at `a96fcad`), the tile's `route-12` at `29acbd9` and `revb-6` at
`a96fcad`, the top's `route-6` at `0356366` and `revb-6` at `736bc48`, and the
throughput draws at `74f87d7`.

* **Transform.** `route-8`: **SIGNOFF PASS** with `--record`, 28 passed:
  +10.0 ps setup at SS, +7.0 ps hold at FF, 9.23 mW; hold at FF on the pins'
  inputs +18.6 ps (`point_*`) and +27.0 ps (`scan_in*`). `revb-3`: **SIGNOFF
  PASS** with `--record`, 29 passed: +15.6 ps setup, +5.1 ps hold at FF with
  10 ps uncertainty, 0.12% of cells moved; on the pins' inputs +13.0 and
  +22.0 ps. The project's checks pass on both.
* **Tile.** `route-12`, with its port hold stage (`flow/port_hold.tcl`, which
  reads each mode's constraints on the extracted layout and swaps buffers on
  an input's path to slower flavours of the same footprint where sign-off's
  reference register reads a hold miss): **SIGNOFF PASS** with `--record`, 28
  passed: +6.2 ps setup at SS, +2.8 ps hold at FF, 26.08 mW. `revb-6`:
  **SIGNOFF PASS** with `--record`, 29 passed: +8.7 ps setup at SS, +4.7 ps
  hold at FF with 10 ps uncertainty, 0.07% of cells moved. The project's
  checks pass on both (revision B: utilization 51.87%, clock slew 61.0 ps at
  SS, 2 scan chains).
* **Top.** `route-6`, on the partitions' revision A views: **SIGNOFF PASS**
  with `--record`, 29 passed: +10.8 ps setup at SS, +14.8 ps hold at FF,
  124.5 mW, with `equiv`, `rtl` and `crossings` (with the entry for
  `fabric_rst_n` into the AHB slave's registers); `check-targets`,
  `check-clock-slew` (60.5 ps at SS) and `scan-shift` (12 chains) pass.
  `revb-6`, on `route-6` and the partitions' `revb-3` and `revb-6` views:
  **SIGNOFF PASS** with `--record`, 30 passed: +19.0 ps setup at SS against
  revision A's +10.8 ps, +6.6 ps hold at FF with 10 ps uncertainty, no pin
  over 110 ps (worst 102.6 ps), 0.98% of cells moved, 124.7 mW, with
  `equiv`, `rtl` and `crossings`; `check-targets`, `check-clock-slew`
  (61.7 ps at SS) and `scan-shift` (12 chains) pass. Its ECO ends with a
  round on the routed extraction (`eco/revb_slew.tcl`), repairs setup from
  the ports against the reference register that sign-off picks at SS, and
  gives the partitions' instances their revision B abstracts once
  `scripts/check_abstracts.py` finds the pins the same and every obstruction
  inside revision A's.
* **Flat timing across the levels.** Revision A: `func` +10.8 ps setup at
  SS, +5.4 ps hold at FF; `shift` +743.5 ps and +5.4 ps. Revision B: `func`
  +17.3 ps setup at SS, +1.4 ps hold at FF with 10 ps uncertainty; `shift`
  +752.7 ps and +1.4 ps.
* **Segment goal.** Missed over draws of the workload: 31,917 to 36,307
  cycles in the model over 200 draws, 35 of them at 35,000 or more, and
  36,320 cycles in RTL on the largest (`runs/throughput_draws.rst`). The
  workload case, one draw, takes 33,500 cycles in sign-off's bench.

Slacks that involve an SRAM rest on typical-only views and are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Segment of 128 points x 64 hypotheses | under 35,000 cycles on the workload | over 200 draws of the workload (100 scans and hypotheses in the cases' room, 100 drawn rooms): 31,917 to 36,307 cycles in the model, median 34,040, 35 draws at 35,000 or more; RTL 36,320 on the largest and 35,712 on the largest in the cases' room. The `workload` case (one draw) takes 33,500 | `draws-1` (`model/throughput.py --draws 1-100`), `draws-2` (`tests/throughput/run_draws.sh`) | missed |
| Core clock, transform, SS and FF, both modes | 1.176 ns, hold at FF | +10.0 ps setup at SS, +7.0 ps hold (sign-off, recorded) | transform `route-8` | met |
| Core clock, tile | 1.176 ns, hold at FF | +6.2 ps setup at SS, +2.8 ps hold at FF (sign-off, recorded) | tile `route-12` with its port hold stage | met |
| Core clock, top | 1.176 ns, hold at FF | +10.8 ps setup at SS, +14.8 ps hold at FF (sign-off, recorded) | top `route-6` | met |
| Flat timing across the levels, revision A | 1.176 ns, hold at FF | `func` +10.8 ps setup at SS, +5.4 ps hold at FF; `shift` +743.5 ps and +5.4 ps | `make LEVEL=pungwe_nne flat-timing` on `route-6`, `route-12`, `route-8` | met |
| Flat timing across the levels, revision B | 1.176 ns, hold at FF with 10 ps uncertainty | `func` +17.3 ps setup at SS, +1.4 ps hold at FF; `shift` +752.7 ps and +1.4 ps | `make LEVEL=pungwe_nne flat-timing-revb` on the top's `revb-6`, the tile's `revb-6`, `revb-3` | met |
| Revision B, transform | hold at SS and FF with 10 ps uncertainty, 110 ps transition, setup no worse than revision A, at most 3% of cells moved | +15.6 ps setup, +5.1 ps hold, 0.12% moved (sign-off, recorded) | transform `revb-3` on `route-8` | met |
| Revision B, tile | as above | +8.7 ps setup at SS (goal +6.2 ps), +4.7 ps hold at FF, no pin over 110 ps, 0.07% moved (sign-off, recorded) | tile `revb-6` on `route-12` | met |
| Revision B, top | as above | +19.0 ps setup at SS (goal +10.8 ps), +6.6 ps hold at FF, no pin over 110 ps (worst 102.6 ps), 0.98% moved (sign-off, recorded) | top `revb-6` on `route-6` | met |
| Top clock tree | sign-off's clock checks, 80 ps clock slew | sign-off's clock checks pass (at most 60 ps at TT on every clock pin); 60.5 ps at SS, 53.1 ps at FF | top `route-6`, `check-clock-slew` | met |
| Utilization at the final layout | tiles 52%, transform 55% | tile 51.70% (revision B 51.87%), transform 54.49% (revision B 54.67%) | tile `route-12`, `revb-6`, transform `route-8`, `revb-3` | met |
| Outline (die area) | tile 17,935, transform 12,150, top 116,461 um2 | tile 17,935, transform 12,149 (`route-8`), top 116,460 um2 (the L's bounding box, `route-6`) | floorplans | met |
| Channels between partitions | at most 12 um | 10.80 um, 7 facing pairs (`route-6`) | top `check-targets` | met |
| SLVT share | at most 35% of cells | tile 0.60% (`route-12`; revision B 0.79%), transform 0.25% (revision B 0.37%), top 1.08% (`route-6`; revision B 1.96%) | `check-targets` | met |
| Hold buffers | under 8% of cell area | tile 4.84% (`route-12`; revision B 4.95%), transform 0.86% (revision B 0.96%), top 2.17% (`route-6`; revision B 2.22%) | `check-targets` | met |
| Clock-net slew | 80 ps at SS on the final layout | tile 62.1 ps at SS, 56.8 ps at FF (`route-12`; revision B 61.0 and 55.7 ps); transform 48.2 and 34.0 ps (revision B 48.2 and 34.1 ps); top 60.5 and 53.1 ps (`route-6`; revision B 61.7 and 54.0 ps) | `check-clock-slew` | met |
| Slew limit (150 ps; 110 ps in revision B) | every pin | met in both revisions of every level (the top's revision B at most 102.6 ps at SS) | sign-off | met |
| Static IR drop | top 2%, partitions 1% | tile 0.70% (`route-12`), transform 0.66% (`route-8`), top 1.02% of VDD, 0.90% of VSS (`route-6`; revision B 1.03% and 0.90%) | sign-off | met |
| Scan shift | every chain flushed | tile 2 chains (`route-12`, 135 s; revision B 123 s), transform 2 chains (81 s; revision B 79 s), top 12 chains (`route-6`, 394 s; revision B passes) | `scan-shift` | met |
| Four-state check | no unknown control output after reset | passes | Icarus, `tests/four_state` | met |
| Coverage | 90% of lines and branches | tile 100% and 99.4% (`route-12`), transform 100% and 98.2% (`route-8`), top 100% and 100% (`route-6`) | sign-off | met |
| Mutants | 85% caught, control 70% | tile 93.3%, control 90.0% (`route-12`), transform 100%, control 95% (`route-8`), top 100%, control 75% (`route-6`) | sign-off | met |
| CI time | about 20 minutes | 790 s wall clock (`ci: 20 passed, 0 failed in 790 s`) in a clean clone of `82c3ca3` | `.ci/run` | met |

The project's own checks (`make signoff`): `check-targets` (utilization,
channels, SLVT share, hold-buffer area, and each revision's hold uncertainty
and transition limit in its SDCs), `check-clock-slew` (every clock-tree pin at
SS and FF in both modes on the extracted SPEF), `scan-shift`, `flat-timing`
of each revision and the four-state check. Each was seen to fail on a bad
input; the revision B step of `flat-timing` runs the same script on revision
B's files and passes on them.

Surviving mutants (`tests/mutants/README.rst`): the top's control mutant 109
is caught by a bench that releases `rst_n` at random points of the period
(`tests/top/pungwe_nne_release_tb.sv`); 2, 16, 105 and 107 (tile) and 97, 99
and 110 (top, the last two inside a tile) are answered by proofs that no port
shows them (`bash tests/mutants/run.sh`, 28 minutes 38 seconds in a clean
clone of commit `566b80a`, outside CI; the modules they prove have not
changed since). The proof for 2 and 105 is in two parts whose fit is argued,
not checked by a tool, and the proofs for 99 and 110 take the tile's
idleness at a stack fill, which a third proof shows from the ports, as an
argued step. Two stay open with their reasons (103 in the transform and 90 at
the top), since each changes only the timing of a port, which the
specification leaves free, so no test written from it can see them.

## What is closed and what is open

Closed:

* The specification, interface and integration notes (`doc/`), with the
  design review table and the outline for the freeze; the RTL change since
  the freeze is listed with its reason.
* The reference model, the RTL of every unit and all 22 macros at full size,
  the top-level testbench (with the AHB response checked in every fabric
  reset), coverage and mutants at every level.
* Constraints for `func` and `shift` at every level, with the partitions'
  minimum input delay following each input's driver; synthesis, floorplan,
  scan swap and stitch, power grid and placement of every level.
* The flow's clock trees, routing, ECO, hold mend and slew stages, and
  revision B's ECO, as described in `runs/` and used by every level.
* The transform: revision A (`route-8`) and revision B (`revb-3`), each with
  GDS, views, project checks and SIGNOFF PASS with its figures recorded.
* The tile: revision A (`route-12`, with its port hold stage) and revision B
  (`revb-6`), each with GDS, views, project checks and SIGNOFF PASS with its
  figures recorded.
* The top's revision A (`route-6`) on the partitions' revision A views, and
  its revision B (`revb-6`) on the partitions' revision B views: GDS, views,
  project checks and SIGNOFF PASS with their figures recorded, with `equiv`
  and `rtl` against the RTL.
* Flat timing of both revisions across the levels, and `make signoff` with a
  revision B step of it.
* Proofs that no port shows the surviving mutants 2, 16, 97, 99, 105, 107
  and 110.

Open, the rows of `signoff/pending`:

* The segment goal over draws of the workload: 35 of 200 draws take 35,000
  cycles or more, the largest 36,320 in RTL (row `segment_cycles`).
* `make signoff` from a clean checkout and the release (row `make_signoff`).
  No `make signoff` from a clean checkout has run to its end on this flow
  (the last complete one is that of commit `f223b33`, 16,113 s,
  `runs/make_signoff.rst`); the figures above come from its steps run one by
  one in `build/`.

Open weaknesses, listed, which sign-off does not fail on:

* The top's crowded hub: beside tile 3, 1,035 cells stand over a 10 x 17 um
  patch, where routes detour; the top's slew stage (revision A) and the
  round on the routed extraction (revision B) mend what they meet there; the
  top's placement does not spread the hub.
* The top's clock tree stage: its global routes took 25 to 35 minutes each on
  `route-6`, with the router disabling the clock's non-default rule on
  `fabric_clk` and two clock nets for congestion; the cause was not looked
  into.
* The tile's tree holds stacked split buffers of the same kind: in
  `route-12`, 19 of its 62 split buffers (`clkbuf_wire_*`, `clkbuf_route_*`)
  are fed by another 0.6 to 2.8 um away; the partitions keep the midpoint
  split, and the tile passes its clock checks with them.
* The partitions' stages pick the register that port budgets count from
  before parasitics are read, so their hold reading on inputs can differ
  from sign-off's by several picoseconds (12.6 ps on `route-12`); the tile's
  port hold stage mends it after the fact, and the transform passes without
  it. The top's revision B computes sign-off's pick at SS and repairs setup
  from the ports against it.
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
it took 790 s (20 passed, 0 failed) in a clean clone of commit `82c3ca3`. It runs the model check, the unit
tests of the tile, transform and top, the four-state check, the abstract check on good and bad abstracts, sign-off's lock,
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
and signs off revision B of each level on revision A's database, runs flat
timing on revision B's levels, collects the hand-off, and writes each step's outcome and log to `build/make_signoff/`
(`summary` lists them with the run time). `make handoff` builds both
revisions and collects the hand-off from the sign-off runs' folders. Each level builds at a fixed thread count (8 for the tile
and the top, 4 for the transform), so that a rebuild repeats its recorded
results.

The reference model and the test cases it writes:

    python3 model/throughput.py
    python3 model/make_cases.py

The segment over draws of the workload, in the model and in RTL (not in CI; the
RTL script exits 1 when a draw takes 35,000 cycles or more, as the draws it
names here do):

    python3 model/throughput.py --draws 1-100
    tests/throughput/run_draws.sh 11 97 49 75 38 6 room:97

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
