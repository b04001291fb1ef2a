# mildenhall-cps

mildenhall-cps is the coarse-pixel attribute setup block of a GPU's variable-rate-shading pixel front end. It takes
one coarse quad a cycle from the rasterizer, finds an evaluation position in each of its four coarse pixels (the mean
of the covered samples, or the nearest covered sample when the mean falls outside the primitive), evaluates the
primitive's 1/w and barycentric planes there in FP32, divides by 1/w and returns perspective-correct barycentrics with
their coarse derivatives to the shader dispatcher, a fixed 34 cycles later. It is built on ASAP7 at 1.2 GHz as eight
hardened tiles (`cps_tile`) and a top level (`cps_top`) with eight SRAMs.

![routed cps_tile, 86.4 x 150.1 um, run tile-05 (picture made by flow/cps_tile/picture.tcl)](doc/cps_tile.png)

The routed top, 1,080.0 x 216.5 um (run top-08, picture made by flow/cps_top/picture.tcl), is in doc/cps_top.png.

## Targets and results

The RTL is frozen at commit ea2ca32. After the machine was replaced, make rebuilt both levels from the committed files
(commit 20a2092) to the layouts of runs tile-05 and top-08: both pictures are byte-identical to the committed ones,
and the flows end at the same slack. The tile's sign-off figures come from its whole run tile-07 on that build (equal
to run tile-05's), the top's from its whole run top-10 (flow of commit b42600b, GDS of commit dc3caeb), whose figures
equal those of run top-09. Records are in runs/. Sign-off is the installed `signoff` command, and only its SIGNOFF
PASS counts as signed off. **The design is not signed off.** The tile has SIGNOFF PASS (run tile-07). The top's whole
run top-10 passed 28 checks and ended SIGNOFF FAIL on drc and levels, each only because its pending row had nothing
left to cover: the SRAMs' black boxes (commit dc3caeb) took rule M4.S.2 from 144 markers to none, and the tile's run
tile-07 satisfies levels. Both rows are removed, and a run of those two checks alone on the same layout with the rows
gone passed both (`--only drc,levels`, SIGNOFF PARTIAL, run top-10). A whole top run on the pending list as it now
stands is still to do.

| target (the specification's) | measured | run |
|---|---|---|
| 833 ps at SS with 5% OCV, setup and hold, both modes | tile: setup +7.1 ps at SS, hold +6.9 ps at FF | tile-07, sign-off |
| | top: setup +5.6 ps at SS, hold +5.4 ps at FF, both modes | top-10, sign-off |
| | flat across both levels: setup +2.5 ps at SS, hold +5.7 ps at FF (tiles as routed netlists) | top-08, own check |
| setup uncertainty 25 ps, hold 8 ps; port budgets 375/333 ps, APB 2.0 ns | in the SDC of both modes; sign-off's sdc and constrained checks pass | tile-07, top-10 |
| latency at most 37 cycles, constant | 34 cycles in every bench run | bench (top-10) |
| throughput at least 0.99 | 1.00 | bench run workload (top-10) |
| tile utilization 60% | 60% at the floorplan; 64.0% after the tree, repair and hold buffers | tile-01, tile-05 |
| top utilization 52% | 52.0% at the floorplan; 54.3% placed, 54.6% after the ECO | top-08, own check |
| channels between tiles at most 12 um | 4.32 um | top-08, own check |
| tile on M1 to M6, top on M1 to M7, M8 and M9 power only | met; sign-off's routing check passes at both levels | tile-07, top-10 |
| SLVT at most 35% of cells | tile 8.3%; top 11.5% | own check on tile-05 and top-08 |
| static IR drop 2% per rail (tile 0.5%, top 1.5%) | tile 0.16%; top 0.50% on VDD, 0.53% on VSS (SRAMs at 3 mW each, an estimate) | tile-07, top-10 |
| every arithmetic stage at least 70% of the period (routed tile) | lowest 85.0% (edge and adder stages) | own check on tile-05 |
| no pipeline register driving more than 24 sinks | 24 at most | own check on tile-05 |
| scan: every chain shifts end to end | tile 4 chains, top 9 chains through the tiles, all pass | own check on tile-05 and top-08 |
| cells: tile about 28,000, top about 18,000 of its own | tile 46,526 synthesized (planned size corrected to 47,000); top 18,031 | tile-05; top-08 |
| outline at 60% and 52% | tile die 86.40 x 150.12 um (12,970 um2); top die 1,080.00 x 216.54 um (233,863 um2) | tile-05, top-08 |

## Status

Closed:

- The specification, interface, design review, reference model and the ten-run bench. Coverage (tile 99.7% of lines
  and 99.5% of branches), mutants and the bench run in CI at both levels.
- `cps_tile` is signed off: SIGNOFF PASS in a whole run on its layout as make rebuilds it (run tile-07, on the
  layout of run tile-05). Its own checks pass on that layout: fan-out, stage balance, SLVT share, floorplan and scan
  chains.
- `cps_top` reaches GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) through floorplan,
  scan, placement with BUFx12f bus repeaters, a balanced clock trunk, routing on M1 to M7 and a scripted ECO (runs
  top-01 to top-08). The SRAMs are outline-only black boxes in its GDS (commit dc3caeb). Its whole sign-off run top-10
  passed 28 checks (timing, routing, LVS and IR included); in drc no judged rule fails in its 476 sampled windows.
- The RTL is frozen at ea2ca32 (see the specification's RTL freeze section).

Open:

- `cps_top` is not signed off. Its whole run top-10 ended SIGNOFF FAIL because the pending rows of drc (rule M4.S.2)
  and levels (the tile's run) no longer covered a failure, and the command fails a row that covers nothing. Both rows
  are removed, and drc and levels run alone then passed (SIGNOFF PARTIAL). A whole top run on the pending list as it
  now stands (about 3.5 hours at -j 8) is the next step.
- The top's utilization is 54.3% once placed (54.6% after the ECO) against 52%, so its floorplan check fails; the
  tile's is 64.0% after the tree, repair and hold buffers against 60%. Both stand in signoff/pending.
- Every figure that involves the SRAMs rests on their typical-only view derated by 10%, and is an estimate.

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

The project needs the tools that tools/README.rst lists, the open tools of the chip machine (Verilator, OpenROAD, OpenSTA,
Yosys, KLayout) with the ASAP7 platform under `$FLOW_HOME`, Python 3.11 with pytest, and the `signoff` command.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command of every landing (see below) |
| `make bench-verilator` | the ten bench runs in Verilator; `make bench` runs them in the simulator |
| `make place-tile` | tile from RTL through synthesis, floorplan, scan, power grid and placement |
| `make route-tile eco-tile views-tile gds-tile` | tile clock tree, routing, ECO, hand-off views and GDS |
| `make place-top`, `make route-top`, `make eco-top` | the top on the tile's views |
| `make gds-top views-top picture-top` | the top's GDS, hand-off views and picture |
| `make own-checks` | the checks that sign-off does not make (fan-out, stages, SLVT, floorplan, four-state reset, scan shift, flat timing) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`make ci` runs, in order: the model's self-checks, the regeneration of the cases (byte-identical), the FP32 unit bench,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through placement (it stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply), the floorplan
and scan check, the equivalence of that netlist with the RTL, `signoff run --early` at both levels, and the bad cases
that each own check must fail. Its last line counts the steps passed and failed.
