Area attempt 2: a grant in the cycle of a pop, and six entries
===============================================================

Between two blocks of the row a credit is granted again one cycle after the
pop that frees its entry, because the receiver counts the occupancy register,
which the pop lowers at the next edge. This attempt lets the receiver count
an entry popped in the current cycle as free. The pop comes from the
allocator late in the cycle, so it only selects between two compares formed
from registers. That takes the loop from seven cycles to six, and D goes to 6.

Function
--------

With the early grant on every port the sustained run fails: the credit-limit
case reads 100% on south2 with a limit of 4, where the released testbench
requires less than 90%. An engine or memory tile sends in the cycle after it
sees a credit, so its loop falls to four cycles and a limit of 4 no longer
slows it. The early grant is therefore kept to the ports whose sender is a
block of the row: the west and east ports of a tile and every port of the
center, whose NoC port is fed by the bridge. The engine and memory-tile
ports grant one cycle after the pop as before, and their loop stays five
cycles, within D = 6. With that, the 12 runs of the sign-off list and the 5
runs of ``make bench-mutants`` pass: 100% and 100% sustained, 80% on south2
with a limit of 4, and 4 and 11 cycles of latency.

The link's Murphi model gained the early grant as a constant, EARLY. ``make
model`` checks the link with it (50,435 states) and without it (54,357
states), and every fault of ``make model-faults`` still fails as it must.

Area
----

=================================== ============ ============ ============ ============
unit                                tile, um2    tile, flops  center, um2  center, flops
=================================== ============ ============ ============ ============
input buffers, forward channel      1,378.9      3,636        1,031.2      2,706
input buffers, reduction channel    1,485.8      3,856        1,095.1      2,850
reduction operand queue             857.4        971          768.0        971
reduction lanes                     766.7        896          778.7        896
reduction result slots              440.0        1,192        437.1        1,184
route, join and decoder logic       1,247.1      189          933.6        150
bridge FIFOs                        \-           \-           2,631.1      7,088
other units                         1,536.9      2,366        2,346.9      3,217
total                               7,712.8      13,106       10,021.7     19,062
=================================== ============ ============ ============ ============

The flat synthesis gives 39,136 cells in the tile and 45,965 in the center.

Outline and layout
------------------

================================ ============= ============= ============= =============
figure                           tile, 1.0     tile          center, 1.0   center
================================ ============= ============= ============= =============
area with scan flops             8,939.1 um2   7,756.9 um2   10,853.3 um2  10,015.5 um2
width at 68%                     163.944 um    143.208 um    200.232 um    184.680 um
placed setup WNS                 -55.4 ps      -73.3 ps      -144.6 ps     -86.7 ps
global route setup WNS           -4.8 ps       -29.6 ps      +5.3 ps       -46.2 ps
global route setup TNS           -0.035 ns     -1.510 ns     0             -2.116 ns
global route hold                +9.5 ps       +7.9 ps       +4.8 ps       +6.1 ps
overflow                         4             3             35            17
utilization at global route      80.0%         78.9%         78.1%         78.0%
================================ ============= ============= ============= =============

The row at 68% is 1,378.9 um, 16.0 times its height. The worst paths at
global route run from a buffer's read pointer through the read port and the
crossbar into an output register (ST), 7 to 11 cells, across the block in
the center (west buffers to east outputs). The allocator's credit update
follows within a few picoseconds. Neither path holds the early grant.

Judgment
--------

The early grant and six entries take 182 um off the row, but not enough:
the row stays 16 times its height. The slack at global route is 25 to 50 ps
worse than release 1.0's, on the ST path, which detailed routing and the ECO
recovered in every earlier layout. The change is carried, and attempt 3
adds to it. No run of this attempt alone went past global route. Before it
was committed (dbede2d), the review of the area plan took the join check's
pops out of the early grant, since they arrive too late for the port's
credit register (Design review, A1), and sized a tile's credit counters at
D (A9).
