# mildenhall-cps

mildenhall-cps is the coarse-pixel attribute setup block of a GPU's variable-rate-shading pixel front end. It takes
one coarse quad a cycle from the rasterizer, finds an evaluation position in each of its four coarse pixels (the mean
of the covered samples, or the nearest covered sample when the mean falls outside the primitive), evaluates the
primitive's 1/w and barycentric planes there in FP32, divides by 1/w and returns perspective-correct barycentrics with
their coarse derivatives to the shader dispatcher, a fixed 34 cycles later. It is built on ASAP7 at 1.2 GHz as eight
hardened tiles (`cps_tile`) and a top level (`cps_top`) with eight SRAMs.

![routed cps_tile, 86.4 x 150.1 um, run tile-05 (picture made by flow/cps_tile/picture.tcl)](doc/cps_tile.png)

The routed top (run top-05, picture made by flow/cps_top/picture.tcl) is in doc/cps_top.png.

## Targets and results

Figures come from the runs named in the last column (records in runs/, each naming the commit it was built from); the
tile's sign-off run was made on commit e0be07e and the top's runs on a194d61. Sign-off is the
installed `signoff` command; only its SIGNOFF PASS counts as signed off. **The design is not signed off yet.**

| target (the specification's) | measured | run |
|---|---|---|
| 833 ps at SS 0.63 V 100 C with 5% OCV, setup and hold | tile: setup +7.1 ps at SS, hold +6.9 ps at FF, both modes | tile-05, sign-off |
| | top: setup -2.9 ps (TNS -0.05 ns), hold +4.1 ps, by the flow after its ECO | top-05, flow only |
| setup uncertainty 25 ps, hold 8 ps; port budgets 375/333 ps, APB 2.0 ns | in the SDC of both modes; sign-off's sdc and constrained checks pass | tile-05; top early run in CI |
| latency at most 37 cycles, constant | 34 cycles in every bench run | bench (tile-05) |
| throughput at least 0.99 | 1.00 | bench run workload (tile-05) |
| tile utilization 60% | 60% at the floorplan; 64.0% after the tree, repair and hold buffers | tile-01, tile-05 |
| top utilization 52% | 52.0% at the floorplan; 53.9% after the ECO | top-01, top-05 |
| channels between tiles at most 12 um | 4.32 um | top-01 |
| tile on M1 to M6, top on M1 to M7, M8 and M9 power only | tile: sign-off routing check passes at M6; top routed on M1 to M7 | tile-05, top-05 |
| SLVT at most 35% of cells | tile 8.3%; top 6.3% | tile-05 (own check), top-05 |
| static IR drop 2% per rail (tile 0.5%, top 1.5%) | tile 0.16%; top 0.84% (estimate with 225 mW a tile) | tile-05; top-01 |
| every arithmetic stage at least 70% of the period (routed tile) | lowest 85.0% (edge and adder stages, 24 stages) | own check on the tile-05 layout |
| no pipeline register driving more than 24 sinks | 24 at most, none over | own check on the tile-05 layout |
| cells: tile about 28,000, top about 18,000 of its own | tile 46,526 synthesized (planned size corrected to 47,000); top 18,163 | tile-05; top synthesis |

## Status

Closed:

- The specification, interface, design review, reference model and the ten-run bench. Both levels pass
  `signoff run --only lock,design,bench,mutants` (tile: 29 of 30 and 19 of 20 mutants caught; top: 27 of 30 and
  19 of 20), and coverage passes at both levels (tile: 99.7% of lines, 99.5% of branches).
- `cps_tile` is signed off: SIGNOFF PASS in a whole run on the layout built from RTL commit e0be07e (run tile-05,
  `runs/signoff.csv`). Its own checks pass on that layout: fan-out, stage balance, SLVT share, floorplan and scan chains.
- The top reaches GDS through floorplan, scan, placement, a balanced clock trunk, routing on M1 to M7 and an ECO
  (top-01 to top-05).

Open:

- `cps_top` is not signed off. Its first whole sign-off run had not finished when these figures were taken, and its
  flow ends 2.9 ps short of setup on the east broadcast into tile 7. Until that run's misses are listed in
  signoff/pending, the top's sign-off state is unknown.
- Flat timing across both levels, the scan-shift simulation through every chain, and the top's hand-off views
  (LEF and Liberty of `cps_top`) have not been run or built yet. signoff/pending lists them.
- The tile's utilization rises from 60% at the floorplan to 64.0% once the tree, repair and hold buffers are in.
- Every figure that involves the SRAMs rests on their typical-only view derated by 10%, and is an estimate. The top's
  IR figure is an estimate until the tiles' sign-off power replaces the assumed 225 mW a tile (the tile's own run
  measured 6.7 mW on the workload at the typical corner).
- The RTL is not frozen yet, so coverage is not part of CI.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (spec.rst), interface (interface.rst), design review, verification, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and the generator of the bench's cases |
| tb/ | self-checking top-level bench, four-state reset bench, simulation models of the SRAMs and the clock-gate cell |
| tests/ | generated cases (tests/cases/) and unit benches and checks (tests/unit/) |
| constraints/ | SDC of each level in the func and shift modes |
| flow/ | the Tcl flow of each level (setup, floorplan, power grid, placement, clock tree, routing, ECO, views) |
| signoff/ | sign-off configurations, the specification's limits, pending items and the project's own checks |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |

## Use

The project needs the tools that tools/README.rst lists, the open tools of the chip machine (Verilator, OpenROAD,
Yosys, KLayout) with the ASAP7 platform under `$FLOW_HOME`, Python 3.11 with pytest, and the `signoff` command.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command of every landing (see below) |
| `make bench-verilator` | the ten bench runs in Verilator; `make bench` runs them in the simulator |
| `make place-tile` | tile from RTL through synthesis, floorplan, scan, power grid and placement |
| `make route-tile eco-tile views-tile gds-tile` | tile clock tree, routing, ECO, hand-off views and GDS |
| `make place-top`, `make route-top` ... | the top on the tile's views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`make ci` runs, in order: the model's self-checks, the regeneration of the cases (byte-identical), the FP32 unit bench,
`signoff run --only lock,design,bench,mutants` at both levels, the tile's flow through placement (it stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply), the floorplan
and scan check, the equivalence of that netlist with the RTL, `signoff run --early` at both levels, and the tests of the
own checks. Its last line counts the steps passed and failed.
