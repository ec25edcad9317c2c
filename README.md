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

![Placed top level, cells coloured by unit, partitions in grey](doc/images/pungwe_nne_placed.png)

The picture shows the placed top (run `synth-1` of `pungwe_nne`): the L
outline with the L2's notch at the northeast, the partitions in grey, and the
top's own cells in the channels and the hub. `doc/images/` also holds the
placed tile and transform.

## Status

The design is at its trial netlist: full-size RTL with its testbench and
reference model, constraints by mode, and every level synthesized and placed.
Nothing is routed yet, so **nothing is signed off**. The figures below come
from commit `665813d` and the runs named beside them (see `runs/`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Segment of 128 points x 64 hypotheses | under 35,000 cycles | 33,500 cycles | bench `test=workload` on RTL | met |
| Core clock at SS, placed, ideal clocks | 1.176 ns, worst slack at least -59 ps at placement | tile +4.9 ps, transform -2.7 ps, top -18.5 ps | `synth-2` tile, `synth-1` transform and top | met at placement |
| Fabric clock | 2.352 ns | timed in the top's placement, no violation | `synth-1` top | met at placement |
| Scan shift | 10 ns | constraints written, checked by the early sign-off | CI | open: not timed after placement |
| Utilization at the final layout | tiles 52%, transform 55% | 46.7% and 53.0% before the clock tree | `synth-2` tile, `synth-1` transform | open |
| Channels between partitions | at most 12 um | 10.8 um | floorplan check | met |
| SLVT share | at most 35% of cells | 0.0% at every level | placement logs | met at placement |
| Hold buffers | under 8% of cell area | not measured | | open |
| Max transition | 150 ps signals, 80 ps clocks | not measured after the clock tree | | open |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | not measured | | open |
| Cells (planned 23,000 / 20,000 / 10,000) | at most 1.5 x twice the plan | tile 45,532, transform 33,324, top 12,167 | first synthesis | within the size bar |
| Coverage | 90% of lines and branches | passed | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | passed, 6 survivors that no port test reaches, listed in `runs/trial_netlist.rst` | sign-off `mutants` | met |

## What is closed and what is open

Closed:

* The specification and interface (`doc/`), with the design review table.
* The reference model, whose slot count set the stack entry and a query queue
  depth of 32 (`runs/model_throughput.rst`).
* The RTL of every unit and all 22 macros at full size, with clock gates per
  context, per lane and per query-queue entry.
* The top-level testbench: 12 runs in about 21 s, all passing on the RTL, with
  coverage and mutants passing in sign-off.
* Constraints for `func` and `shift` at every level, synthesis, floorplan,
  scan swap and stitch, power grid and placement of every level, all on their
  designed floorplans.

Open (rows in `signoff/pending`):

* Clock trees, routing, GDS and the hand-off views, and therefore the full
  `signoff run` at each level. The clock-tree, routing and finishing stages
  are written (`make cts route finish`), but their first run on the tile
  missed setup by 121 ps at global route, because hold repair on the input
  port registers spends their setup room (`runs/tile_cts_1.rst`).
* The final-layout targets: utilization, hold-buffer area, clock-net slew,
  IR drop, flat timing across the levels, and the scan shift simulation.
* Mutant survivors that no test at the ports can reach (listed in
  `runs/trial_netlist.rst`).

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
`pungwe_nne`; the top needs the partitions' `views` first):

    make synth floorplan place check-floorplan LEVEL=search_tile
    make views LEVEL=search_tile
    signoff run signoff/search_tile.toml --early build/search_tile/3_place.odb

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
| `flow/` | synthesis, floorplan, scan, power grid and placement scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and a record of each run that decided something |
