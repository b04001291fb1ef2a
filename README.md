# mildenhall-cps

mildenhall-cps is the coarse-pixel attribute setup block of a GPU's variable-rate-shading pixel front end. It takes
one coarse quad a cycle from the rasterizer, finds an evaluation position in each of its four coarse pixels (the mean
of the covered samples, or the nearest covered sample when the mean falls outside the primitive), evaluates the
primitive's 1/w and barycentric planes there in FP32, divides by 1/w and returns perspective-correct barycentrics with
their coarse derivatives to the shader dispatcher, a fixed 34 cycles later. It is built on ASAP7 at 1.2 GHz as eight
hardened tiles (`cps_tile`) and a top level (`cps_top`) with eight SRAMs.

![routed cps_top, 1,111.1 x 232.7 um: eight tiles in a row, the SRAMs, feeder and collector in the center, the broadcast buses in the north strip and the result chains in the south strip (run top-11; picture made by flow/cps_top/picture.tcl)](doc/cps_top.png)

The routed tile, 86.4 x 159.8 um (run tile-08, picture made by flow/cps_tile/picture.tcl), is in doc/cps_tile.png.

## Status

Sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts as signed off. The figures below come
from the tile's layout of commit 26cf6f0 (unchanged since), signed off in run tile-08 with the configuration of commit
1509dad, and from the top's layout of commit b5605be, judged in run top-11 at commit bb01967, with the own checks and
the hand-off read-back on those layouts. Commit da9024b changes the top's ECO, and the figures of that layout are
marked as such. Records are in runs/.

**The design is not signed off.** `cps_tile` has SIGNOFF PASS (run tile-08). The top's whole run top-11 on the new
outline failed two checks, slack (setup at SS, -6.0 and -4.4 ps on two result chains from the west tiles
into the collector) and electrical (rst_n reached logic with no port buffer); 25 others passed, and routing, levels,
goals and record had not ended when the session stopped. The ECO now fixes both misses (commit da9024b): it puts rst_n's
port buffer back and delays the collector's capture registers by a buffer on each leaf, and the flow then ends at
+29.7 ps setup and +3.1 ps hold, with flat timing across both levels at +9.6 ps setup at SS and +3.0 ps hold at FF.
That layout has not had a sign-off run yet; the next whole top run (about 4 hours at -j 10 here) decides.

Closed:

- The specification, interface, design review, reference model and the ten-run bench. Coverage (tile 99.7% of lines
  and 99.5% of branches), mutants and the bench run in CI at both levels. The RTL is frozen at ea2ca32.
