top-01: the outline from the routed tile, and the feed points of the grid
==========================================================================

The top's floorplan had only been tried with a stub tile (72 x 100 um). We rebuilt it on the tile's views, first
from its placed database (a 70 um wide core, 72.1 x 180.9 um) and then from its routed hand-off views, once the
tile had been widened to 84 um. The script derives everything from the views and the netlist: the tile band is
as tall as a tile, the strips stay at 40.5 um (north) and 21.6 um (south), and the core is as wide as 52%
utilization of cells, memories and tiles needs::

    die 1080.000 x 216.540 um, core 1075.680 x 212.220 um, center 358.560 um, tile band 150.12 um
    cells 3119.2 um2, memories and tiles 115605.3 um2, utilization 52.0%

=====================  ==============  ===============  ===============
tile view              tile (um)       die (um)         outline
=====================  ==============  ===============  ===============
stub                   72.1 x 100.4    867.5 x 166.9    5.2 : 1
placed, 70 um core     72.1 x 180.9    948.7 x 247.3    3.8 : 1
routed, 84 um core     86.4 x 150.1    1080.0 x 216.5   5.0 : 1
=====================  ==============  ===============  ===============

With the real tile the center region is 359 um wide, twice the plan's 175 um. That is what 52% leaves over once
eight tiles and their 4.32 um channels take 717 um of the width at a 5:1 outline, and it puts the farthest tile's
pins some 500 um of wire from the launch registers. The figures shift by a micron or two each time the tile is
rebuilt (152.82 and then 150.12 um tall); the script follows without change.

The feed points sit on the M9 straps, and their pitch comes from a static IR estimate of VDD on the placed top
(``analyze_power_grid`` with the tile as an instance power, 3 mW a memory, the top's cells at an input activity
of 0.1). The tile's own power is known only from its sign-off run, so we took its routed database at the typical
corner with the same activity: 225 mW a tile, 1.85 W in all. We also tried 100 mW a tile.

================  ====================  ====================
feed pitch        drop, 225 mW a tile   drop, 100 mW a tile
================  ====================  ====================
10.8 um           0.84%                 0.50%
21.6 um           1.66%                 0.74%
32.4 um           2.63%                 1.17%
43.2 um           7.38%                 3.28%
================  ====================  ====================

The top's share of the drop is 1.5%, so the grid is fed on every strap every 10.8 um (2,000 points a net). These
points go to sign-off as ``[power] sources`` in ``signoff/cps_top.sources.toml``, which the power grid stage
writes. If the tile's sign-off power comes in near 100 mW, 21.6 um would do.
