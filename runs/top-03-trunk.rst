top-03: the clock trunk, its balance against the tiles, and the memories on the register tree
============================================================================================

The clock enters at the north edge's middle. A root buffer there drives a trunk head and a register head side by
side. The trunk head sends the clock west and east along the foot of the north strip through BUFx24 repeaters at
most 120 um apart, to a balanced branch on each side: a buffer at the mean of the side's four clock pins drives two
buffers, each at the mean of two pins, which drive the pins themselves. Every tile pin of a side is thus as far from
the side's first branch buffer as any other. The register head's net is the tap of the tree that the tree builder
makes for the top's 5,471 registers, and pclk gets its own small tree from its port.

Balance means that a tile's registers, one trunk delay and one insertion delay behind the port, are clocked with
the top's registers. The insertion delay comes from the tile's slow view (its ``max_clock_tree_path`` arc, at the
slew that the trunk gives): 247 to 251 ps. Delay buffers of about 31 ps go ahead of whichever head is early until
the two agree within 16 ps. The balance is taken at the tree, again on the global routes, and again on extracted
parasitics in the ECO stage, because the trunk's wires read slower at each step::

    balance: trunk 385.9 ps, tile insertion 247.9 ps, registers 643.8 ps, difference -10.0 ps   (tree)
    balance: trunk 462.5 ps, tile insertion 251.9 ps, registers 714.0 ps, difference 0.5 ps     (global route)
    balance: trunk 438.4 ps, tile insertion 247.1 ps, registers 692.5 ps, difference -7.0 ps    (extracted)

Three faults turned up on the way:

- The tree builder gives macros a tree of their own. So the memories' clock pins leave the clock while the trees
  are built. Hung on the nearest leaf afterwards, two table memories 40 to 60 um from any register loaded their
  leaves so much that the launch registers beside them saw 123 ps edges and came 60 ps late. Each memory now gets
  a leaf buffer of its own beside its pin, driven from the level above the nearest leaf.
- The launch registers' fence was exclusive, so no leaf buffer could stand inside it. It is inclusive now.
- On the global routes the trunk read 587 ps to the farthest tile against 394 ps at the tree. Clock nets now keep
  to M6 and M7, which took it to 471 ps. The trunk's nets also get twice the spacing; twice the width as well only
  added capacitance.

The trunk is still the longest part of the clock: the top's registers now sit some 700 ps behind the port, and
5% derating on two separate paths of that length costs about 60 ps of every path between a tile and the top.
