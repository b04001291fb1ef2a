# mildenhall-cps

mildenhall-cps is the coarse-pixel attribute setup block of a GPU's variable-rate-shading pixel front end. It takes
one coarse quad a cycle from the rasterizer, finds an evaluation position in each of its four coarse pixels (the mean
of the covered samples, or the nearest covered sample when the mean falls outside the primitive), evaluates the
primitive's 1/w and barycentric planes there in FP32, divides by 1/w and returns perspective-correct barycentrics with
their coarse derivatives to the shader dispatcher, a fixed 34 cycles later. It is built on ASAP7 at 1.2 GHz as eight
hardened tiles (`cps_tile`) and a top level (`cps_top`) with eight SRAMs.

![routed cps_top, 1,111.1 x 232.7 um: eight tiles in a row, the SRAMs, feeder and collector in the center, the broadcast buses in the north strip and the result chains in the south strip (layout of run top-14 on main; picture made by flow/cps_top/picture.tcl)](doc/cps_top.png)

The routed tile, 86.4 x 159.8 um (run tile-08, picture made by flow/cps_tile/picture.tcl), is in doc/cps_tile.png.

## Status

Sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts as signed off. Release 1.0 is commit
ad8fab4 (doc/release.rst), signed off at both levels under the release bars in run clean-01; it rebuilds from its own
commit (`git checkout ad8fab4`, then `make signoff`). On main the top's RTL differs from release 1.0 in the clk/pclk
crossing's resets, and the top is laid out from it by the same flow and ECO scripts. The tile's RTL and layout are
release 1.0's. The figures below come from runs tile-10, top-14 and own-14 on commit a994bc3 (records in runs/);
RTL, constraints and flow are the same at the head of main. The bench at `SEARCH_WIDTH` = 64 is run search64-01 on
commit 1b4e178.

Closed:

- `cps_tile`: SIGNOFF PASS, 28 checks (run tile-10). The same layout passed under the release bars in run clean-01.
- `cps_top`: SIGNOFF PASS, 30 checks, with the SRAMs as outline-only black boxes (run top-14, with `--record`; not
  under the release bars). runs/signoff.csv holds its figures.
- Own checks other than stages pass (run own-14): fan-out 24, SLVT (tile 8.69%, top 10.48%), both floorplans (tile
  59.9%, top 52.0%) and scan targets, four-state reset, scan shift at both levels, flat timing (+9.6 ps setup at SS,
  +5.4 ps hold at FF).
- The specification, interface, design review, reference model and the ten-run bench. Coverage (tile 99.7% of lines
  and 99.5% of branches), mutants and the bench run in CI at both levels.
- The bench at `SEARCH_WIDTH` = 64, the package parameter's other supported value: its ten runs pass against the same
  cases, and a copy whose four-way join declares its key array one part short fails all ten (run search64-01). CI
  runs both (step search64).
- The crossing at its resets: a table command that the APB master holds open through `presetn` completes with an
  error and is not done again, and neither domain acts on the other's power-up state. The crossing bench passes 116
  of 116 runs, and the bounds bench holds the interface's wait and recovery bounds over 240 clock phases (record
  top-14-crossing). Both run in CI.
- The interface and specification state the design's behaviour at resets, in the crossing and at other `pclk`
  periods (wait bounds, recovery time, power-up order, the bank when both resets fall close together).
- The own stage check places every register of the tile in a stage or a listed group, or fails (bad case in
  tests/unit/test_checks.sh).
- Both outlines are sized for the cells that the routed designs hold: tile die 13,810.2 um2 (goal at most 14,000),
  top die 258,598 um2 (goal at most 262,000).
- `make handoff` and `make handoff-check` write and read back each level's hand-off (runs handoff-01 to handoff-04;
  handoff-04 at the release commit). The integration notes are in doc/integration.rst.
- CI (`.ci/run` on a fresh clone with an empty HOME) passed on commit 5b01d5a, 13 of 13 steps, in 817 s.

Open:

- The own stage check fails on the routed tile: `edge_hold_right` fills 41.2% of the period, under the 70% target
  (run tile-10). The register holds the edge's shifted coefficient, a select without an adder. The tile is kept as
  released, since a fix changes its base layers; the miss stands in signoff/pending under the key `stages`.
- The top layout of run top-14 has had no run under the release bars, and no hand-off has been built from it. The
  hand-off views and the integration notes' figures are of release 1.0's layout (runs clean-01, handoff-04).
- No bench puts `rst_n` against a CTRL or TABLE_CMD access in progress, or a second `presetn` against an access that
  started during a recovery. The interface's statements on both rest on the handshake's steps (verification document,
  section "Crossing benches").
- The crossing bench's random power-ups start both reset synchronizers at 1, because the simulator draws a start
  state without the clears that a synchronizer drawn at 0 would hold, and applies an asynchronous clear only at its
  edge. The stopped-clock power-up of a synchronizer drawn at 0 is therefore not simulated as drawn.
- `make signoff`'s count of its parts was fixed after run clean-01 and checked on status files, not by a whole run.
- The ECO's step that takes a collector delay buffer out again has not acted in a flow run; `make test-eco-takeout`
  acts it on the final database with a lower cap (run eco-takeout-01), without routing the change.
