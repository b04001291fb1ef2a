# mildenhall-cps

mildenhall-cps is the coarse-pixel attribute setup block of a GPU's variable-rate-shading pixel front end. It takes
one coarse quad a cycle from the rasterizer, finds an evaluation position in each of its four coarse pixels (the mean
of the covered samples, or the nearest covered sample when the mean falls outside the primitive), evaluates the
primitive's 1/w and barycentric planes there in FP32, divides by 1/w and returns perspective-correct barycentrics with
their coarse derivatives to the shader dispatcher, a fixed 34 cycles later. It is built on ASAP7 at 1.2 GHz as eight
hardened tiles (`cps_tile`) and a top level (`cps_top`) with eight SRAMs.

![routed cps_top, 1,111.1 x 232.7 um: eight tiles in a row, the SRAMs, feeder and collector in the center, the broadcast buses in the north strip and the result chains in the south strip (layout of the ECO of commit 9275e27, signed off in run clean-01; picture made by flow/cps_top/picture.tcl)](doc/cps_top.png)

The routed tile, 86.4 x 159.8 um (run tile-08, picture made by flow/cps_tile/picture.tcl), is in doc/cps_tile.png.

## Status

Sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts as signed off. The figures below come
from run clean-01: `make clean-signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit ad8fab4 with an empty build
folder, which rebuilt both levels from the RTL, ran the sign-off command under the release bars at both levels and
ran every own check (record in runs/clean-01-release.rst). Both layouts came out byte-identical to the ones judged
before (the tile's eco.def of run tile-08, the top's of run top-13, the ECO of commit 9275e27). Records are in runs/.

**The design is signed off, and released as 1.0 at commit ad8fab4** (doc/release.rst). In run clean-01 `cps_tile`
has SIGNOFF PASS with 28 checks and `cps_top` SIGNOFF PASS with 31 checks, both under the release bars, and
the own checks passed 10 of 10. The commits after ad8fab4 add records, documents and a test of the flow only.

Closed:

- The specification, interface, design review, reference model and the ten-run bench. Coverage (tile 99.7% of lines
  and 99.5% of branches), mutants and the bench run in CI at both levels. The RTL is frozen at ea2ca32.
- Both outlines are sized for the cells that the routed designs hold (the specification's Floorplan section): tile
  die 13,810.2 um2 (goal at most 14,000), top die 258,598 um2 (goal at most 262,000). Both floorplan checks pass on
  the final layouts: tile 59.9%, top 52.0% (run clean-01).
- `cps_tile`: SIGNOFF PASS under the release bars, 28 checks, every recorded figure within 2% of runs/signoff.csv
  (run clean-01; before it tile-08 and tile-09).
- `cps_top`: SIGNOFF PASS under the release bars, 31 checks, with the SRAMs as outline-only black boxes (run
  clean-01). The clock misses of run top-12 are closed by the ECO of 9275e27.
- Every own check passes in `make own-checks` (run clean-01): fan-out, stages, SLVT at both levels, both floorplans,
  four-state reset, scan shift at both levels, flat timing (+9.6 ps setup at SS, +3.0 ps hold at FF).
- `make handoff` writes each level's hand-off (GDS, LEF, Liberty at SS, TT and FF with named operating conditions,
  netlists with and without supply pins, SPEF, each mode's SDC, manifest), and `make handoff-check` reads both back
  and holds each model's port timing to its routed netlist's (runs handoff-01 to handoff-04; handoff-04 at the
  release commit). The integration notes are in doc/integration.rst.
- The floorplan stages of both levels stop on constraints that match nothing in either of the timer's forms
  (flow/common/unmatched.tcl, with a bad case in tests/unit/test_checks.sh).
- CI (`.ci/run` on a fresh clone with an empty HOME) passed 11 of 11 on 5940898 in 19 min 37 s, niced beside the
  top's sign-off run.

Open:

- `make signoff` gave all five parts PASS in run clean-01, but the target then exited 1 on its own count of the parts
  (a grep that finds nothing returned 1 under pipefail); the count is fixed in signoff.mk and was checked on passing
  and failing part status files, not by another whole run.
- The ECO's step that takes a collector delay buffer out again when its leaf ends more than 30 ps after the mean
  has not acted in a flow run (no leaf went past it). `make test-eco-takeout` runs it on the final database with a
  20 ps cap: it took out 5 buffers, put their registers back on the upstream leaves, and caught a bad take-out
  (run eco-takeout-01); the routing of such a change is not exercised.
- runs/signoff.csv holds the top's figures of run top-12 (the ECO of da9024b), which run clean-01's release bars
  compared within 2%: setup there is +22.6 ps against +12.3 ps now (the bar is 2% of the period, 16.7 ps). The
  file has not been recorded again on the released layout.
- Every figure that involves the SRAMs rests on their typical-only view derated by 10%, and is an estimate.
- The tile's rtl check rests on random cycles for 374 of 25,696 compare points, 35 bits of the second plane's
  product registers listed under [[retimed]] because the check no longer pairs their names (run clean-01).
- Surviving mutants of the kinds that the verification document lists (changing no port value) are not killed by
  any test; each draw shows a few.
- The GDS of each level differs from build to build in the library's and structures' time stamps only (compared
  record by record between run clean-01 and the build of run top-13); their geometry is equal.

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| 833 ps at SS with 5% OCV, setup and hold, both modes | tile: setup +2.9 ps at SS, hold +9.0 ps at FF | clean-01 |
| | top: setup +12.3 ps at SS (east broadcast into tile 7), hold +2.1 ps at FF | clean-01 |
| | flat across both levels: setup +9.6 ps at SS, hold +3.0 ps at FF (tiles as routed netlists) | clean-01 |
| port skew at most 5% of the period | top 31.6 ps of 41.65; tile 7.1 ps | clean-01, tile-08 |
| clock edge at most 60 ps at TT | top 43.7 ps | clean-01 |
| setup uncertainty 25 ps, hold 8 ps; port budgets 375/333 ps, APB 2.0 ns | in the SDC of both modes; sign-off's sdc and constrained checks pass | clean-01 |
| latency at most 37 cycles, constant | 34 cycles in every bench run | clean-01 |
| throughput at least 0.99 | 1.00 | clean-01 (workload) |
| tile utilization 60% | 59.9% of the routed tile's core | clean-01 (own check) |
| top utilization 52% | 52.0% of the routed top's core | clean-01 (own check) |
| outline: tile die at most 14,000 um2, top at most 262,000 um2, about 5:1 | tile 86.40 x 159.84 um (13,810.2 um2); top 1,111.10 x 232.74 um (258,598 um2), 4.8:1 | clean-01 |
| channels between tiles at most 12 um | 4.32 um | clean-01 |
| tile on M1 to M6, top on M1 to M7, M8 and M9 power only | met; sign-off's routing check passes at both levels | clean-01 |
| SLVT at most 35% of cells | tile 8.69%; top 0.34% | clean-01 |
| static IR drop 2% per rail (tile 0.5%, top 1.5%) | tile 0.18% on VDD, 0.23% on VSS; top 0.49% on VDD, 0.48% on VSS (SRAMs at 3 mW each, an estimate) | tile-08, clean-01 |
| every arithmetic stage at least 70% of the period (routed tile) | lowest 83.1% | clean-01 |
| no pipeline register driving more than 24 sinks | 24 at most | clean-01 |
| scan: every chain shifts end to end | tile 4 chains, top 9 chains through the tiles, all pass | clean-01 |
| cells: tile about 47,000 (planned 28,000, corrected), top about 18,000 of its own | tile 46,526 synthesized, 51,259 placed; top 18,015 synthesized, about 47,500 after the ECO (flow count, fill and taps aside) | clean-01, tile-08, top-12 |
| power on the sustained workload | tile 6.65 mW; top 131.9 mW (tiles and SRAMs included) | clean-01 |
| models agree with the routed netlists (2 ps better, 15 ps worse at most) | at most 1.8 ps (tile) and 1.99 ps (top) better, 1.8 ps worse | handoff-03, handoff-04 |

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
| `make signoff` | every level to GDS, then the sign-off command and the own checks, overlapped where independent; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make clean-signoff` | `make signoff` on a fresh clone of HEAD beside the checkout, with an empty build folder |
| `make test-eco-takeout` | the top ECO's take-out step acted on the final top database with a lower cap, and a bad take-out that it must catch |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`make ci` runs, in order: the model's self-checks, the regeneration of the cases (byte-identical), the FP32 unit bench,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through placement (it stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply), the floorplan
and scan check of the placed tile, the equivalence of that netlist with the RTL, `signoff run --early` at both levels,
and the bad cases that each own check must fail. Its last line counts the steps passed and failed.
