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

The picture shows the routed top (run `route-4` of `pungwe_nne`), drawn by
`scripts/layout_picture.py` from its `6_final.odb`. The partitions stand in
two rows: tiles 0 and 1 in the north row, and the transform, tiles 2 and 3
and the hub in the south row, with the notch for the CPU cluster's L2 in the
northeast. The top's own cells stand in the 10.8 um channels and in the hub
(the likelihood table's register file is the grey block at the hub's south
end); red is fill and the top's unassigned buffers, the router is yellow and
the result merge blue. A port strip of 7.56 um on the west edge holds the
points' port buffers. `doc/images/` also holds the routed tile (`route-9`)
and transform (`route-7`) and the placed levels.

## Status

The figures below come from the transform's `route-7` (flow of commit
`51b1ddd`, rebuilt unchanged from its clock stage on commit `500e071` and
through the hold mend stage of commit `b8be347`), the tile's `route-11`
(route-5's clock stage and routing with the ECO of commit `a5ac248` and the
hold mend stage of commit `b8be347`) and the top's `route-4` (built from
synthesis with the flow of commit `b8be347` on those partitions' views),
unless a row names another run. The design is **not signed off**, and the
last `make signoff` from a clean checkout is the one of commit `f223b33`
(16,113 s, `runs/make_signoff.rst`).

* The **transform** (`route-7`) passes its full sign-off run with `--record`
  (**SIGNOFF PASS**, 28 passed): +9.8 ps setup at SS, +7.0 ps hold at FF,
  9.23 mW. Its project checks pass. Its **revision B** on `route-7` passed
  sign-off with `--record` too (29 passed): +14.8 ps setup, +4.9 ps hold at
  10 ps of hold uncertainty, no pin over 110 ps, 0.03% of cells moved, and
  its checks and scan shift pass.
* The **tile** (`route-11`) passes its full sign-off run with `--record`
  (**SIGNOFF PASS**, 28 passed): +5.0 ps setup at SS, +5.2 ps hold at FF,
  26.08 mW. The hold mend stage now checks setup again once its delay cells
  are legal, after `route-10` lost 26.4 ps to two delay cells that the
  legalizer moved 17 um from the query registers
  (`runs/partition_port_settle.rst`). Its project checks pass (clock slew
  60.7 ps at SS, 55.6 ps at FF). Its revision B is open (below).
* The **top** (`route-4`) ends its full sign-off run in SIGNOFF FAIL
  (24 passed). `rtl` (7,945 of 7,961 compare points proved) and `ir` (1.02%
  on VDD, 0.90% on VSS) now pass and fail only on their stale pending rows.
  Setup misses by 36.7 ps at SS on 35 endpoints, from `score_ready` into the
  likelihood table's `written` registers, which are clocked 114 ps before the
  port budgets' reference register. One pin is over the slew limit (269.6 ps
  on a 248 um net between two of placement's repeaters). `levels` failed
  because the transform's GDS, written again by its hold mend rerun, had no
  run of its own; the transform's full run on it passed with unchanged
  figures, and an `--only levels` run of the top then passes. Hold passes
  (+13.3 ps at FF), and so do the project's checks
  (`runs/top_query_router.rst`).
* **Revision B**: the transform's passes. The tile's first try on `route-11`
  lost 101.7 ps of setup, because shift-mode delay cells in front of the
  query registers were moved off the packed port registers by the legalizer;
  its second try, which checks every delay cell at its legal place and took
  29 out, was stopped in a full reroute after DRT-1231 and not signed off
  (`runs/partition_port_settle.rst`). The top's waits for the tile's.