- Every figure that involves the SRAMs rests on their typical-only view derated by 10%, and is an estimate.
- The tile's rtl check rests on random cycles for 374 of 25,696 compare points (35 product-register bits under
  [[retimed]]).
- At `SEARCH_WIDTH` = 64 only the ten bench runs are made: no coverage figure, no mutant draw (the draws are made at
  32 and miss the sample search's blocks for 64), no synthesis or layout.
- Surviving mutants of the kinds that the verification document lists (changing no port value) are not killed by
  any test; each draw shows a few.
- The GDS of each level differs from build to build in the library's and structures' time stamps only.

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| 833 ps at SS with 5% OCV, setup and hold, both modes | tile: setup +2.9 ps at SS, hold +9.0 ps at FF | clean-01 |
| | top: setup +11.9 ps at SS, hold +5.4 ps at FF | top-14 |
| | flat across both levels: setup +9.6 ps at SS, hold +5.4 ps at FF (tiles as routed netlists) | own-14 |
| port skew at most 5% of the period | top 29.8 ps of 41.65; tile 7.1 ps | top-14, tile-10 |
| clock edge at most 60 ps at TT | top 32.1 ps | top-14 |
| setup uncertainty 25 ps, hold 8 ps; port budgets 375/333 ps, APB 2.0 ns | in the SDC of both modes; sign-off's sdc and constrained checks pass | top-14, tile-10 |
| latency at most 37 cycles, constant | 34 cycles in every bench run | top-14 |
| throughput at least 0.99 | 1.00 | top-14 (workload) |
| tile utilization 60% | 59.9% of the routed tile's core | own-14 |
| top utilization 52% | 52.0% of the routed top's core | own-14 |
| outline: tile die at most 14,000 um2, top at most 262,000 um2, about 5:1 | tile 86.40 x 159.84 um (13,810.2 um2); top 1,111.10 x 232.74 um (258,598 um2), 4.8:1 | tile-10, top-14 |
| channels between tiles at most 12 um | 4.32 um | own-14 |
| tile on M1 to M6, top on M1 to M7, M8 and M9 power only | met; sign-off's routing check passes at both levels | tile-10, top-14 |
| SLVT at most 35% of cells | tile 8.69%; top 10.48% | own-14 |
| static IR drop 2% per rail (tile 0.5%, top 1.5%) | tile 0.23% on the worse rail; top 0.74% on the worse rail (SRAMs at 3 mW each, an estimate) | tile-10, top-14 |
| every arithmetic stage at least 70% of the period (routed tile) | **missed**: lowest 41.2% (edge_hold_right); every other stage 83.1% or more | tile-10 |
| no pipeline register driving more than 24 sinks | 24 at most | own-14 |
| scan: every chain shifts end to end | tile 4 chains, top 9 chains through the tiles, all pass | own-14 |
| cells: tile about 47,000 (planned 28,000, corrected), top about 18,000 of its own | tile 46,526 synthesized, 51,259 placed; top 18,248 synthesized, 48,427 after the ECO (flow count, fill and taps aside) | tile-10, top-14 |
| power on the sustained workload | tile 6.65 mW; top 133.4 mW (tiles and SRAMs included) | tile-10, top-14 |
| models agree with the routed netlists (2 ps better, 15 ps worse at most) | at most 1.8 ps (tile) and 1.99 ps (top) better, 1.8 ps worse, on release 1.0's layout | handoff-03, handoff-04 |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (spec.rst), interface (interface.rst), design review, verification, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and the generator of the bench's cases |
| tb/ | self-checking top-level bench, four-state reset bench, crossing and bounds benches, simulation models of the SRAMs and the clock-gate cell |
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
| `make bench-search64` | the ten bench runs in the simulator on a copy of the RTL with `SEARCH_WIDTH` = 64 |
| `make place-tile` | tile from RTL through synthesis, floorplan, scan, power grid and placement |
| `make route-tile eco-tile views-tile gds-tile` | tile clock tree, routing, ECO, hand-off views and GDS |
| `make place-top`, `make route-top`, `make eco-top` | the top on the tile's views |
| `make gds-top views-top picture-top` | the top's GDS, hand-off views and picture |
| `make own-checks` | every check that sign-off does not make (fan-out, stages, SLVT, floorplans, four-state reset, scan shift, flat timing); fails at the end if any failed |
| `make handoff`, `make handoff-check` | each level's hand-off into build/handoff/, and its read-back |
| `make signoff` | every level to GDS, then the sign-off command and the own checks, overlapped where independent; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make clean-signoff` | `make signoff` on a fresh clone of HEAD beside the checkout, with an empty build folder |
| `make test-eco-takeout` | the top ECO's take-out step acted on the final top database with a lower cap, and a bad take-out that it must catch |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`make ci` runs, in order: the model's self-checks, the regeneration of the cases (byte-identical), the FP32 unit bench,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the ten bench runs at `SEARCH_WIDTH` = 64 and their bad case, the crossing and bounds benches, the tile's flow through placement (it stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply), the floorplan
and scan check of the placed tile, the equivalence of that netlist with the RTL, `signoff run --early` at both levels,
and the bad cases that each own check must fail. Its last line counts the steps passed and failed.
