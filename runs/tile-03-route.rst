tile-03: routing and ECO, and sign-off timing on that layout
============================================================

The tree of tile-02 went through global route (capacity cut by 0.45 on M2, 0.35 on M3 and 0.2 on M4 to M6),
detailed route on M2 to M6, fill of all three threshold voltages and the ECO stage. The router closed with no
violation and no antenna fault, and the ECO repaired 60 hold endpoints that extraction had pushed under the 6 ps
margin, then routed those changes again with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 170609 filler instances.
    eco timing: worst slack max -12.57, worst slack min 9.93

==================  ==============  ==============  ==============
figure              global route    detailed route  after ECO
==================  ==============  ==============  ==============
setup WNS           -27.4 ps        -12.6 ps        -12.6 ps
setup TNS           -55.0 ps        -12.6 ps        -12.6 ps
hold WNS            +3.5 ps         +2.2 ps         +9.9 ps
router violations   \-              0               0
area                8,201 um2       8,201 um2       8,254 um2
==================  ==============  ==============  ==============

``signoff run --only timing`` on the ECO's DEF agreed to 0.5 ps: ``setup/func/SS: -0.012104 ns, rst_n to
u_clock_gate.u_gate/ENA; 1 of 17375 endpoints miss``. Hold, slew, capacitance, parasitics and corners passed in
both modes.

The one miss is the clock gate's enable from ``rst_n``. The port gets 500 ps after the registers' mean clock
arrival, and the gate takes its clock about 200 ps earlier than the registers, so only 308 - 200 = 108 ps are left
for the input buffer, the OR gate and the gate's own setup of 60 to 70 ps. The ECO cannot mend that. We took the
two parts that lie in the layout: a stronger LVT gate (tile-04), and a note to the top that a reset copy
registered near each tile would let the tile's ``rst_n`` budget fall below 450 ps.
