tile-10: the stage check on every register, and the tile's whole run on the rebuilt layout
=======================================================================================

The own stage check placed a register in a stage only by a leaf name of the form ``<unit>_s<N>_`` and passed over
every other register without a word. Three register groups of the edge unit break that rule, so their stages were
never measured: ``edge_origin`` (the accumulator of E at the coarse pixel's origin), ``edge_hold_right`` and
``edge_hold_diagonal`` (the two steps). Since commit aa1f59e the check measures these three as stages of their own,
lists the hold, delay-line and select registers of the arithmetic units by name and only shows their worst paths,
and fails on any register that is in no stage and no listed group.

The tile was rebuilt from the released RTL on a new machine with ``make build-tile`` (4 minutes). Its eco.def is
byte-identical to run clean-01's (sha256 02bec6bd...). The check on it, ``make own-stages``, at commit aa1f59e::

    registers: 4274 in stages, 1325 held or control, shown only
    stage edge_hold_diagonal  708.0 ps  85.0%  u_edge.edge_hold_diagonal[0][22] from u_edge.edge_select_down[0]
    stage edge_hold_right     343.0 ps  41.2%  u_edge.edge_hold_right[0][14] from u_capture.cap_beat1_n[350]
    stage edge_origin         712.3 ps  85.5%  u_edge.edge_origin[1][0][29] from u_edge...u_origin_diagonal.load[0]
    stage srch_s2             692.3 ps  83.1%  u_search.srch_s2_x[5] from u_search.srch_s1_half[4]
    arithmetic stages 27 (units: fmul fadd rcp pln srch edge mean pos drv), under 70%: 1
    FAIL stages 41.2%

=================== ============== ==============
stage               before         after
=================== ============== ==============
edge_origin         not measured   85.5%
edge_hold_diagonal  not measured   85.0%
edge_hold_right     not measured   41.2%
lowest figure       83.1%          41.2%
=================== ============== ==============

``edge_hold_right`` misses the 70% target. Its register holds the edge's A coefficient shifted by 4 plus the coarse
pixel's width exponent, chosen by the one-hot ``edge_select_right`` lines, so the stage is a select behind the capture
register with no adder in it. The diagonal step beside it holds the subtraction ``down - right`` and fills 85.0%.
The released tile is kept as it is, since any fix changes its base layers. The miss is listed in signoff/pending
and in the README.

The bad case tests/cases/checks/stages_unplaced_case.v (an edge-unit register named ``edge_total``) makes the check
fail as unmeasured and name the register (``tests/unit/test_checks.sh``: ``ok stages_unplaced: FAIL stages
unmeasured``).

The tile's whole run on the rebuilt layout, at commit 9d2c993::

    signoff run signoff/cps_tile.toml -j 6 --out build/signoff/cps_tile

    SIGNOFF PASS cps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

It took 71 minutes beside the top's build and ran no check under the release bars. The record check held 16
figures within 2% of runs/signoff.csv (setup +2.9 ps at SS, hold +9.0 ps at FF, 6.647 mW). Coverage read 99.7% of
lines and 99.5% of branches, the mutants 29 of 30 and 19 of 20 (the survivors: the clock gate's test pin inverted,
a hold register's load stuck at 1, both of the kinds that change no port value). drc ran on 36 of the die's 144
windows and left out 14,044 markers in 11 rules that stock blocks break too, as the command does on ASAP7. IR drop
read 0.233% at most.
