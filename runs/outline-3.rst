Outline attempt 3: the highest start utilization that routes
=============================================================

A row of about 14 times its height (1,210 um) leaves 1,161 um for eight
tiles and the center. The block widths scale with the inverse of the start
utilization, so the row reaches 14.2 times at about 88.5% after the scan
swap, and the flow adds 8 to 10 points after that. This attempt looked for
the highest start utilization that still routes globally without overflow
and with timing met, on the flow of attempt 1's run B (scan chains by clock
gate, delay cells for hold repair) and the global router's layer
adjustments of the design (0.25 on M2 and M3, 0.10 on M4 and M6, 0.15 on
M5 and M7). Each run stopped at the route stage.

Runs
----

============== ========== ========== ========== ========== ========== ==========
figure         D, tile    D, center  E, tile    E, center  F, tile    F, center
============== ========== ========== ========== ========== ========== ==========
start          76%        76%        80%        80%        84%        84%
width          148.4 um   179.5 um   139.8 um   170.9 um   132.8 um   162.2 um
after scan     75.5%      75.7%      80.1%      79.5%      84.3%      83.8%
swap
placed         81.7%      83.5%      85.0%      84.0%      89.0%      88.7%
clock tree     84.6%      83.3%      89.5%      87.7%      93.8%      91.7%
global route   85.4%      84.0%      90.1%      88.3%      94.0%      92.3%
setup WNS      -3.2 ps    +5.5 ps    -4.9 ps    +3.6 ps    -13.0 ps   -3.6 ps
setup TNS      -13.0 ps   0          -4.9 ps    0          -84.3 ps   -7.2 ps
hold           +8.3 ps    +7.5 ps    +8.6 ps    +7.7 ps    +8.5 ps    +8.4 ps
overflow       21         21         3          18         52         20
row length     1,415.2 um            1,337.5 um            1,273.5 um
times height   16.4                  15.5                  14.7
============== ========== ========== ========== ========== ========== ==========

Setup, hold and overflow are the flow's figures at global route (SS for
setup, the worse of SS and FF for hold). A run of 76% with 0.15 on M4 and
M6 ended with 144 and 201 tracks over (-4.2 ps in the tile).

Inserted cells at global route:

================ ======== ========== ======== ========== ======== ==========
kind             D, tile  D, center  E, tile  E, center  F, tile  F, center
================ ======== ========== ======== ========== ======== ==========
hold buffers     3,459    3,869      2,972    3,750      3,159    3,543
repair buffers   8,291    6,449      7,487    6,499      6,679    6,293
repair remaps    900      767        1,175    869        1,340    824
clock buffers    1,162    1,253      1,291    1,411      1,180    1,284
port buffers     66       45         62       54         83       54
taps             1,341    1,640      1,341    1,491      1,341    1,491
================ ======== ========== ======== ========== ======== ==========

Judgment
--------

None of the three routes globally without overflow, as none of the design's
own layouts does (Global routes without overflow), but all come close: 3
to 52 tracks over, where layout-4 went into detailed routing with 1,654 and
2,908. Timing at global route is within 5 ps up to 80% and misses by 13 ps
in the tile at 84%, where 94% of the core is taken before fill and the
tile's detailed routing and ECO would have to recover it. The highest start
that meets both tests about as well as the design's own layouts is 80%
(run E), which gives a row of 1,337.5 um, 15.5 times its height. The best
figure at global route is 84% (run F), 1,273.5 um and 14.7 times.

No run was taken past global route, and none is carried into the design.
Each of them trades the requirement that a tile's utilization starts at 68%
for a shorter row, and even the densest one leaves the row longer than
about 14 times its height. The row reaches about 14 times only near 88.5%
after the scan swap, which leaves no room for the clock tree, hold and
repair (8 to 10 points at every start above) or for the decap cells that
keep the blocks' static drop within their share.

What limits the outline
-----------------------

With the start at 68%, the width of a block follows from its synthesized
cells with every flop taken as its scan twin. The frozen RTL synthesizes to
43,199 cells in a tile and 48,465 in the center, against the planned 38,000
and 30,000, and registers take 44% of a tile's core and 48% of the center's
(Outline attempt 1). Most of them are the input buffers (8 channels of 8
entries of about 160 bits in a tile) and the bridge's FIFOs. Even the
planned counts would give a row of about 16 times its height at 68% after
the scan swap, since the plan's 14 times came from a tile width estimated
before the scan swap. A shorter row at 68% needs fewer registers, which is
an RTL change after freeze. One such change is open: the reduction channel
needs only LANES/4 flits per cycle, so its input buffers could be shallower
than the 7 credits of the round trip that the forward channel needs. Its
effect on the join, which waits for every expected branch, and on the
sustained reduction rate would have to be shown first, and it was not tried.
