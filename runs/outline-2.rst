Outline attempt 2: a start utilization raised by what was freed
================================================================

Attempt 1 (Outline attempt 1: fewer inserted cells) took 5.4 points off the
tile's core and 6.3 off the center's at the clock tree, with the delay cells
that it tried on the way. This attempt spent that space on narrower blocks:
the start utilization after the scan swap went from 68% to 73%, so that the
blocks reached about the clock-tree utilization of layout-4 (82%) again.

Run
---

Run C is run B of attempt 1 (scan chains by clock gate, delay cells for hold
repair) with ``block_utilization`` at 0.73 and the global router's layer
adjustments at 0.25 on M2 and M3 and 0.15 above. It stopped at the route
stage, which judges a layout at global route.

========== =================== ================== ==================
figure     layout-4            C, tile            C, center
========== =================== ================== ==================
width      163.9 / 200.2 um    153.6 um           186.4 um
after scan 68.3% / 67.9%       72.9%              72.9%
swap
placed     74.3% / 73.5%       77.5%              77.6%
clock tree 82.0% / 82.3%       81.6%              80.5%
global     \-                  82.4%              81.0%
route
setup WNS  \-                  -3.4 ps            +4.4 ps
(route)
setup TNS  \-                  -18.7 ps           0
(route)
hold       \-                  +10.1 ps           +9.1 ps
(route)
overflow   1,654 / 2,908       141                176
========== =================== ================== ==================

The layout-4 column gives the tile and the center. Its overflow is that of
the global route before detailed routing, since layout-4 has no separate
route stage. Setup and hold are the flow's figures at SS and FF on global
routes.

Inserted cells at global route:

================ =========== ===========
kind             C, tile     C, center
================ =========== ===========
hold buffers     3,561       4,124
repair buffers   7,432       6,862
repair remaps    1,560       923
clock buffers    1,329       1,255
port buffers     66          35
taps             1,491       1,640
================ =========== ===========

The row would be 5.4 + 8 x 153.6 + 186.4 + 8 x 5.4 = 1,463.6 um long, 16.9
times its height.

Judgment
--------

The layouts route globally with little overflow and timing within 4 ps of
closure, so the flow could take them further. They were not taken further,
and the attempt is not carried into the design, for two reasons. The
requirements start a tile's utilization at 68%, and 73% misses that target
in order to narrow the miss of another. And the row would still be 16.9
times its height, against about 14. The run also used the delay cells for
hold repair, which the design later dropped (Outline attempt 1), so its
hold buffers are fewer than the design's would be at this width.
