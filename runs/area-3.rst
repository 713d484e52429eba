Area attempt 3: operand pair, five result slots and narrower channels
=====================================================================

Attempt 2 left the row 16 times its height. After the input buffers, the
reduction unit was the largest unit of a tile (25% of its area at release
1.0), and two of its parts were sized for other values of LANES:

* The operand queue holds two joins of four words (768 flops) and picks the
  next two words for each lane from eight, so that joins can be taken back
  to back while words wait. At LANES = 2 the lanes take one join in two
  cycles either way. Words 0 and 1 now enter the lanes in T + 1 and words 2
  and 3, held in registers of their own, in T + 2, and no join is taken in
  T + 1. The timing into an idle unit (sum_valid in T + 8) and the rate (1/2
  join a cycle) are those of the queue. The queue stays for LANES = 1 and 3.
* Eight result slots were sized for LANES = 4, where a join is taken every
  cycle and leaves at T + 7 at the earliest. At LANES = 2 four joins are held
  at full rate and a fifth slot keeps join_ready high while sums leave at
  once. The count now follows from LANES (8, 7, 5 and 4 for LANES = 4 to 1),
  and the slot pointers wrap at the count.

The channels between the blocks carry only the links, which cross as
straight wires, and a pair of the row's M7 straps 1.44 um wide. They go from
5.4 um to 2.7 um, which also changes the rounding of each block's width.

Function
--------

The 12 runs of the sign-off list and the 5 runs of ``make bench-mutants``
pass in Verilator: 100% and 100% sustained, 4 and 11 cycles of latency.
With four result slots the sustained reduction rate falls to 89%, which
confirms the count. The sign-off command's bench, coverage and mutants
checks pass at the tile (``signoff run --only
lock,design,bench,mutants,coverage``).

Area
----

=================================== ============ ============ ============ ============
unit                                tile, um2    tile, flops  center, um2  center, flops
=================================== ============ ============ ============ ============
input buffers, forward channel      1,380.6      3,636        1,031.9      2,706
input buffers, reduction channel    1,487.3      3,856        1,094.6      2,850
reduction operand queue             141.7        387          141.7        387
reduction lanes                     761.2        896          773.6        896
reduction result slots              275.1        745          273.3        740
reduction sums and control          469.5        122          376.0        122
route, join and decoder logic       1,184.3      189          847.8        150
bridge FIFOs                        \-           \-           2,630.1      7,088
other units                         1,400.2      2,244        2,275.1      3,095
total                               7,099.9      12,075       9,444.1      18,034
=================================== ============ ============ ============ ============

The operand queue's logic that chose among eight words is gone. The
two-way choice and the join's operand selection are grouped with the unit's
own logic ("sums and control") once the modules are optimized across their
borders. The flat synthesis gives 35,400 cells in the tile and 43,193 in
the center, against 43,199 and 48,465 at release 1.0.

Synthesis at high effort was tried on this RTL. It gave a tile 46.6 um2
smaller, which does not change its width at the 1.728 um step, and a layout
that ended with 28.5% SLVT cells (the limit is 28%) and +0.5 ps after the
ECO. Medium effort stays.

Outline and layout
------------------

================================ ============= ============= ============= =============
figure                           tile, 1.0     tile          center, 1.0   center
================================ ============= ============= ============= =============
area with scan flops             8,939.1 um2   7,099.9 um2   10,853.3 um2  9,457.4 um2
width at 68%                     163.944 um    130.356 um    200.232 um    173.556 um
placed setup WNS                 -55.4 ps      -40.2 ps      -144.6 ps     -78.6 ps
global route setup WNS           -4.8 ps       -4.5 ps       +5.3 ps       +1.6 ps
global route setup TNS           -0.035 ns     -0.014 ns     0             0
global route hold                +9.5 ps       +8.6 ps       +4.8 ps       +3.9 ps
overflow                         4             3             35            6
setup after the ECO              +10.8 ps      +11.1 ps      +10.0 ps      +14.9 ps
hold after the ECO               +9.2 ps       +9.4 ps       +9.6 ps       +9.4 ps
utilization after the ECO        80.0%         81.0%         78.1%         77.6%
================================ ============= ============= ============= =============

The release 1.0 columns after the ECO are those of its release run, the
others of this session's runs. The row is 1,243.4 um long, 14.4 times its
height, with every floorplan check passing (eight channels of 2.7 um, no
cell in a channel). Its own route ends with +59.5 ps of setup, +74.2 ps of
hold, no overflow and no router violation.

Judgment
--------

The row is 14.4 times its height, within about 14 times as the
specification takes it (at most 14.5) though 33 um over the plan's 1,210 um.
Timing and routing are as good as release 1.0's, and the center's overflow
before detailed routing fell from 35 to 6. The attempt is carried into the
design and taken to a whole sign-off run.
