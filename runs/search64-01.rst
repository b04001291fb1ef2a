search64-01: the bench at SEARCH_WIDTH = 64, and the short key array of the four-way join
=========================================================================================

At commit 1b4e178, in a fresh clone, ``make ci-search64`` took 22.7 s on 15 cores. Its own lines::

    search64 copy in build/ci/search64/rtl: 1 lines changed, SEARCH_WIDTH = 64 in 1, 0 edits asked
    FIGURE latency_cycles 34
    search64 copy in build/ci/search64-bad/rtl: 2 lines changed, SEARCH_WIDTH = 64 in 1, 1 edits asked
    bad case caught: 10 of 10 runs fail with the join's key array one part short

The ten runs at 64 (the simulator's wall time a run): workload 1.33 s, collide 0.56 s, sparse 0.29 s, tables
1.71 s, reset_clk 0.71 s, reset_apb 0.90 s, reset_both 0.49 s, apb_errors 1.15 s, special 1.70 s, random 1.33 s,
each ending ``BENCH PASS``.

The bad copy's second change, in the sample search's ``g_last_join`` block::

    <       automatic logic [JOINS-1:0][KEY_BITS-1:0]    key = srch_s2_key;
    >       automatic logic [JOINS-1:1][KEY_BITS-1:0]    key = srch_s2_key;

Its ten runs, with the count of failed checks from each log's last lines and the first result that differs:

=========== ============= ============================
run         checks failed first miss
=========== ============= ============================
workload    240           cycle 6870, quad 4
collide     66            cycle 1657, quad 1
sparse      13            cycle 2085, quad 0
tables      281           cycle 2839, quad 7
reset_clk   120           cycle 2898, quad 0
reset_apb   189           cycle 2899, quad 1
reset_both  58            cycle 2562, quad 0
apb_errors  102           cycle 2505, quad 9
special     817           cycle 5841, quad 120
random      84            cycle 6872, quad 6
=========== ============= ============================

The same edit at SEARCH_WIDTH = 32 (a copy of rtl/ with only that line changed, run by hand with
``make -k -f tools/bench.mk bench BENCH_RTL=...``) passed all ten runs with a latency of 34 cycles: the block is
not elaborated at 32, which is why no earlier CI step failed on it.
