Area plan: the row toward 14 times its height
=============================================

Release 1.0 (79704d6) passes sign-off at every level, but its row is
1,560.4 um long, 18.1 times its 86.4 um height. This plan sets the area that
each block must give back for the row to reach about 14 times its height at
the required 68% start after the scan swap, and judges the ways to get it.
The function, every rate and latency, LANES = 2, the 64-entry group table,
the port budgets and the IR-drop shares stay as they are, and the released
testbench must run unchanged.

Meaning of about 14 times
-------------------------

The requirements (Outline) give the strip as about 14 times as long as it is
tall. A row is taken to meet this when its length rounds to 14 times the
die height, so at most 14.5 times, 1,252.8 um. The budget below aims at the
plan's 1,210 um (14.0 times), and 1,252.8 um is the limit that an attempt
must reach to close the pending row.

Where the area is
-----------------

``make area-report`` synthesizes each block with its modules kept (logic
optimized across their borders) and counts every flop at the area of its
scan twin, as the floorplan's width rule does. At 79704d6:

=================================== ============== ============== ============== ==============
unit                                tile, um2      tile, flops    center, um2    center, flops
=================================== ============== ============== ============== ==============
input buffers, forward channel      1,826.2        4,836          1,362.3        3,600
input buffers, reduction channel    1,963.2        5,112          1,450.5        3,780
input registers, receiver credits   258.1          628            198.0          471
allocator                           118.0          158            112.6          164
crossbar and output registers       687.9          596            429.9          447
group table                         284.1          704            242.2          576
configuration and error counters    79.8           153            68.5           137
reduction operand queue             926.8          971            819.5          971
reduction lanes                     763.7          896            773.5          896
reduction result slots              440.0          1,192          437.2          1,184
reduction sums and control          122.9          122            110.5          122
route, join and decoder logic       1,444.5        189            1,010.6        150
bridge ingress FIFO                 \-             \-             884.5          2,368
bridge egress FIFO                  \-             \-             1,746.3        4,720
bridge beat registers (256 to 128   \-             \-             1,161.4        1,280
and back, beat input, egress
credits)
other                               2.6            5              37.9           20
total                               8,917.6        15,562         10,844.9       20,886
=================================== ============== ============== ============== ==============

The flat synthesis that sets the outline gives 8,939.1 um2 for the tile and
10,855.4 um2 for the center. The input buffers take 43% of a tile and 26% of
the center, the reduction unit 25% and 19%, and the bridge's FIFOs 24% of the
center.

Budget
------

A block's width is its area with scan flops over 68% of the block height,
80.19 um, rounded up so that width plus channel is a multiple of 1.728 um.
The row is two 2.7 um end margins, eight 5.4 um channels, eight tiles and the
center, so 48.6 um of the row is not block.

=================================== ============ ============ ============
figure                              release 1.0  1,210 um     1,252.8 um
=================================== ============ ============ ============
blocks' share of the row            1,511.8 um   1,161.4 um   1,204.2 um
tile width                          163.9 um     126.0 um     130.6 um
tile area at 68%                    8,939 um2    6,868 um2    7,121 um2
tile area to give back              \-           2,071 (23%)  1,818 (20%)
center width                        200.2 um     153.8 um     159.5 um
center area at 68%                  10,855 um2   8,388 um2    8,697 um2
center area to give back            \-           2,468 (23%)  2,158 (20%)
=================================== ============ ============ ============

The budget shares the blocks' length in the ratio of release 1.0's widths.
Area taken from one block can stand for area of the other at eight tiles to
one center. The widths above are not yet rounded to the 1.728 um step. On
the step, with 5.4 um channels, a tile of a steps and a center of b steps
(width plus channel) give a row of 1.728 (8a + b) um, since the two end
margins make up one more channel. For 1,252.8 um, 8a + b must be at most
725: for example a tile of at most 7,055 um2 (129.384 um) with a center of
at most 9,222 um2 (169.128 um). Blocks that
just meet the unrounded budget give a row of 1,258.0 um.

Levers
------

Each figure below comes from a trial synthesis and the released testbench
(the 12 runs of the sign-off list and the 5 runs of ``make bench-mutants``)
in a scratch copy. None of these changes is in the design yet.

