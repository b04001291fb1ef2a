top-14: the top laid out again on the mended crossing RTL
=========================================================

Two reset faults of release 1.0 sat in the clk/pclk crossing of the top's RTL.

- A TABLE_CMD write that the APB master holds open through ``presetn`` was decoded again after the recovery as a new
  access and sent to the compute domain once more, with the reset TABLE_ROW (row 0 part 0). A commit overwrote that
  row, and a read loaded it into TABLE_DATA. The command took two quad slots.
- ``xfer_req`` kept its power-up value until the third ``pclk`` edge after ``presetn`` fell, or for as long as
  ``pclk`` was stopped. The compute domain, once out of its own reset, took a high value as a bank transfer with the
  unreset ``bank_master``: ``quad_ready`` rose with ``presetn`` low, and the bank after both resets could be 1.

The mend (commits 6807e49 and 59d4b3b) has three parts.

- The APB target notes whether a setup phase was seen during the reset and the recovery. An access that is in its
  access phase at its first decode without one was open when the reset came. It completes with ``apb_pslverr`` and
  does nothing.
- ``xfer_req`` is cleared asynchronously by the pclk domain's reset synchronizer.
- The compute side gives the APB domain copies of its acknowledge, readiness and bank (``xfer_ack``,
  ``crossing_ready``, ``crossing_bank``, and ``bank_request``), cleared asynchronously by the clk domain's
  synchronizer. The first version of the mend cleared ``compute_ready`` and ``bank_active`` themselves, which the clk
  domain also reads (``quad_ready``, ``prim_ready``, the table take, the SRAM address). A clear that falls at any time
  in the cycle would have reached those registers untimed, so the copies replaced it before any layout was judged.

Benches
-------

``make -f tools/crossing.mk crossing`` (116 runs, 23 s), on each RTL:

============================== ======================== ========================
case                           RTL of release 1.0       main
============================== ======================== ========================
commit held through presetn    fail at 40 of 41 phases  pass at 41
read held through presetn      fail at 40 of 41 phases  pass at 41
power-up, both clocks          fail 4 of 16 draws       pass 16
power-up, pclk stopped         fail 4 of 16 draws       pass 16
both power-ups from X          pass                     pass
total                          28 passed, 88 failed     116 passed
============================== ======================== ========================

At the 41st phase (6.0 cycles) the command is done before the reset reaches the logic and completes without error,
on either RTL. On release 1.0's RTL every failing command case completes without error, with two quad slots taken and
row 0 part 0 overwritten (commit) or loaded into TABLE_DATA (read). The runs from unknown values pass on both RTLs,
because an unknown ``bank_take`` leaves ``compute_ready`` as it is in simulation, so only the random draws show the
power-up fault.

The first draft of the bench failed the stopped-clock power-up on main for 2 of 16 draws. In each, the draw put the
pclk domain's synchronizer at 0 and ``xfer_req`` at 1. The silicon cannot hold that state, because the synchronizer's
0 holds the clear, but a simulator applies an asynchronous clear only at its edge. The bench now starts both
synchronizers at 1 and lets the resets fall 1 ps after time zero. The stopped-clock power-up of a synchronizer drawn
at 0 is not simulated as drawn, and the README lists this.

``make -f tools/bounds.mk bounds`` (20 s, 72,960 trials over 240 clock phases, with and without quads): CTRL 7 wait
states at rest, TABLE_CMD 8, during the bank reload after ``rst_n`` 12 (CTRL) and 11 (TABLE_CMD), recovery after
``rst_n`` alone at most 4.83 ``pclk`` cycles (5.66 with an access decoded at the reload's edge), ``presetn`` reaching
the logic in 2 edges and holding the target in 3. Each figure is checked against the bound that the interface gives.
With the bounds tightened (``+ctrl_wait_bound=6 +recovery_bound_pclk=4.5``) the bench fails and prints the trace.

The ten bench runs and the four-state run pass on main.

Layout
------

``make build-top`` at commit 74ba7f7 (the RTL of 59d4b3b; 19 minutes), with the tile of run tile-10:

================ ==================== ====================
stage            setup at SS          hold at FF
================ ==================== ====================
tree             +0.5 ps              +6.1 ps
global route     -29.7 ps             +7.2 ps
route            -103.0 ps            +5.6 ps
ECO              +10.7 ps             +5.4 ps
================ ==================== ====================

The worst path after routing is the west broadcast into tile 6 (``u_feeder.feed_bus_west[421]``). The ECO's repair
closed it with SLVT cells: 5,073 of 48,427 cells (10.5%) against 0.34% in release 1.0's top, under the 35% target.
The recovery paths from the synchronizers to the crossing's five flops have 655 ps of slack at SS and the removal
paths at least 14.7 ps at FF (flow figures). The own floorplan check finds
5,797 scan flops, the 9 listed asynchronous flops and no other flop without scan. With ``u_command.bank_request``
taken off its list, it fails and names that flop.

Sign-off
--------

The whole run at commit a994bc3, after the tile's run tile-10, with ``--record`` since the layout had moved the
figures::

    signoff run signoff/cps_top.toml -j 10 --record --out build/signoff/cps_top

    SIGNOFF PASS cps_top: 30 passed; not applicable: frozen, antenna, faults, record

It took 4 h 8 min (the routing check 14,301 s), beside CI's steps for part of it. It ran no check under the release
bars. The record check wrote 15 figures into runs/signoff.csv in place of run top-12's row and compared none.

=============================== ==================== ====================
figure                          clean-01 (1.0)       top-14
=============================== ==================== ====================
setup, func, SS                 +12.3 ps             +11.9 ps
hold, func, FF                  +2.1 ps              +5.4 ps
port skew (at most 41.65 ps)    31.6 ps              29.8 ps
clock edge at TT (at most 60)   43.7 ps              32.1 ps
IR drop, worst rail             0.49%                0.74%
power on the workload           131.9 mW             133.4 mW
synthesized cells, own          18,015               18,248
placed cells (flow count)       about 47,500         48,427
coverage, lines / branches      (passed)             99.1% / 98.4%
mutants, all / control          (passed)             27 of 30 / 19 of 20
=============================== ==================== ====================

drc ran on 538 of the die's 2,688 windows and left out 1,000,565 markers in 17 rules that stock blocks break too, as
the command does on ASAP7. lvs traced the GDS's metal and vias to the cells' pins (ASAP7 has no LVS deck), with the
SRAMs as LEF pins and the tiles not checked inside. The crossings check passed 12 of 12 with the copies named in the
configuration. The four surviving mutants of this draw all lie in the tiles: a term of the sample search's row select stuck at
1, a carry-save bit of the reciprocal's remainder tree stuck at 0, the occupancy enable stuck on, and a hold
register's load stuck at 1 (control draw).

Own checks
----------

``make own-checks`` on this layout and the tile of run tile-10 (own-14)::

    PASS  fanout            PASS fanout 24
    FAIL  stages            FAIL stages 41.2%     (run tile-10: edge_hold_right)
    PASS  vt-tile           PASS slvt 8.69%
    PASS  vt-top            PASS slvt 10.48%
    PASS  floorplan-tile
    PASS  floorplan-top
    PASS  xcheck            PASS xcheck 0
    PASS  scan-tile         PASS scan_shift tile chains=4
    PASS  scan-top          PASS scan_shift top chains=9
    PASS  flat-timing       slow setup +9.6 ps (u_feeder.feed_bus_east[688] into tile 7), fast hold +5.4 ps
    own checks: 9 passed, 1 failed

Not run: the hand-off of this layout, and any check under the release bars.
