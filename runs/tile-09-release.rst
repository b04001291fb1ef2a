tile-09: the tile's whole run under the release bars
===================================================

The tile's layout of run tile-08 (commit 26cf6f0, unchanged), judged again with the release bars: nothing may be
open, extra benches do not count, and every recorded figure must lie within 2% of runs/signoff.csv. It ran at commit
b0c4ac0, beside the top's run top-12, on 4 cores and into a folder of its own so that the top's run kept reading
run tile-08's report::

    signoff run signoff/cps_tile.toml -j 4 --release --out build/signoff/cps_tile_release

    SIGNOFF PASS cps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels

It took 58 min. The record check compared 14 figures with run tile-08's row and found each equal (setup +2.9 ps
at SS, hold +9.0 ps at FF in func and shift, 6.647 mW, 46,526 synthesized cells, die 13,810 um2, 34 cycles'
latency, throughput 1.00). IR drop read 0.179% on VDD and 0.233% on VSS again, coverage 99.7% of lines and 99.5% of
branches, and the mutants 29 of 30 and 19 of 20. The two survivors of this draw (the tile clock gate's test pin
inverted, a hold register's load stuck at 1) are of the kinds that the verification document gives as changing no
port value.
