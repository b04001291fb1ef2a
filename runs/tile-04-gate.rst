tile-04: a stronger clock gate, and the tile on the newer RTL
=============================================================

The gate in the RTL is ICGx1 in RVT. At the root of an 8,000-register tree it drives a long net into the first
buffer, and its setup time at the slow corner is 60 to 70 ps. Trials of the tree stage from the same placement
(setup slack of the enable before repair, by placement estimates):

===================  ======================  ==================
gate                 gate setup, ps          enable slack, ps
===================  ======================  ==================
ICGx1, RVT           70.7                    -26.8
ICGx2, LVT           51.9                    -15.8
ICGx4, LVT           51.3                    -15.0
ICGx4, SLVT          41.9                    -27.1
ICGx8DC, LVT         83.3                    -52.6
===================  ======================  ==================

The SLVT gate had the least setup but its tree came out 20 ps deeper, and the DC gate has a far longer setup. The
clock tree stage now sizes the gate to ICGx2 in LVT before the tree is built, which is a change of size only and
keeps the gate's function and name.

The run went through the whole flow on the RTL as it stood then (8,247 registers, a shorter core of 538 rows),
so the figures mix the two changes. The enable stays the worst path through the tree stage and then meets once
the wires are extracted. The ECO stage found nothing to repair and left the layout as it was::

    eco: no setup, hold, slew or capacitance miss

=========  ===========  ==========  ==========  ==========  ===========
stage      setup WNS    setup TNS   hold WNS    SLVT share  area, um2
=========  ===========  ==========  ==========  ==========  ===========
place      -17.4 ps     -31.2 ps    (ideal)     8.6%        7,586
cts        -7.5 ps      -7.5 ps     +6.0 ps     13.2%       7,764
groute     -10.7 ps     -43.0 ps    +5.3 ps     13.2%       7,764
route      +3.5 ps      0           +3.9 ps     13.2%       7,764
eco        +3.5 ps      0           +3.9 ps     13.2%       7,764
=========  ===========  ==========  ==========  ==========  ===========

The enable still has only a few picoseconds in hand, so the reset budget remains the first thing to revisit at the
top. Not checked on this run: sign-off (tile-05 covers the layout built from the same scripts).