Slacks that involve an SRAM rest on typical-only views and are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Segment of 128 points x 64 hypotheses | under 35,000 cycles | 33,500 cycles, and the bench fails 35,000 or more | bench `test=workload` on RTL | met |
| Core clock, transform, SS and FF, both modes | 1.176 ns, hold at FF | +9.8 ps setup at SS, +7.0 ps hold (sign-off, recorded) | transform `route-7` | met |
| Core clock, tile | 1.176 ns, hold at FF | +5.0 ps setup at SS, +5.2 ps hold (sign-off, recorded); port register skew passes | tile `route-11` | met |
| Core clock, top | 1.176 ns, hold at FF | sign-off: -36.7 ps setup at SS in `func` (`score_ready` to the likelihood table); +13.3 ps hold at FF | top `route-4` | open |
| Flat timing across the levels | 1.176 ns, hold at FF | `func`: -41.9 ps setup at SS (a scan input to tile 3's scan pin, timed in `func`), +5.2 ps hold at FF; `shift`: +737.5 ps setup, +5.2 ps hold at FF | `make flat-timing` on top `route-4` | open |
| Revision B, transform | hold at SS and FF with 10 ps uncertainty, 110 ps transition, setup no worse than revision A, at most 3% of cells moved | +14.8 ps setup, +4.9 ps hold, 0.03% moved (sign-off, recorded) | transform revision B on `route-7`, ECO of commit `a5c4e70` | met |
| Revision B, tile and top | as above | tile: first try -101.7 ps setup and 48 pins over 110 ps in the flow's report after routing; second try stopped in routing; the top not built | tile revision B on `route-11` | open |
| Top clock tree | sign-off's clock checks, 80 ps clock slew | `clocks` passes; clock slew 64.1 ps at SS, 40.1 ps at FF | top `route-4` | met |
| Utilization at the final layout | tiles 52%, transform 55% | transform 54.48%, tile 51.70% | transform `route-7`, tile `route-11` | met |
| Outline (die area) | tile 17,935, transform 12,150, top 116,461 um2 | tile 17,935, transform 12,149, top 116,460 um2 (the L's bounding box) | tile `route-11`, transform `route-7`, top `route-4` | met |
| Channels between partitions | at most 12 um | 10.80 um, 7 facing pairs on the routed top | top `route-4`, `check-targets` | met |
| SLVT share | at most 35% of cells | transform 0.25% (revision B 0.37%), tile 0.60%, top 0.73% | `check-targets` on each level | met |
| Hold buffers | under 8% of cell area | transform 0.85% (revision B 0.88%), tile 4.85%, top 2.03% | `check-targets` on each level | met |
| Clock-net slew | 80 ps at SS on the final layout | transform 48.2 ps at SS, 35.2 ps at FF; tile 60.7 and 55.6 ps; top 64.1 and 40.1 ps | `check-clock-slew` on each level | met |
| Slew limit (150 ps; 110 ps in revision B) | every pin | transform met (revision B: worst 93.7 ps); tile met; top 1 pin at 269.6 ps | sign-off of each level | met at the partitions, top open |
| Static IR drop | top 2%, partitions 1% | transform 0.61%, tile 0.69%, top 1.02% on VDD and 0.90% on VSS | sign-off (top `route-4`) | met |
| Scan shift | every chain flushed | transform 2 chains (57 s; revision B 50 s); tile 2 chains (75 s); top 12 chains (290 s) | `scan-shift` on each level's final netlist | met |
| Four-state check | no unknown control output after reset | passes | Icarus, `tests/four_state` | met |
| Coverage | 90% of lines and branches | transform 100% and 98.2%; tile 100% and 99.4%; top 100% and 100% | sign-off of each level | met |
| Mutants | 85% caught, control 70% | transform 100%, control 95%; tile 93.3%, control 90%; top 100%, control 75% | sign-off of each level | met |
| CI time | about 20 minutes | 637 s, 19 steps passed, in a clean clone of `41fa968` | `.ci/run` | met |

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
  they change on placement estimates, and at every level a hold mend stage
  on the ECO's extraction.
* The transform: revision A and revision B, each with GDS, views, project
  checks and SIGNOFF PASS with its figures recorded.
* The tile: revision A (`route-11`) with GDS, views, project checks and
  SIGNOFF PASS with its figures recorded.
* At the top, the `rtl` check (synthesis keeps the register names) and the
  static IR drop (the grid and the SoC feed of `runs/top_power_grid.rst`),
  both on `route-4`.
* The hand-off collection (`make handoff`, manifest in `build/handoff/`),
  seen complete for the transform's two revisions.
* CI at 637 s.
* Proofs that no port shows the surviving mutants 2, 16, 96, 98, 105, 107
  and 109.

Open (rows in `signoff/pending`):

* The top (`route-4`): setup (-36.7 ps, `score_ready` into registers that the
  clock stage does not settle), one slew pin and `record`; a full run to
  show `levels` passing. The flow's stages choose the port
  budgets' reference register before their parasitics are read, so their
  reports of port paths differ from sign-off's (`runs/top_query_router.rst`).
* Flat timing across the levels (figures above, from `route-4`).
* Revision B at the tile and the top, the hand-off of those levels, and
  release 1.0.
* `make signoff` from a clean checkout on this pass's flow.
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
it took 637 s (19 passed, 0 failed) in a clean clone of commit `41fa968`,
and 776 s in one of `55136a6` beside the tile's revision B run and the top's
sign-off. It runs the model check, the unit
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
