tile-02: clock tree under the tile's clock gate
===============================================

The first tree was built from the port through the clock gate with the kit's full choice of buffers and a skew
bound of 25 ps. It came out ten levels deep, with 325 to 330 ps of latency, and the gate got its clock 244 ps
before the last register. The gate's enable is timed against that early clock, so the reset input, which the
constraints give 500 ps after the registers' mean arrival, missed by 114 ps::

    [WARNING CTS-0927] clk reaches a clock gate or divider 243.9 ps before its last register.
    rst_n (in) -> input850 -> _056773_ -> _083845_ (OR2x2) -> u_clock_gate.u_gate/ENA   -113.84 slack

Setup and hold repair could take 15 ps off that path, not more. We restricted the tree to large LVT buffers
(BUFx4f to BUFx24) and kept the clock wires estimated on M5. The tree then needs six levels below the gate, and
its latency fell by some 75 ps.

==========================  ============================  =========================
figure                      stock buffers                 large LVT buffers
==========================  ============================  =========================
latency, skew               325 to 330 ps, 4.4 ps         251 to 256 ps, 5.2 ps
setup WNS after repair      -98.3 ps (gate enable)        -25.6 ps (gate enable)
setup TNS after repair      -562 ps                       -25.7 ps
hold WNS after repair       +6.5 ps                       +7.4 ps
area, utilization           8,273 um2, 64%                8,201 um2, 63%
==========================  ============================  =========================

SLVT buffers in the tree gave a shorter tree (241 to 246 ps) but a worse enable path in a trial, and would count
against the SLVT share, so they were left out. What remains on the enable is a budget question, taken up in
tile-03.
