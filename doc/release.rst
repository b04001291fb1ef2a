Release 1.0
===========

Release 1.0 of mildenhall-cps is commit ad8fab4 (ad8fab49428fa53dc0999981f41a29fd3492c6f8). Its design, constraints
and flow are the ones signed off in run clean-01: ``make clean-signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
that commit, with an empty build folder, which rebuilt both levels from the RTL and ran the sign-off command under the
release bars at both levels and every own check, in one run. Later commits add records and documents (this note,
runs/, the README, the integration notes), a test of the flow (``make test-eco-takeout``, a new target in
flow/cps_top/rules.mk that no other target uses) and a fix to ``make signoff``'s count of its parts (see Open); no
RTL, constraint, flow script or sign-off configuration has changed since.

Sign-off
--------

Run clean-01 (record runs/clean-01-release.rst), all at commit ad8fab4:

========== ============================================================ =====================================
level      verdict under ``signoff run --release``                       main figures
========== ============================================================ =====================================
cps_tile   SIGNOFF PASS, 28 checks (N/A: frozen, macros, antenna,       setup +2.9 ps SS, hold +9.0 ps FF,
           rebuilt, levels, faults)                                      6.65 mW, die 13,810.2 um2
cps_top    SIGNOFF PASS, 31 checks (N/A: frozen, antenna, faults)       setup +12.3 ps SS, hold +2.1 ps FF,
                                                                         port skew 31.6 ps, TT clock edge
                                                                         43.7 ps, IR 0.49% / 0.48%, 131.9 mW,
                                                                         die 258,598 um2
own checks 10 of 10 passed                                               flat +9.6 ps setup SS, +3.0 ps hold FF
========== ============================================================ =====================================

Nothing is open in either level's sign-off: the pending lists are empty. Both layouts are byte-identical (DEF) to
those of runs tile-08 and top-13.

What is delivered
-----------------

``make handoff`` at the release commit writes, for ``cps_tile`` and ``cps_top``, one folder a level under
build/handoff/ (the integration notes list them): GDS (the top's with each tile's GDS merged in and the SRAMs as
outline-only cells), LEF, Liberty at SS, TT and FF with their operating conditions named, the netlist with and
without supply pins, SPEF at each corner, the SDC of the func and shift modes as the timer writes it, and a manifest
of every file with its size and SHA-256, the commit and the run. Run handoff-04 built them in the clean run's folder
and read them back (``make handoff-check``: 2 passed). Beside the views:

- the RTL (rtl/), the interface document and the specification, with the reference model and the bench;
- the integration notes (doc/integration.rst): placement, pins, supply and IR drop, clocks and resets, port budgets,
  scan, routing layers and the SRAMs;
- the constraints of both levels and modes (constraints/), the flow (flow/) and the tools' make include and
  synthesis script (tools/).

Closed
------

- Function: the specification's bench (34 cycles' constant latency, throughput 1.00), coverage, mutants, gate-level
  simulation and equivalence at both levels (clean-01; CI runs the bench, coverage and mutants on every landing).
- Timing at 833 ps at SS and FF with 5% OCV in the func and shift modes, clocks, electrical rules, drc, lvs,
  routing, IR drop and power at both levels (clean-01).
- Floorplans: tile 59.9%, top 52.0%, channels 4.32 um; SLVT 8.69% and 0.34%; fan-out, stages, scan shift, four-state
  reset and flat timing (own checks, clean-01).
- Hand-off views and their read-back (handoff-04), and the integration notes.
- CI: 11 of 11 in 19 min 37 s on 5940898.

Open
----

- ``make signoff`` ran all five parts to PASS in clean-01 and then exited 1 on its own count of the parts (a grep that
  found nothing returned 1 under pipefail). Fixed after the release commit; the fix has not had a whole run.
- runs/signoff.csv holds the top's row of run top-12; clean-01's release bars held every figure within 2% of it
  (setup +12.3 ps against +22.6 ps, bar 16.7 ps). It was not recorded again.
- The SRAMs have only a typical view derated by 10%: every figure that involves them is an estimate, and their
  layouts come with the memories at integration.
- The ECO's take-out step has not acted in a flow run; a test acts it on the final database (eco-takeout-01).
- The tile's rtl check rests on random cycles for 374 of 25,696 compare points; surviving mutants of the kinds that
  change no port value are listed in the verification document.

Runs behind the figures
-----------------------

============================== =========================================================
run                            figures
============================== =========================================================
clean-01                       both verdicts, slack, clocks, power, IR, own checks
tile-08, tile-09               the tile's IR drop and port skew (same layout)
top-12                         the record row in runs/signoff.csv
handoff-04 (and handoff-03)    the models against the routed netlists
eco-takeout-01                 the ECO's take-out step
============================== =========================================================

Faults found after the release
------------------------------

These are in release 1.0 and are mended on main, where the top is laid out again. Release 1.1 does not exist yet.

- A TABLE_CMD write that the APB master holds open through ``presetn`` is done a second time after the recovery,
  against the reset TABLE_ROW: a commit overwrites row 0 part 0, and a read loads it into TABLE_DATA. Mended in
  commit 6807e49.
- At power-up the compute domain can take the APB side's unreset request as a bank transfer before ``presetn`` has
  cleared it: ``quad_ready`` rises with ``presetn`` low, and the bank after both resets can be 1. Mended in commits
  6807e49 and 59d4b3b.
- The own stage check never measured three register groups of the edge unit. Measured now, ``edge_hold_right`` fills
  41.2% of the period, under the 70% target (run tile-10). The tile is unchanged.