Input buffer depth. The credit round trip sets D. A credit granted in cycle 0
returns to the receiver's count in cycle 7 when both sides are row blocks
(receiver credit register 1, sender credit register 2, allocation 2, output
register 3, receiver input register 4, buffer write 5, pop 6, occupancy 7).
An engine or memory-tile neighbor, which sends in the cycle after it sees a
credit, closes the loop in 5 cycles. With D = 7 every bench run passes at
100% and 100%. With D = 6 the lowest link rate falls to 86%, which is 6/7.

Grant in the cycle of a pop. The receiver can count an entry that is popped
in the current cycle as free, which takes one cycle off every round trip.
The pop comes from the allocator, so it only selects between two compares
formed from registers. On every port this fails the released testbench: the
engine port's loop falls to 4 cycles, and the bench's check that a credit
limit of 4 slows an engine port no longer holds. On the ports whose sender
is a row block (west and east of a tile, every port of the center, whose NoC
port is fed by the bridge) the loop falls to 6, the neighbors' stays 5, and
D = 6 passes every run at 100% and 100%.

Entry width. An entry holds the flit (header and payload, 144 bits) and the
4-bit route. The header travels on unchanged and every payload bit is data,
so no field can be dropped.

Reduction operands. At LANES = 2 a join takes the lanes for two cycles. The
operand queue holds two joins of four words (768 flops) and selects among
eight words for each lane, so that joins can be taken back to back while
words wait. The lanes take only one join in two cycles either way. A pair
scheme that holds words 2 and 3 in their own registers and takes no join in
the cycle after one is taken keeps the latency (sum_valid at T + 8) and the
rate (1/2 join a cycle) with 384 flops and a two-way choice, and passes every
run. With D = 6 and the early grant it gives 7,305.8 um2 for the tile and
9,633.7 um2 for the center, and a row of 1,302.9 um (15.1 times).

Result slots. Eight slots were sized for LANES = 4, where a join leaves at
T + 7 at the earliest and one is taken every cycle. At LANES = 2 a join
leaves at T + 8 at the earliest and one is taken in two cycles, so four are
held at full rate and a fifth keeps join_ready high while sums leave at
once.

Bridge FIFOs. The egress round trip is about 10.5 core cycles, so one
channel at full rate needs about 11 credits, and the static credits of each
channel need 22 entries or more. Two banks of 12, with a cyclic Gray code of
even length, would save about 436 um2 of the center, but the rate at 12
credits a channel would have to be measured first. This lever is not taken
in release 2.0. The ingress FIFO's 8 beats cover the NoC side's round trip
at one beat a cycle, and it stays.

Synthesis. The tile's estimate misses its clock by 41 ps at 79704d6, so
synthesis sizes up the paths that layout closes. Higher effort is judged
by its area at the same estimate.

Floorplan. The blocks use 80.19 um of the row's 86.4 um. The channels carry
only the links, which cross as straight wires, and a pair of the row's M7
straps (1.44 um). A channel of 2.7 um saves 21.6 um of the row. A taller
block shortens every block in proportion and takes rows from the south
margin, which holds the row's clock trunk and port buffers.

Not levers: LANES, the 64-entry group table, the 68% start, the locked port
budgets and the drop shares.

Attempts
--------

1. D = 7 alone, a parameter: tile 8,307.6 um2, center 10,360.5 um2, row
   1,468.8 um (17.0 times) at synthesis.
2. The early grant on the links between row blocks and D = 6: tile
   7,723.3 um2, center 10,017.6 um2, row 1,378.9 um (16.0 times) at
   synthesis, taken to global route.
3. Attempt 2 with the operand pair and five result slots, then the channel
   width, taken through global route and, if it is promising, to sign-off.

Hazards to check
----------------

* A credit limit written above the new D is rejected and counted, and the
  identity register reports the new D.
* The early grant must never let a flit overwrite an entry whose data is
  still read. The popped entry is read in the next cycle (ST), and the flit
  of the new credit arrives at least four cycles later.
* A link whose far side goes down in the cycle of a pop: the grant still
  needs the far side up.
* The bridge's ingress link at full rate with D = 6, which the testbench
  does not measure at the row's pins.
* The pair scheme after a reset in the second cycle of a join, and under
  scan (the clock gates' test enable).
* Slot pointers that wrap at five, when a sum leaves in the cycle a slot is
  filled.