- Both outlines are sized for the cells that the routed designs hold (the specification's Floorplan section): tile
  die 13,810.2 um2 (goal at most 14,000), top die 258,598 um2 (goal at most 262,000). Both floorplan checks pass on
  the final layouts: tile 59.9%, top 52.0%.
- `cps_tile` is signed off: SIGNOFF PASS, 27 checks (run tile-08).
- `cps_top` on the new outline reaches GDS and passes in its whole run top-11 every check but slack and electrical
  (lvs, drc, ir, timing corners, clocks, sdc, macros and 18 more passed; routing, levels, goals and record had not
  ended), with the SRAMs as outline-only black boxes.
- Every own check passes on the final layouts in one `make own-checks`, which now runs them all and fails at the end
  if any failed: fan-out, stages, SLVT at both levels, both floorplans, four-state reset, scan shift at both levels,
  flat timing (10 passed, 0 failed).
- `make handoff` writes each level's hand-off (GDS, LEF, Liberty at SS, TT and FF with named operating conditions,
  netlists with and without supply pins, SPEF, each mode's SDC, manifest), and `make handoff-check` reads both back
  and holds each model's port timing to its routed netlist's (run handoff-01). The integration notes are in
  doc/integration.rst.

Open:

- `cps_top` is not signed off. Run top-11 failed slack (setup at SS, -6.0 and -4.4 ps on two result chains from the
  west tiles into the collector) and electrical (rst_n without a port buffer). The ECO of commit da9024b fixes both
  at the flow's level (+29.7 ps setup, +3.1 ps hold; flat +9.6 and +3.0 ps), and a whole top run on that layout
  is the next step. signoff/pending is empty: that run starts with nothing listed.
- The hand-off views in build/handoff/ and their read-back (run handoff-01) are of the top's layout of run top-11,
  which is not signed off, and must be rebuilt from the layout that the next run signs off.
- `make signoff` from a clean checkout with an empty build folder has not been run in one piece: the runs above were
  made stage by stage on the same committed flow (about 6 hours in one piece here: the top's whole run alone takes
  about 4 hours at -j 10).
- Release 1.0 is not made: `signoff run --release` has not been run at either level, and there is no release note.
- Every figure that involves the SRAMs rests on their typical-only view derated by 10%, and is an estimate.
- The flow's own stop on constraints that match nothing (the floorplan scripts) looks for the timer's "not found."
  at the end of the line; the router now adds "Near it: ..." after it, so such a warning would pass the floorplan
  stage. The hand-off read-back catches that form (run handoff-01), and sign-off's sdc check judges the constraints
  independently.
- The tile's rtl check rests on random cycles for 374 of 25,696 compare points, 35 bits of the second plane's
  product registers listed under [[retimed]] because the check no longer pairs their names (run tile-08).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| 833 ps at SS with 5% OCV, setup and hold, both modes | tile: setup +2.9 ps at SS, hold +9.0 ps at FF | tile-08, sign-off |
| | top: setup -6.0 ps at SS (two result chains into the collector miss), hold +1.8 ps at FF; the ECO of da9024b reads +29.7 / +3.1 ps in the flow, not yet signed off | top-11, sign-off |
| | flat across both levels: setup +5.0 ps at SS, hold +3.1 ps at FF (tiles as routed netlists) | top-11 layout, own check |
| setup uncertainty 25 ps, hold 8 ps; port budgets 375/333 ps, APB 2.0 ns | in the SDC of both modes; sign-off's sdc and constrained checks pass | tile-08, top-11 |
| latency at most 37 cycles, constant | 34 cycles in every bench run | bench (top-11) |
| throughput at least 0.99 | 1.00 | bench run workload (top-11) |
| tile utilization 60% | 59.9% of the routed tile's core | tile-08, own check |
| top utilization 52% | 52.0% of the routed top's core | top-11 layout, own check |
| outline: tile die at most 14,000 um2, top at most 262,000 um2, about 5:1 | tile 86.40 x 159.84 um (13,810.2 um2); top 1,111.10 x 232.74 um (258,598 um2), 4.8:1 | tile-08, top-11 |
| channels between tiles at most 12 um | 4.32 um | top-11 layout, own check |
| tile on M1 to M6, top on M1 to M7, M8 and M9 power only | met; sign-off's routing check passes at both levels | tile-08, top-11 |
| SLVT at most 35% of cells | tile 8.69%; top 0.07% | own check on the tile-08 and top-11 layouts |
| static IR drop 2% per rail (tile 0.5%, top 1.5%) | tile 0.23%; top 0.49% on VDD, 0.48% on VSS (SRAMs at 3 mW each, an estimate) | tile-08, top-11 |
| every arithmetic stage at least 70% of the period (routed tile) | lowest 83.1% | own check on the tile-08 layout |
| no pipeline register driving more than 24 sinks | 24 at most | own check on the tile-08 layout |
| scan: every chain shifts end to end | tile 4 chains, top 9 chains through the tiles, all pass | own check on the tile-08 and top-11 layouts |
| cells: tile about 47,000 (planned 28,000, corrected), top about 18,000 of its own | tile 46,526 synthesized, 51,259 placed; top 18,015 synthesized, 47,475 after the ECO (flow count, fill and taps aside) placed | tile-08, top-11 |
| power on the sustained workload | tile 6.65 mW; top 132 mW (tiles and SRAMs included) | tile-08, top-11 |
| models agree with the routed netlists (2 ps better, 15 ps worse at most) | at most 1.8 ps (tile) and 2.0 ps (top) better, 1.8 ps worse | handoff-01 |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (spec.rst), interface (interface.rst), design review, verification, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and the generator of the bench's cases |
| tb/ | self-checking top-level bench, four-state reset bench, simulation models of the SRAMs and the clock-gate cell |
| tests/ | generated cases (tests/cases/) and unit benches and checks (tests/unit/) |
| constraints/ | SDC of each level in the func and shift modes |
| flow/ | the Tcl flow of each level (setup, floorplan, power grid, placement, clock tree, routing, ECO, views) and the hand-off |
| signoff/ | sign-off configurations, the specification's limits and the project's own checks |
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
| `make own-checks` | every check that sign-off does not make (fan-out, stages, SLVT, floorplans, four-state reset, scan shift, flat timing); fails at the end if any failed |
| `make handoff`, `make handoff-check` | each level's hand-off into build/handoff/, and its read-back |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`make ci` runs, in order: the model's self-checks, the regeneration of the cases (byte-identical), the FP32 unit bench,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through placement (it stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply), the floorplan
and scan check of the placed tile, the equivalence of that netlist with the RTL, `signoff run --early` at both levels,
and the bad cases that each own check must fail. Its last line counts the steps passed and failed.
