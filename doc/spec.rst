Nipawin-NOC switch row specification
====================================

The switch row carries multicast and reduction traffic along one row of the
AI engine array. It lies between an engine row to the north and a memory-tile
row to the south. Eight identical switch tiles (``switch_tile``, instances
``u_tile_0`` to ``u_tile_7`` from west to east) and one center
(``switch_center``, instance ``u_center``, between tile 3 and tile 4) form the
row (``switch_row``). The row is built in ASAP7 for a core clock of 1.47 GHz at
the slow corner (SS, 0.63 V, 100 C).

Ports, registers and every outcome that software or a neighbor can observe are
specified in the interface description (Nipawin-NOC interface). This document
gives the structure, the pipeline, the arithmetic, clocking and reset, and the
floorplan.

Parameters
----------

========== ======= ================================================================
name       value   meaning
========== ======= ================================================================
D          6       depth of every input buffer, per port and channel
LANES      2       reduction lanes in every tile and in the center (2 to 4)
GROUPS     64      entries of every group table
========== ======= ================================================================

LANES is a parameter of ``switch_tile`` and ``switch_center`` with its chosen
value as the default. The row never overrides it.

D follows from the credit round trip between two blocks of the row. A credit
that the sender's allocator spends in cycle 0 puts the flit in the output
register in cycle 2, in the receiver's input register in cycle 3 and at the
head of its buffer in cycle 4. Draining at full rate, the receiver pops it in
cycle 4 and grants the freed credit in the same cycle. The grant is in the
receiver's credit register in cycle 5 and in the sender's in cycle 6, where
the allocator spends it again. Six credits cover the loop, so D = 6 keeps a
link at one flit per cycle. An engine or memory tile sends one cycle after it
sees a credit, two cycles sooner than a block's allocator and output register,
so its loop is five cycles with the grant one cycle after the pop (Links and
flits). A tile's credit counters for its output ports hold D credits.

Size
----

The planned sizes were 38,000 cells for a tile, 30,000 for the center and
under 1,000 of the row's own. LANES was chosen from the first synthesis of
the tile at SS, as the value among 2, 3 and 4 whose count comes nearest the
plan (44,629 cells at 2, 47,027 at 3 and 46,498 at 4). With LANES = 2 both
partitions stay above their planned sizes, so the planned sizes are
corrected here to the synthesized counts.

========= ============== ================= =========== =====================
level     planned        synthesized (SS)  registers   planned from now on
========= ============== ================= =========== =====================
tile      38,000         42,856            15,539      43,000
center    30,000         48,338            20,868      48,000
row       under 1,000    2 (ties)          0           under 1,000
========= ============== ================= =========== =====================

The register count explained most of the difference: the input buffers
held 8 x 8 entries of 148 bits in a tile, and the center's bridge holds
7,000 bits of FIFO. At 68% utilization after the scan swap a tile was
163.9 um wide and the center 200.2 um, so the row was 1,560 um long, about 18
times its height.

The requirements' strip of about 14 times its height is taken to mean a row
whose length rounds to 14 times the die height of 86.4 um, so at most 14.5
times (1,252.8 um). The plan's 1,210 um (14.0 times) is the budget that the
area recovery aims at (run record Area plan). Three changes brought the
blocks toward it: D = 6 with a credit granted in the cycle of a pop on the
links between blocks, the two-cycle operand path and five result slots of
the reduction unit at LANES = 2, and channels of 2.7 um.

========= ================= =========== ============== ============
level     synthesized (SS)  registers   width at 68%   release 1.0
========= ================= =========== ============== ============
tile      35,161            12,059      130.356 um     163.944 um
center    43,108            18,034      173.556 um     200.232 um
row       2 (ties)          0           1,243.404 um   1,560.384 um
========= ================= =========== ============== ============

The row is 14.4 times its height. The counts are those of release 2.0's
synthesis, and the widths those of its floorplan.

Links and flits
---------------

Every port of a tile, and the west and east ports of the center, is a link
with one flit per cycle in each direction. A flit is a whole packet: a 16-bit
header and a 128-bit payload of four FP32 words (word k is bits 32k+31:32k).
Channel 0 is the forward channel and channel 1 the reduction channel. Both
channels share the wires of a direction and have separate buffers and
credits.

Flow control is by credits. A receiver grants a credit for a channel by a
one-cycle pulse on that channel's credit bit. A sender holds one credit
counter per output port and channel, and sends a flit on a channel only with a
nonzero counter. The ``up`` wire of each direction is high while the sending
block is out of reset, and links the credit state of the two sides:

* A sender's counters for a port are zero while the far side's ``up`` is low,
  and the sender sends nothing on that port.
* A receiver grants credits only while it sees the sender's ``up`` high: at
  most one per cycle per channel, while the credits outstanding are below the
  smaller of the channel's credit limit and D. Credits outstanding are the
  credits granted and not yet used plus the occupied entries of the channel's
  buffer (a flit in the input register or in route computation counts as
  occupied). On a link from another block of the row (the west and east
  ports of a tile and every port of the center) an entry that the allocator
  pops in a cycle, or a head that a join took on its arrival, counts as free
  in that cycle, so the receiver can grant again at once. An entry that the
  join check pops counts as free from the next cycle, because that pop comes
  too late in the cycle for the credit register, and so does every entry of
  a tile's engine and memory-tile ports.
* When the far side's ``up`` falls, each side clears its credit state: the
  sender's counters go to zero, and the receiver forgets the credits that it
  had granted and that were not used. Flits already held in a receiver's
  buffers stay and are delivered.
* A receiver that is reset empties its buffers.
* A flit granted toward a port whose far side's ``up`` falls before the flit
  reaches the output register is dropped there. It would otherwise reach a
  neighbor that left a three-cycle reset on a credit that the neighbor has
  cleared.

So a link is safe for any order in which its two sides leave reset, and for a
reset of either side alone. A flit is only taken from a port whose ``up`` is
high in the same cycle. A tied-off end link is never up.

Header modes
~~~~~~~~~~~~

Bits 15:14 of the header give the routing mode. Bits that a mode does not use
are a tag that every tile carries unchanged.

========= ====================== ==================================================
bits      mode                   fields
========= ====================== ==================================================
00        column mask            7:0 columns, 8 north, 9 south, 10 chip NoC
01        column range           2:0 first column, 5:3 last column, 8 north,
                                 9 south, 10 chip NoC
10        group                  5:0 group
11        configuration          13:10 target (0 to 7 tile, 8 center, 15 every
                                 block), 9 read, 8:0 register
========= ====================== ==================================================

A column range selects the columns c with first <= c <= last. A range with
first greater than last selects no column.

Routing
-------

Route computation turns the header into a fork mask over the block's output
ports. Tile ports are numbered W = 0, E = 1, N = 2, S = 3; center ports are
W = 0, E = 1, NoC = 2. The direction of the chip NoC is east for tiles 0 to 3,
west for tiles 4 to 7, and the NoC port at the center.

Column modes (forward channel), at tile i:

* W if a selected column is below i, E if one is above i;
* N if column i is selected and bit 8 is set, S if column i is selected and
  bit 9 is set;
* the direction of the chip NoC if bit 10 is set.

At the center, W if a column 0 to 3 is selected, E if a column 4 to 7 is
selected, NoC if bit 10 is set.

Group mode (forward channel): the fork mask of entry g of the block's group
table.

Reduction channel: see the join below.

Every block then removes from the mask the port on which the flit arrived, W
at tile 0 and E at tile 7. A flit whose mask is empty is dropped and counted.
Read replies and releases take their own route (Configuration).
A reduction flit that is not in group mode, and a configuration flit on a
tile's north or south port (see Configuration), are dropped and counted. Each
count is an error counter of the interface description.

The route of a flit is computed once, in the RC stage, from the group table as
it stands in that cycle, and is stored with the flit in its input buffer. A
configuration write that passes RC in cycle t applies to every flit that
passes RC on any port after cycle t. A flit behind a write on the same port
and channel therefore always sees the new entry. Flits already buffered keep
their route; their order against the write is free.

Allocation and the crossbar
---------------------------

The allocator serves, in one cycle, every requester of the block: the head of
each input buffer and the reduction unit's result. With P ports, requester 2p
is the forward buffer of port p, requester 2p + 1 its reduction buffer, and
requester 2P the result (9 requesters at a tile, 7 at the center).

=================== =============================== ========================
requester           ports asked for                 output channel
=================== =============================== ========================
forward buffer      route stored with the flit      0
reduction buffer    parent port (pass-through)      1
result, root        fork mask of the group          0
result, not root    parent port                     1
=================== =============================== ========================

A waiting member of a join does not ask for ports. A requester is eligible
when every port that it asks for has a credit on its channel, counting a
credit that arrives in the same cycle, and no reservation (below) holds one of
its ports. An eligible requester is granted unless an eligible requester of
higher priority asks for one of the same ports, whether or not that one is
granted. So a fork leaves on all its branches in one cycle and waits for its
slowest branch. The grant, the credit decrement on every branch and the
round-robin update happen in the same cycle.

Priority is round robin over the requesters, starting at a pointer. After a
cycle with a grant, the pointer moves to the requester that follows the
highest-priority requester granted. It stays where it is in a cycle without
a grant.

Reservation. One reservation is held at most in a block. When none is held,
the first stalled requester takes it, in an order of its own that starts
after the last holder. A requester is stalled when it lacks a credit on one of
its ports or lost the arbitration in the cycle before. While the reservation
is held, no other requester is granted on the reserved ports in the holder's
channel. It passes on in the cycle that its holder is granted or stops asking
(a reset), and lapses after 16 cycles, after which none is taken for 16
cycles. Without it, two streams that take a fork's branches' credits in
alternate cycles can starve the fork for ever, and the grant pointer, which
can keep landing behind the same requester, can starve a unicast input toward
a slow port. The time-out is needed because forks in neighboring blocks can
reserve ports that each other's flits wait for. A branch whose credits return
less often than once in 16 cycles can still delay a requester without bound.
Shares between inputs toward one output are not equal: with two forward
inputs and one reduction input toward a port that takes a flit every other
cycle, the lowest forward share seen in the bench is 12 of 100 flits against
a fair 25 (runs, allocator fairness).

A flit that route computation drops or consumes is still written to its
buffer, with an empty route. When it reaches the head it is granted without
a port in the first cycle, leaves nothing on the links, and frees its entry.
A sum whose route is empty is discarded in the same way.

The crossbar copies each granted flit into the output register of every
branch in the following cycle (ST). Output registers drive the pins directly.

Pipeline and latency
--------------------

================ ====================================================== ======= =========
stage            work                                                   forward reduction
================ ====================================================== ======= =========
IN               input register at the pins, no logic in front           1       1
RC               route computation, table read, buffer write, join       1       1
                 check against the registered heads
FA               two FP32 adders of three stages each                            6
SA               allocation                                             1       1
ST               crossbar into the output register                      1       1
total            at LANES = 4                                           4       10
================ ====================================================== ======= =========

Latency is counted in core clock cycles from the cycle in which a flit is
presented at a block's input pins to the cycle in which it is presented at its
output pins, without contention. For a join, latency counts from the cycle in
which its last operand is presented. At LANES = 2 or 3 the reduction takes
one cycle more, and three more at LANES = 1, which misses the 11-cycle bound;
so LANES is chosen among 2, 3 and 4.

Reduction
---------

Group table
~~~~~~~~~~~

Every tile and the center hold a group table of 64 entries in flip-flops. An
entry holds:

=============== ===== =============================================================
field           bits  meaning
=============== ===== =============================================================
fork            4     forward fork mask over the block's ports
expected        4     reduction branches that the join waits for (at most three)
parent          2     port to which a non-root block sends its sum
root            1     the block is the root of the group's tree
=============== ===== =============================================================

The reset value of every entry is zero.

Join
~~~~

A reduction flit of group g arriving on port p is handled in RC as follows:

* If entry g expects no branch, the flit is passed to the parent port on the
  reduction channel, with no arithmetic.
* If p is not among the expected branches, the flit is dropped and counted.
* Otherwise the flit joins: it waits in p's reduction buffer until every
  expected branch holds a group-g flit at the head of its reduction buffer.

The expected branches, the root flag and the route of the sum are read from
entry g when the flit passes RC, and are stored with it.

The candidates of a cycle are the waiting head of each reduction buffer, and
the flit in RC on a port whose reduction buffer is empty or holds only the
flit that joined from RC in the previous cycle. The join fires when, for the
group g of some candidate, every expected branch of g holds a candidate of g,
and the reduction unit can accept it. So the flit in RC takes part at once
when it completes a join, and a reduction adds no buffer cycle. Behind any
other flit the flit in RC waits and joins from the head: behind a dropped
flit one cycle later (11, 12 and 12 cycles at LANES = 4, 3 and 2), and behind
a pass-through flit once that flit has left. The latencies of Pipeline and
latency hold when nothing else is in that buffer. One join fires per cycle at
most. When several could fire, the join that holds the lowest port number
wins. The heads of the join leave their buffers in the cycle it fires. A flit
that joins from RC is written to its buffer as well and leaves it in the
next cycle, so on an engine or memory-tile port its credit returns one cycle
later than that of a head.

The lanes add the payloads word by word. The operands are the expected
branches in port order (W, E, N, S at a tile; W, E, NoC at the center), named
a, b and c. A missing operand (a join of one or two branches) is negative
zero, which is the identity of the addition below for every value, so every
join computes ``(a + b) + c``. The expected branches of the winning port's
flit decide the operands.

A non-root block sends the sum to the parent port on the reduction channel,
with the header of the first operand. A root block sends it on the fork mask
of entry g on the forward channel, so the result returns down the group's
tree. Neither route leaves out the ports that the operands arrived on. The
west port of tile 0 and the east port of tile 7 are removed, and a sum whose
route is then empty is counted as empty_mask when the join fires.

The entry of a group is busy while a flit of the group waits to join in a
reduction buffer, or is in RC on any port and joins, and a configuration
write to a busy entry is rejected and counted. A flush write to group g that
passes RC in cycle t drops, in cycle t + 1, every group-g flit that waits at
the head of a reduction buffer and does not join in that cycle. Flits behind
those heads stay. Groups whose reduction trees share a branch (a link that a
join expects) are not in flight at the same time. If software breaks that
rule a join can wait on heads of different groups and hold its buffers until
a flush. The block counts the event in the first cycle that a reduction
flit waits at a head while another expected branch of its group holds a
waiting head of another group.

Arithmetic
~~~~~~~~~~

Each addition takes two IEEE 754 binary32 operands and gives a binary32
result, bit-exactly as follows.

#. An operand with a zero exponent field is replaced by a zero of its own
   sign (subnormal inputs are flushed).
#. If either operand is a NaN, of any sign and payload, or the operands are
   infinities of opposite sign, the result is 0x7FC00000.
#. If either operand is an infinity, the result is that infinity.
#. Otherwise the exact sum is formed. If it is zero, the result is +0, except
   that (-0) + (-0) is -0.
#. A nonzero exact sum whose magnitude is below 2^-126 gives a zero with the
   sign of the sum. Such a sum is always exact, so no rounding is involved.
#. Otherwise the sum is rounded to 24 significant bits, to nearest with ties to
   even. A rounded magnitude of 2^128 or more gives the infinity of the sum's
   sign.

With these rules -0 is the identity for every operand but a subnormal, which
becomes a zero of its sign, and a NaN, which becomes 0x7FC00000.

Lanes
~~~~~

A lane adds one word position as ``(a + b) + c`` in two adders. Each adder
has three pipeline stages: alignment, addition with the leading-zero count,
and normalization with rounding. Operand c is delayed three cycles to meet
a + b, so a lane takes six cycles. The lanes never stall.

The lanes sit in the reduction unit, which takes joins from the join check
in RC and offers sums to the allocator. TAG is its parameter TAG_WIDTH.

=============== ====== ===== ==============================================
signal          width  dir   meaning
=============== ====== ===== ==============================================
join_valid      1      in    a join is presented
join_hint       1      in    high at least whenever join_valid is, and early
                             enough to open the operand and tag clock gates
join_ready      1      out   a join may be taken, driven by a register
operand_a/b/c   128    in    operands a, b and c, word k in bits 32k+31:32k
join_tag        TAG    in    returned unchanged with the sum
sum_valid       1      out   a sum is presented, driven by a register
sum_ready       1      in    the allocator takes the sum
sum_data        128    out   the sum, word by word
sum_tag         TAG    out   the tag of the join
=============== ====== ===== ==============================================

A join is taken in a cycle T in which join_valid and join_ready are both
high, and its operands are registered at the end of T. A sum leaves in a
cycle in which sum_valid and sum_ready are both high. Sums leave in the order
of their joins, and a sum that waits keeps its data and tag. Into an idle
unit the timing is as follows:

====== ============================ ==========================
LANES  sum_valid rises in cycle     joins per cycle at most
====== ============================ ==========================
4      T + 7                        1
3      T + 8                        3/4
2      T + 8                        1/2
1      T + 10                       1/4
====== ============================ ==========================

At LANES = 4 the four words of a join enter the lanes in T + 1. At LANES = 2
words 0 and 1 enter the lanes in T + 1 and words 2 and 3, held in registers
of their own, in T + 2. join_ready is low in T + 1, so the unit takes at
most one join in two cycles, which is the rate of its lanes. At LANES = 1
and 3 the words of successive joins are queued in order and taken LANES at
a time, across join boundaries. The first LANES words of a join taken by an
idle unit enter the lanes in T + 1, and its last word ceil(4/LANES) - 1
cycles later. The queue holds eight words besides those in the lanes, one
join in each half, so join_ready is also low while more than four words
would remain queued after the next cycle's pop.

Every join holds a result slot from the cycle it is taken until its sum
leaves, at the earliest in the cycle in which sum_valid rises (the table
above). At full rate ceil(L x LANES / 4) joins are held, where L is that
delay, and one slot more keeps join_ready high while sums leave at once. So
the unit has 8 slots at LANES = 4, 7 at 3, 5 at 2 and 4 at 1. join_ready is
low in a cycle when every slot was held at the end of the previous one. The
unit keeps its full rate while each sum leaves within two cycles of
sum_valid. A sum that waits three cycles in every sixteen lowers the rate at
LANES = 2 from 0.5 to 0.44 joins a cycle.
While sum_ready is low the unit fills its slots and then stops taking joins,
and no sum is lost.

The row builds every block at LANES = 2, where the unit has no word queue.
``make bench-lanes`` runs the row testbench on a copy of the row whose eight
tiles and center take LANES = 3, with the model at the same LANES, so that
the word queue runs: every run of the sign-off list but the virus, whose NoC
stream brings half a partial a cycle (Power virus). In its runs at commit
cae0960 the reduction latency is 11 cycles and the sustained reduction rate
is LANES/4 joins a cycle at every block. ``make bench-lanes-fault`` builds
it with last_word set instead of cleared by the word queue's reset, and
passes only when the reduction run fails on a flit that the scoreboard does
not expect. No run builds LANES = 1 or 4.

Configuration
-------------

Configuration requests enter the row from the chip NoC only. The center
takes them from its NoC port, applies those whose target is 8 or 15, and
forwards those for a tile on the forward channel: west for targets 0 to 3,
east for 4 to 7, and a write to 15 both ways. A read to target 15 is rejected
and counted at the center, and is not passed on. A tile takes a request on
the forward channel of the port that faces the center (east at tiles 0 to 3,
west at tiles 4 to 7). It applies one whose target is its column or 15,
passes one for a tile farther from the center on to the opposite port, and
drops and counts any other. A configuration flit on a north or south port is
dropped and counted.

A write is applied in the RC stage of the block that it targets, and its flit
is consumed there, except that a write to 15 is also passed on. Tile 0 and
tile 7 consume a write to 15 without counting it. The center answers a read
of its own registers in RC with a reply flit of header 0x0400 toward the chip
NoC. A tile turns a read of its own registers in RC into a flit that takes
the read's buffer entry and leaves on the forward channel of the port that
faces the center: a reply (header 0xE001) when it accepts the read, and a
release (0xE000) when it rejects it. Both are in configuration mode with
target 8, and bit 0 tells them apart. A configuration flit that arrives on a
tile's link away from the center is passed on unchanged to the port that
faces the center, and is not counted. The center sends a reply from either
link on to the chip NoC with header 0x0400 and drops a release, and counts
neither. Registers, data formats and the reply's payload are in the
interface description.

The reads of tiles in flight all lie in one half of the row. The center
counts the reads of tiles (target 0 to 7, forward channel) that it has sent
and whose reply or release has not yet passed its RC stage, and keeps the
half of the last one. A read of a tile leaves the NoC ingress only while no
read of the other half is in flight and fewer than 15 are. Otherwise it waits
in the ingress, and every flit behind it on both channels waits with it.
Reads of the center and reads to 15 are not held. A core reset clears the
count, and a NoC reset alone leaves it.

The hold is needed because a reply turns back toward the center in a buffer
whose other flits travel away from it. With replies in both halves of the
row and forward flows that cross the center both ways, the center's two link
inputs and the inputs of tile 3 and tile 4 that face the center can fill and
wait on each other in a ring. Replies turn only in the inputs that face the
center. With replies in one half only, the buffers on a reply's way back
(toward the center, then into the other half or to the chip NoC) never wait
on such an input of the half where the replies turn, so no ring can form as
long as the engines, the memory tiles and the chip NoC take their flits.
Reads that alternate between the halves are answered about one round trip
apart.

Clocks
------

========= ========= ============== =============== ======================
clock     port      period (func)  period (shift)  reaches
========= ========= ============== =============== ======================
core_clk  core_clk  0.680 ns       10.0 ns         every tile, the center
noc_clk   noc_clk   1.000 ns       10.0 ns         the center's NoC side
========= ========= ============== =============== ======================

The clocks are asynchronous. Setup uncertainty is 20 ps and hold uncertainty
8 ps in both modes. The modes are func (functional) and shift (scan shift at
100 MHz, scan_en high).

Resets
------

core_rst_n and noc_rst_n are active-low asynchronous inputs. Each block
synchronizes core_rst_n in its own reset synchronizer, whose output asserts at
once and releases after two core_clk edges; the center also synchronizes
noc_rst_n. Every other register uses a synchronous reset, because the kit's
scan flip-flops have no asynchronous one.

Minimum lengths:

=========== =============== ===============
reset       core_clk cycles noc_clk cycles
=========== =============== ===============
core_rst_n  3               2
noc_rst_n   3               2
=========== =============== ===============

Both lengths come to 2.04 ns, which covers at least two edges of each clock in
any phase, so every reset synchronizer and every register behind it sees the
reset at an edge of its own clock. The flush of the NoC bridge is carried by
flags that hold until it has finished, so it needs no longer reset. The times
at which the bridge closes and reopens are given in NoC bridge. The outcome of
each reset alone is in the interface description.

Scan
----

All flip-flops but the reset synchronizers and the synchronizers' first
stages are scan flip-flops. Chains are stitched by location after the first
global placement: four in each tile, four in the center's core domain and one
in its NoC domain. Each chain snakes through a stripe of its block, and the
flops behind one clock gate follow each other, so that a chain changes clock
branch once a gate and its hops need little hold padding. The port registers
come last, on their early branch. Clock gates are ICG cells behind the
``clock_gate`` wrapper, with the test enable on scan_en. No chain mixes clocks, and none ends
on a synchronizer's first stage.

Floorplan
---------

============== ================================================================
item           value
============== ================================================================
die height     86.40 um (320 rows of 0.27 um), set by the array's row pitch
block height   80.19 um (297 rows), tiles and center
south margin   4.59 um (17 rows), clock tree, port buffers, repeaters, ties
north margin   1.62 um (6 rows), north port buffers
channels       2.70 um between blocks, the links and one pair of M7 straps
end margins    2.70 um, no pins
tile width     130.356 um, fixed at RTL freeze from 68% utilization after
               the scan swap
============== ================================================================

The outline of each block is fixed with the package. A later netlist keeps
it, and the floorplan check holds its utilization after the scan swap within
one point of 68%.

The package's bumps lie over the row 50 um apart, in columns every 50 um from
x = 12.5 um that alternate VDD and VSS, with both bumps of a column (y = 18.2
and 68.2 um) on one net. Columns of one net rather than a checkerboard let the
M9 straps under every pad run the whole height of the row on the pad's net
(integration notes, Supply).

Tile pins: the west link on the west edge, the east link on the east edge, the
north port on the north edge, the south port and core_clk, core_rst_n, col_id,
scan_en and the scan pins on the south edge. Link pins use M4 and M6, and each
east tx pin of tile i lies at the height of the matching west rx pin of tile
i + 1. North and south pins use M5.

Center
~~~~~~

The center is 173.556 um wide and 80.19 um tall. Its width is the one at
which the cells of the frozen design, with every flop taken as its scan
twin, filled 68% of the block. The west and east links
take their edges as a tile's do, rx pins in the lower half of the west edge
and tx pins in its upper half, so that each link meets tile 3 and tile 4 at
the heights of their pins. The NoC port lies in the middle of the south
edge at a pitch of 0.144 um: noc_rx_* west of the two clock pins, which sit
at the middle of the edge, and noc_tx_* east of them. core_rst_n, scan_en
and chains 0 and 1 lie west of the NoC pins, and noc_rst_n and chains 2 to 4
east of them. The north edge has no pins.

No region holds a unit of the center. Global placement sets them from the pins
and the data flow, at a density of 0.55 in place of 0.74, because the
horizontal layers overflowed where the bridge and the links meet in the south
half. The link port registers sit in bands 2.43 um deep along the west and
east edges, each beside its pin. The bridge takes the south half of the block
and runs up the east edge and along the north edge. Its input registers and
ingress FIFO lie along the south edge under the noc_rx pins, and its egress
banks and noc_tx registers fill the south-east quarter. The NoC port registers
have no band, since they stay on the noc_clk tree. Above the bridge, the input
buffers of the three ports form a band across the block, and they wrap round
the reduction lanes and result slots, which take the north-west quarter. The
group table and configuration registers take the north-east corner, and the
allocator's registers lie along the west edge and among the input buffers.

.. figure:: pictures/center.png

   The routed center (layout-7), 173.6 um by 80.2 um: input buffers of the
   west link in green, east link in yellow and the core's NoC port in cyan,
   the NoC bridge (FIFOs, beat registers and reset handshake) in magenta,
   allocator, crossbar and output registers in red, reduction in blue,
   configuration and group table in orange.

Timing budgets
--------------

Every port delay is measured from the clock pin of the block that the port
serves. The row has no registers of its own, and its constraints give each
port group the clock pin of its block as the reference (``u_tile_i/core_clk``
for north{i} and south{i}, ``u_center/noc_clk`` for the chip NoC). The
insertion delay of the row's tree therefore stays outside every budget, and
each block's budgets are judged against its clock pin and not against the
mean register arrival.

Between a row port and the block pin the row spends one port buffer and the
wire across its margin. A port buffer (BUFx2 driving the port load, or the
block pin and its wire) takes about 44 ps at SS with the late derate.

============== ========== ============= =========== ==================
interface      clock      row budget    row share   block budget
============== ========== ============= =========== ==================
north{i}       core_clk   270 ps        45 ps       315 ps
south{i}       core_clk   305 ps        50 ps       355 ps
chip NoC       noc_clk    500 ps        50 ps       550 ps
scan (shift)   either     2000 ps       50 ps       2050 ps
============== ========== ============= =========== ==================

Each figure applies to inputs and to outputs. The south share is the larger
one because the south margin (4.59 um) is wider than the north margin
(1.62 um). Every block output is held to a slew of 40 ps at SS. The
constraints load an output with 5 fF, less than the row's wire and port
buffer, and without the limit a weak driver would pass.

Port registers
~~~~~~~~~~~~~~

A port register takes its data from an input pin, or drives an output pin,
with no logic between them but the register's own synchronous reset gate. Layout places each one beside its own pin, in a
band along the edge of the block, and clocks the ungated ones of core_clk
from a branch of their own. The branch starts at a buffer beside the clock
pin and is built as a balanced tree apart from the main tree, from the main
tree's buffer sizes, so that the port registers of a block are clocked within
about 20 ps of each other. A register behind a clock gate stays on the gate's
tree. The NoC port registers of the center stay on the noc_clk tree: all but
the two of noc_rx_tready sit behind clock gates, and the NoC budget leaves
room for the whole tree. Each output register of a link holds
the complement of its pin, so that the inverted output of the kit's scan flop
drives the pin with no inverter between them.

Clock arrivals after routing in the run layout-2 (port branches of BUFx12f to BUFx24), from the clock pin:

====================== ================== ==================
registers              SS, late derate    FF, early derate
====================== ================== ==================
tile, port branch      188 to 199 ps      96 to 102 ps
tile, main tree        237 to 279 ps      116 to 136 ps
center, port branch    180 to 190 ps      94 to 101 ps
center, main tree      251 to 289 ps      126 to 143 ps
center, NoC branch     155 to 164 ps      78 to 85 ps
center, NoC main tree  213 to 229 ps      98 to 111 ps
====================== ================== ==================

The plan put the port registers within 60 ps of the clock pin. A branch that
reaches every edge cannot meet that at SS. The farthest port registers of a
tile lie about 160 um from its clock pin, at the middle of the south edge,
and the pin's driver, three levels of clock buffers and that wire take 160
to 200 ps. The outputs meet their budgets with the branch as built. A block
keeps what is left of the cycle after its budget and the setup uncertainty
of 20 ps, and an output spends it on the branch, the clock-to-output delay of
its register and the wire to the pin.

============ ============= ==================================
interface    block keeps   worst output slack after routing
============ ============= ==================================
north        345 ps        25 ps (tile)
south        305 ps        18 ps (tile)
links        315 ps        16 ps (tile), 20 ps (center)
chip NoC     430 ps        68 ps (center)
============ ============= ==================================

Sign-off holds the port registers of a block to within 5% of the period
(34 ps) of the mean clock arrival of all its registers, at every corner,
unless they are listed as clocked apart for pin timing. The core_clk branches
are about 60 ps ahead of that mean at SS by design, because every budget of
the block counts from its clock pin. The block configurations list the
registers of the link, engine and memory-tile ports under that case, and the
check holds the remaining port registers, among them the center's NoC
registers on the noc_clk tree. Moving the branches into the window would cost
the outputs 35 to 60 ps, which they do not have while the main tree's mean
arrival at SS is 230 to 275 ps.

Minimum delays
~~~~~~~~~~~~~~

The minimum delays say how soon after the clock pin an input can change.
Because the port registers are clocked well after the pin, the minimum input
delays decide how much hold buffering the inputs need, and each is taken from
what drives the input.

A link input is driven by an output register of the neighboring block, on
that block's port branch. Each block holds its link outputs for 120 ps after
its own clock pin, which its minimum output delay of -112 ps and the hold
uncertainty of 8 ps enforce. After routing, the earliest link output of
either block changes 133 ps after its pin at FF, so the bound costs no
buffers. The channel wire adds nothing that can be counted on, and the clock
pin of the receiving block can be up to 40 ps later than the sender's (20 ps
of skew between adjacent blocks and the variation of the part of the row's
tree that the two branches do not share). A link input therefore changes no
sooner than 80 ps after the receiving block's pin.

The north, south and chip NoC inputs are driven through the row's port
buffers. The row's sign-off limits let a neighbor change its outputs as early
as the block's clock pin (a minimum delay of 0 ps at the row port), and the port
buffer and the wire across the margin add at least 5 ps at FF. That is the
minimum input delay at the block, and the scan inputs take the same figure.
The strap col_id is tied at the row and is timed as an input that arrives
with the clock edge (0 ps).

Hold padding and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is padded at the clock stage with the kit's delay cells (HB1xp67 to
HB4xp67 in LVT) beside LVT buffers, and on global routes and in the ECO with
LVT buffers alone. A delay cell gives about 1.8 times a BUFx4's delay for a
tenth of its internal power, but its slow edge grows faster with the corner,
so the later repairs, whose wires read hold worse than the routed ones, keep
to buffers and leave the engine and memory-tile inputs the setup that the
row needs at their pins.

The platform's configuration bars every ``*xp*`` and ``*x1p*`` cell of the
kit, the delay cells among them, with the comment that the list eases
congestion. The flow's reference (Variables for the OpenROAD Flow Scripts,
DONT_USE_CELLS) gives its purpose as easier pin access in detailed routing,
and the platform's first list named HB1xp to HB4xp among the cells of
strength 1 and below that have difficult pin access (quoted in "Allow asap7
x1 cells", OpenROAD-flow-scripts). The bar therefore guards against pins
that the router cannot reach in the 7.5-track row. The kit gives no other
ground for it. Neither its LEF nor its Liberty carries a current limit, so
electromigration cannot be judged from them, and the delay cells' tables
cover the same input slews (5 to 320 ps) as the other cells, with
max_capacitance at the last load of the table. The cells are weak, though.
Their max_capacitance is a quarter of a BUFx2's, and at SS a load well below
it takes the output past the 320 ps max_transition of every input of the
kit. The layout settings keep the platform's bar and lift it for the delay
cells alone in the clock stage's hold repair.

================ ======== ========= ================ ================ ===========
cell (LVT)       width    area      max_capacitance  load for 320 ps  M2 tracks
                 (um)     (um2)     (fF)             at SS (fF)       A / Y
================ ======== ========= ================ ================ ===========
HB1xp67          0.216    0.0583    23.04            18.3             4 / 6
HB2xp67          0.270    0.0729    23.04            18.3             4 / 6
HB3xp67          0.324    0.0875    23.04            18.2             4 / 6
HB4xp67          0.378    0.1021    23.04            18.1             3 / 6
BUFx2            0.270    0.0729    92.16            54.7             4 / 6
================ ======== ========= ================ ================ ===========

The load for 320 ps is read from the Liberty slew table at a 20 ps input
slew. The last column counts the M2 tracks of a row on which a V1 cut lands
inside the pin's M1 with its enclosure. By that count the delay cells' pins
are as easy to reach as those of the BUFx2 that pads hold in the later
repairs.

Every risk above is measured on the routed blocks. ``make delay-cells`` times
each delay cell of the tile and the center after the ECO, in both modes at SS
and FF. It fails where the slew at a delay cell's input, its output or any of
its loads is over Liberty's max_transition (or, at a port, over the SDC's
40 ps), where its load is over its max_capacitance, where a path through it
misses setup or hold, and where the timer's list of limit violators, the
router's logs and violation reports, or an item of the sign-off command's
drc, routing and electrical checks that did not pass names it.
``make delay-cells-access`` runs OpenROAD's pin access analysis on the
routed layout and fails on any delay-cell pin without an access point. It
takes 13 to 14 minutes a block on three threads, so it stands apart.

These runs on layout-8 (release 2.1 at 6ae3493) show that the bar does not
bite in these blocks. The slews, loads and slacks below come from the
layout's own extraction in func mode. Shift mode gives the same slews and
hold slacks, with more than 7.5 ns of setup slack.

=============================================== ======================= =======================
figure                                          tile                    center
=============================================== ======================= =======================
delay cells (HB1 / HB2 / HB3 / HB4)             2,322                   2,596
                                                (264 / 18 / 930 /       (622 / 83 / 576 /
                                                1,110)                  1,315)
driven by another delay cell                    1,495                   1,407
worst slew at SS, of 320 ps                     181.3 ps (input)        191.8 ps (load)
worst slew at FF, of 320 ps                     114.9 ps (input)        105.8 ps (input)
99th percentile slew at SS, input and output    69.5 ps, 52.3 ps        106.7 ps, 125.0 ps
worst load at SS and FF, of 23.04 fF            6.86 fF, 7.54 fF        10.40 fF, 11.56 fF
largest fanout, longest output wire             7, 21.7 um              13, 26.8 um
worst hold slack through one, SS and FF         26.3 ps, 10.8 ps        22.2 ps, 9.6 ps
worst setup slack through one, SS and FF        26.5 ps, 149.1 ps       13.2 ps, 143.8 ps
pins without an access point                    0 of 4,644              0 of 5,192
router violations or log lines naming one       0                       0
sign-off items naming one                       6, all passed           6, all passed
=============================================== ======================= =======================

The sign-off items that name a delay cell are the electrical check's worst
loads, which in both blocks are delay cells (hold53075 in the tile and
hold58967 in the center). The same check with the sign-off command's own
extraction of each corner reads those loads as it does (6.26 fF and 9.95 fF
at SS), with worst slews of 166.9 ps and 183.8 ps. The center's hold58967,
an HB2xp67 that drives 13 loads over 26.8 um, also has the worst slew, at 60%
of the limit. No delay cell drives a port. Every marker of the sign-off DRC
deck is of a rule that stock blocks break too. Of the checked delay cells,
22.0% touch one in the tile and 23.3% in the center, against 36.7% and 35.7%
of the other cells, and none of these markers is of the M1 spacing rule
(M1.S.2).

The deck checks 36 of the tile's 126 windows and 36 of the center's 162, so
the markers of the other windows are not seen. The router's violations
before its last iteration (7,591 in the tile's first) are not kept, so they
are not traced to cells. Electromigration of the delay cells is not judged.

The global routes read hold at the tile's engine and memory-tile inputs 9 ps
or more worse than the routed wires. The repair on global routes therefore
pads those inputs against a minimum input delay of 14 ps, 9 ps above the
constraints' 5 ps, and the ECO pads whatever then misses on the extracted
wires. Without this credit the padding on global routes left the south
inputs 19.1 ps of hold at FF once routed, and the row's setup at those pins
fell to +17.9 ps (release 2.1: +20.0 ps in the flow's estimate).

The ECO pads every end under 11 ps of hold in the center and 13 ps in the
tile, on the global routes' estimate, which reads a few ps better than the
routed wires at some ends. Registers that launch a path to an output port
keep their size through the ECO's repairs, because an output register sized
up for setup loses hold at a port where no pad fits within the setup
margin.

After the ECO's routing, cells outside the clock network take the next
slower threshold of the same footprint (SLVT to LVT, then LVT to RVT) where
every path through them, and through the cells that share their nets, keeps
the floor of setup at SS, 25 ps in the tile and 16 ps in the center. The
tile is timed under the constants of each of its eight places in the row
(col_id and, at the ends, the tied link with its credit inputs), because the
kit's timing arcs depend on the state of a cell's other inputs. The tile's
floor covers the setup margin against the row derived below and keeps the
row's flat timing above release 2.1's +8.8 ps, which a floor of 20 ps did
not (+7.1 ps in Spares attempt 2). The center reads within 0.7 ps of itself
in the row, so its floor needs only to keep its own setup.

A block is timed alone under its own constraints and the constants of its
place, and the row is timed flat with the same netlists and parasitics. The
two readings of a path inside a block differ only where the router's timer
times the inputs of a gate that it finds to carry one signal as switching
together. It finds more such inputs in the row than in the block alone: in
tile 0, whose west link is tied and whose east link's up flag comes from
tile 1, the AO332x1 arc that the design review names (Q1) reads 97.4 ps in
the row and 79.6 ps alone at SS, at the same input slew and load. Without
that model the two readings of every endpoint of tile 0 agree within
0.04 ps. The block's constraints cannot carry this, because no constraint
tells the timer that two inputs carry one signal, and the sign-off command's
timer has no such model. Each block therefore keeps a margin against the
row, which the flat comparison (``make flat-compare``) checks at every
endpoint of tiles 0 and 3 and of the center:

============ ====== ========================================== ============
check        margin derived from                               floor in the
                                                               flow
============ ====== ========================================== ============
setup, SS    18.5   the largest loss of a data path in the     25 ps
                    row, 17.94 ps (tile 0, one AO332x1 arc of  (recovery)
                    17.75 ps and 0.19 ps at the next gate),
                    up to the next half ps
hold, FF     9.0    the largest loss of a data path in the     10 ps (hold
                    row, 8.64 ps (tile 0, one OA331x1 arc of   repair)
                    8.36 ps), up to the next half ps
============ ====== ========================================== ============

The losses are the figures of release 2.1's layouts. The clock adds no loss
inside a block: the common-path credit covers the row's tree, and the
block's driving cell on the clock port gives a slower edge than the row's
leaf buffer (48.9 against 25.2 ps at the first buffer at SS), which reads
the block alone up to 4.6 ps worse.
Both readings take the same parasitics and derates. The block constraints
load every output with 5 fF at both corners, and the row loads a link
output less, so a loop from a port register through its port buffer back
into the block reads up to 5.9 ps less hold in the row (tile 3 and the
center). The hold margin covers it. A minimum load of 0 on the outputs
removes most of that loss in the comparison (0.01 ps in tile 3, 3.3 ps in
the center), but it was not run through the sign-off command's sdc and
slack checks, so the constraints keep one load for both corners.

================= ================ =================
interface         minimum input    minimum output
================= ================ =================
north, south      5 ps             0 ps
links             80 ps            -112 ps
chip NoC          5 ps             0 ps
scan              5 ps             0 ps
================= ================ =================

Each minimum is the figure at FF, where it binds, because a constraint gives
one number for both corners.

Links between blocks are registered at both ends and cross a 2.7 um channel
without a buffer. The cycle less the setup uncertainty is 660 ps. The channel
wire (5 ps) and the skew between the clock pins of adjacent blocks (20 ps)
leave 635 ps, which is split evenly between the sender and the receiver.

============================== ==========================================
link constraint                value
============================== ==========================================
output delay, maximum          345 ps (the sender keeps 315 ps)
input delay, maximum           345 ps (the receiver keeps 315 ps)
============================== ==========================================

The resets core_rst_n and noc_rst_n are asynchronous. Each is bounded to
680 ps from its port with no hold check. The blocks' Liberty views carry the
recovery checks of the reset synchronizers as recovery arcs at core_rst_n and
noc_rst_n, so that a level above times the raw resets under this bound. The paths between core_clk and
noc_clk in the bridge are bounded to 680 ps in both directions with no hold
check. In func mode scan_en holds every scan mux on its functional input, so
no register takes scan_in and nothing reads scan_out. The scan ports are
timed for hold only in this mode, since the timer does not switch off the
scan flops' SI checks by case analysis. The layout leaves scan_en free and times it as an input
that changes half a cycle after each clock edge, so that repair builds the
scan_en tree and fixes hold on the chains.

Constraint files
~~~~~~~~~~~~~~~~

The constraints are written in ps and fF, one file for each level and mode in
``constraints/``. Synthesis and layout read the func file of their level.
Sign-off reads both.

============ ============================== ==================================
level        func (680 ps, scan_en = 0)     shift (10000 ps, scan_en = 1)
============ ============================== ==================================
tile         ``tile_func.sdc``              ``tile_shift.sdc``
center       ``center_func.sdc``            ``center_shift.sdc``
row          ``row_func.sdc``               ``row_shift.sdc``
============ ============================== ==================================

NoC bridge
----------

The bridge (``noc_bridge``) joins the center core's NoC port to the chip NoC.
On the core side it is a link endpoint on core_clk that follows the rules of
Links and flits. The ``ingress_*`` signals carry flits into the core with the
bridge as sender, and the ``egress_*`` signals carry flits out of the core
with the bridge as receiver. ``ingress_up`` is high while the bridge can carry
traffic. On the NoC side it is the AXI4-Stream port of the interface
description (NoC port) on noc_clk. Every output comes from a register of its
own clock. Every input is registered before use, except noc_tx_tready, which
decides at once whether the egress beat registers load.

==================== ========= ================================================
module               clock     function
==================== ========= ================================================
noc_reset_handshake  both      reset synchronizers, flush, ``ingress_up``
noc_beat_accept      noc_clk   input registers, ``noc_rx_tready``, ingress
                               FIFO writes
noc_async_fifo       both      FIFO with Gray pointers and gated entry clocks
noc_gray_pointer     one       binary and Gray pointer registers
noc_beat_split       core_clk  beats into flits, ingress link sender
noc_flit_accept      core_clk  egress link receiver, bank choice, credits
noc_beat_form        noc_clk   egress beats, ``noc_tx_*`` registers
==================== ========= ================================================

The FIFO storage and the ingress beat register are the only state without a
reset. An entry is read only after it has been written, and the beat register
is written into the FIFO only after a beat was taken into it.

Ingress
~~~~~~~

A beat is accepted at a noc_clk edge where noc_rx_tvalid and noc_rx_tready
are both high, and it is taken into the input registers at that edge. A beat
with no valid slot is dropped there. Any other beat is written into the
ingress FIFO at the next noc_clk edge. The FIFO holds 8 beats of 292 bits
(valid, vc, head and data of each slot). noc_rx_tready is a register. It is
high while the port is open and the FIFO, as the NoC side sees it, keeps a
free entry after the writes of every beat taken so far and of one more beat.

On the core side the oldest beat is moved into a beat register as soon as the
previous beat has sent its last flit. Its valid slots leave on the ingress
link as flits, slot 0 first, one per core_clk cycle. A flit leaves on channel
c only while the credit counter of c is nonzero. The counters add the
registered ``ingress_credit`` pulses and are held at zero while
``ingress_up`` or the registered ``egress_up`` is low. A flit that waits for a
credit holds the flits behind it on both channels, which is why the NoC port
has its ordering rule. A read of a tile that waits for the reads of the
other half (Configuration) holds them in the same way. The ingress sends no
flit in the cycle before a reset of the NoC side lowers ``ingress_up``,
since the center would drop it.

Egress
~~~~~~

A flit on the egress link is taken into an input register only if
``egress_up`` is high in the same cycle, and it is written into the egress
FIFO in the next cycle. The FIFO holds 32 flits in an even and an odd bank of
16, each with its own Gray pointers. Flits go to the banks in turn, the first
after a flush to the even bank. Each bank's write pointer then moves at most
once in two core_clk cycles and its read pointer at most once per noc_clk
cycle. A single pointer over 32 entries would step by two when a beat takes
two flits, and a core_clk edge between the two bit changes could sample a
wrong value.

The NoC side loads its output register when the register is empty or its beat
is accepted in the same cycle. The oldest flit goes into slot 0. If the flit
after it has also reached the NoC side, it goes into slot 1, so two queued
flits always share a beat. Otherwise slot 1 is sent with its valid bit low,
and its other bits are left from an earlier beat. A loaded beat does not
change until it is accepted.

The bridge grants a credit for channel c, at most one per cycle, while
``ingress_up`` and the registered ``egress_up`` are high and fewer than 16
credits of c are outstanding. Outstanding credits are the credits granted and
not yet used plus the flits of c in the egress FIFO as the core side sees it.
A flit stops counting in the cycle that the read pointer of its bank reaches
the core side. Each channel thus holds at most 16 of the 32 entries, and
because writes alternate, no bank holds more than 16. Credits not yet used are
forgotten when ``egress_up`` or ``ingress_up`` falls. The count of freed
entries assumes that a bank's read pointer, as seen on the core side, moves at
most once per core_clk cycle, which holds while noc_clk is not faster than
core_clk.

Rates
~~~~~

The rates below were measured in a simulation of the bridge alone, against a
stand-in for the core that follows Links and flits and with the NoC always
ready.

=================================== ==========================================
traffic                             rate
=================================== ==========================================
NoC to core, beats of two flits     1 flit per core_clk cycle
NoC to core, beats of one flit      1 beat per noc_clk cycle
core to NoC, both channels          1 flit per core_clk cycle
core to NoC, one channel            1 flit per core_clk cycle
=================================== ==========================================

A credit comes back about 10.5 core_clk cycles after it was granted, through
the core's sender, the input register and FIFO write, the write pointer's
crossing, the beat, and the read pointer's crossing back. Full rate on one
channel needs about 11 credits for that channel, so each channel has 16 and
the center's credit counters for the NoC port count to 16. With 8 credits a
channel the rate was 0.76 flit per core_clk cycle.

Resets and flushes
~~~~~~~~~~~~~~~~~~

The bridge has three reset synchronizers of its own: core_rst_n on core_clk,
noc_rst_n on noc_clk and noc_rst_n on core_clk. They do not clear the FIFOs
directly. The FIFOs and the logic around them are cleared on both sides
together by a flush, which a state machine on noc_clk leads through a
four-phase handshake with the core side.

======== ================== ============ ============= ========================================
state    ``noc_rx_tready``  NoC side     flush request next state, when
======== ================== ============ ============= ========================================
OPEN     high if room       running      low           CLOSE, when the core is seen down
CLOSE    low                held         high          CLEAR, when the core side is in flush
CLEAR    low                cleared      high          RELEASE, when the core is no longer down
RELEASE  low                cleared      low           OPEN, when the core side has left flush
======== ================== ============ ============= ========================================

The core side is in flush while it sees the flush request, and is cleared
then. A core reset sets a core-down flag that is cleared only in a flush after
the reset has ended, so a reset shorter than the crossing is never lost.
``ingress_up`` is a register that is high only while the core side is neither
in flush nor down. noc_rst_n puts the NoC side into CLEAR with its output
register emptied, and puts the core side into flush at once through its own
reset synchronizer. In OPEN the egress beat register is loaded as above. In
every other state no beat is loaded, and a beat that is already presented
stays until it is accepted or noc_rst_n is asserted.

The chip NoC must hold noc_rx_tvalid low while noc_rst_n is asserted, as
AXI4-Stream requires of a sender in reset, because noc_rx_tready falls only at
the first noc_clk edge of the reset.

======================================= ================================== =================================
outcome                                 core_rst_n alone                   noc_rst_n alone
======================================= ================================== =================================
``noc_rx_tready`` falls                 at a noc_clk edge at most one      at the first noc_clk edge
                                        core_clk cycle and three noc_clk
                                        cycles after core_rst_n falls
beats accepted and not yet sent         discarded                          discarded
on the ingress link
presented egress beat                   kept unchanged until accepted      dropped
flits in the egress FIFO                sent until the port closes, the    discarded
                                        rest discarded
``ingress_up`` low                      from the first core_clk edge       from the first core_clk edge
``ingress_up`` high again               at most 14 ns after the reset ends at most 14 ns after the reset ends
``noc_rx_tready`` can rise              within 4 noc_clk cycles after      within 4 noc_clk cycles after
                                        ``ingress_up`` rises               ``ingress_up`` rises
======================================= ================================== =================================

With both resets the later release counts. The bound of 14 ns holds at the
periods of Clocks (0.680 ns and 1.000 ns). Of the flits queued when a flush
begins, those that are still delivered are the oldest, in order. In the
simulation of the bridge alone ``ingress_up`` rose at most 11.6 ns after the
reset ended and ``noc_rx_tready`` could rise at most 2.7 ns after
``ingress_up``.

Crossings
~~~~~~~~~

Every synchronizer is a two-stage ``synchronizer``. Those of the pointers are
cleared by the flush of their own side, and those of the handshake by the
reset of their own side.

================================== ========= ========= ======================================
instance in ``noc_bridge``         from      to        carries
================================== ========= ========= ======================================
u_reset_handshake.u_down_to_noc    core_clk  noc_clk   core-down flag
u_reset_handshake.u_clear_to_noc   core_clk  noc_clk   core side in flush (acknowledge)
u_reset_handshake.u_flush_to_core  noc_clk   core_clk  flush request
u_ingress_fifo.u_write_to_read     noc_clk   core_clk  ingress write pointer, 4-bit Gray
u_ingress_fifo.u_read_to_write     core_clk  noc_clk   ingress read pointer, 4-bit Gray
u_egress_even.u_write_to_read      core_clk  noc_clk   even bank write pointer, 4-bit Gray
u_egress_even.u_read_to_write      noc_clk   core_clk  even bank read pointer, 4-bit Gray
u_egress_odd.u_write_to_read       core_clk  noc_clk   odd bank write pointer, 4-bit Gray
u_egress_odd.u_read_to_write       noc_clk   core_clk  odd bank read pointer, 4-bit Gray
================================== ========= ========= ======================================

The reset synchronizers are u_reset_handshake.u_core_reset (core_rst_n to
core_clk), u_reset_handshake.u_noc_reset (noc_rst_n to noc_clk) and
u_reset_handshake.u_noc_reset_core (noc_rst_n to core_clk). The FIFO words
cross without synchronizers. The ingress storage is read into the core-side
beat register, and the egress storage into the ``noc_tx_*`` registers, only
where the synchronized write pointer shows the entry as written.

Protocol models
---------------

The credit protocol of a link, the reduction join and the hold on reads of
tiles are model-checked with Rumur in ``model/murphi``. ``make model`` runs the
checks below, and ``make model-faults`` runs the rules that this
specification replaced, each of which must fail. The link and join models
advance in whole core clock cycles and hold every register that the protocol
reads. The reply model moves one flit per step. All three use the smallest
sizes at which requests collide.

Link model
~~~~~~~~~~

Two blocks share one link. Either block is reset at any cycle, independently
of the other, and its ``up`` then stays low for at least three cycles. Outputs
are registers and inputs are registered, so a flit, an ``up`` value and a
credit each take one cycle between the blocks. D is 2, both channels are
modeled, and the receiver's credit limits are written at any cycle with any
value from 0 to D + 1. Flits carry a sequence number per channel. The model
checks that:

* no flit arrives without a credit, and no buffer overflows;
* no flit sent before the receiver's reset is taken after it;
* the flits of a channel are delivered in order and none is lost between
  resets;
* on a quiet link with both sides up, the sender's counter equals the
  receiver's unused credits, and the credits outstanding equal min(limit, D),
  or more only while credits granted under a higher limit are unused;
* from every state, a link whose resets stop delivers every pending flit.

Flits travel from block 0 to block 1 only, while credits flow both ways and
both blocks are reset. The other direction shares only the resets and the
``up`` wires with this one, and its flits would multiply the states without
adding a case. Credit limits are written at block 1 only, for the same reason.

Join model
~~~~~~~~~~

One block has the ports W, E and N, each with an RC register and a reduction
buffer of depth 2, and a group table of two groups. Entries take one of five
shapes: no branch, W, E and N, W and E, or all three. The join follows Join
above: the candidates, one join per cycle with the lowest port first, the
entry copy stored with each flit, dropped and joined flits written as empty
entries, pass-through flits granted by the allocator, the busy rejection, the
flush in the cycle after it passes RC, and the mixed_join count. The upstream
blocks send only into free buffer space, and each flit carries the number of
its reduction. The model checks that:

* a join takes one flit from every expected branch of its entry, all of one
  group, one entry version and one reduction, and the reductions of a group
  join in order;
* every waiting flit carries the current entry of its group, on a branch that
  the entry expects;
* two waiting heads of different groups, one of them on a branch that the
  other's group expects, are counted as mixed_join;
* a flush drops no head of a join whose operands were all candidates in that
  cycle, unless a join at a lower port fired;
* an error is counted only after software broke a rule;
* once traffic stops, every reduction completes, without a flush when
  software kept the rules and with flushes of busy groups when it did not.

Software breaks a rule when it sends a group on a branch that another group in
flight expects, sends a reduction flit on a branch that its group does not
expect, or writes or flushes a group in flight. After such a write or flush
the data and order checks of that group are suspended until no flit of it is
left.

The traffic check starts from every pair of shapes, keeps the table, and sends
on all three ports in every cycle, up to two reductions ahead on each branch.
The configuration check adds one write and one flush at any cycle, with one
new flit per cycle and one reduction ahead. The model leaves out the fork
mask, the parent port and root flag, the lanes and their back-pressure, the
allocation of sums, the south port and the credits of the input links. It
also lets the flit in RC join behind flits that do not wait, where the block
makes it wait and join from the head.

Reply model
~~~~~~~~~~~

The model holds the inputs on the paths of reads and replies next to the
center: the west and east link inputs of the center, the inputs of tiles 3
and 4 that face the center and, in the west half, the input of tile 2 that
faces the center and the input of tile 3 from tile 2. Each input holds two
flits and takes a flit only into free space. A step moves one head to the
next input or out of the row, in any order. The head of the NoC ingress
stands for the whole ingress, since every flit behind it waits with it, and
carries a flit for one half, a fork to both halves, or a read of tile 4,
tile 3 or tile 2. The center counts reads of tiles as Configuration gives,
with a bound of three. A read turns into a reply in the input of its tile
that faces the center, and the reply of tile 2 then passes the input of tile
3 from tile 2. A reply leaves the count as it enters a center input. Tiles 3
and 4 send flits toward the opposite half at any time, and tile 2 toward the
opposite half or the chip NoC. The engine, memory-tile and outer ports and
the NoC egress take flits at any time, and the sources can stop after any
step. The model checks that:

* the count equals the reads of tile 2 on their way and the replies not yet
  at the center;
* every such read and reply lies in the half recorded with the count;
* once the sources stop, every flit leaves the row.

With a bound of three, two replies can wait in one input, or one in each of
the three inputs of the west half. A release travels as a reply. The model
leaves out tiles 0, 1 and 5 to 7 and reads beyond tile 4, since the east half
mirrors the west, and forward flits beyond tiles 3 and 4, which wait on the
input of tile 2 as a read of tile 2 does. It also leaves out the reduction
channel, credit counters, cycle timing, resets, and reads of the center and
to 15, which are not held and enter no tile. D is 2 and the bound 3, where
the design has 6 and 15.

Results
~~~~~~~

============= ========== ====== ======
check         states     time   result
============= ========== ====== ======
link          50,435     10 s   pass
link-late     54,357     9 s    pass
join-traffic  379,072    17 s   pass
join-config   5,077,927  215 s  pass
reply         419,832    5 s    pass
============= ========== ====== ======

Times are for two threads. Each replaced rule below fails its check.

============================ =============================================== ==================================
variant                      replaced rule                                   failing check
============================ =============================================== ==================================
link-grant-while-down        credits granted while the sender is down        credit balance on a quiet link
link-receiver-keeps-credits  granted credits kept when the sender goes down  credit balance on a quiet link
link-sender-keeps-credits    counter kept when the receiver goes down        sender credits above D
link-limit-into-count        a new limit loaded into the grant count         flit without a credit
link-limit-unchecked         limits outside 1 to D accepted                  credit without a buffer entry
link-short-reset             ``up`` low for two cycles                       flit from before the reset taken
link-early-unlimited         a grant against D alone in the cycle of a pop   credit above the limit
join-held-write              a write to a busy entry held in RC              deadlock
join-no-drop                 flits from unexpected branches kept             waiting flit on an unexpected branch
join-busy-heads              busy taken from the buffer heads only           waiting flit with an old entry
join-busy-no-route           busy without the flits in RC                    waiting flit with an old entry
join-mixed-count             mixed_join counted only as a flit reaches       mixed heads not counted
                             its head
join-flush-first             a head that a flush drops is no candidate       join lost to a flush
reply-both-halves            reads of both halves in flight                  deadlock
============================ =============================================== ==================================

Rules settled by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``up`` must stay low for at least three core cycles each time it falls. With
two, a sender that still sees the receiver up in the first cycle of its reset
sends a flit with an old credit, and the receiver takes it in the first cycle
after the reset. In the same way a credit granted in the last cycle before the
receiver sees the sender's ``up`` fall reaches a sender whose reset has
already ended, and is counted although the receiver has cleared it. The
minimum reset lengths cover this for the blocks of the row, and every neighbor
must meet it as well.

The busy state covers every waiting flit of the group, in any position of a
reduction buffer, and every flit of the group in RC that joins. With busy
taken from the heads only, a write is accepted while a flit of the group
waits behind a pass-through flit, and that flit later waits at the head with
an entry that no longer expects its branch. Without the flits in RC, a write
in the cycle that a flit of the group is in RC has the same outcome.

The mixed_join condition is evaluated for every waiting head in every cycle.
Counted only in the cycle that a flit reaches its head, a group-0 head on N
that waits for E goes uncounted when a group-1 flit later reaches the head on
E, because group 1 does not expect N.

The join that fires in the cycle in which a flush drops the heads of its
group takes its heads, waiting or flushed, and the flush drops only the
heads that remain. With a flushed head taken as no candidate, the last
operand of a join that is in RC in the cycle after the flush passed RC finds
its partner dropped, the sum is lost, and the operand waits at its head with
the group busy until the next flush.

Reads of one half can be in flight together. Their replies wait in the input
of their tile that faces the center and in the inputs of tiles nearer the
center, and no ring forms. With reads of both halves in flight, a read of
tile 3 and one of tile 4 can hang the row with only a fork behind them and
two flits from each of tiles 3 and 4 toward the opposite half, which fill
the link inputs of the center and the inputs of tiles 3 and 4 that face the
center. A reply leaves the count as it enters the center's input, before it
reaches the chip NoC. A read of the other half can then leave while that
reply still waits there, because from that input the reply waits only on the
egress.

A flush leaves the flits of the group that are in RC, behind other heads or
still on their way. Those flits pair with later flits of the group, so after a
flush software stops every sender of the group and flushes again until the
busy bit reads 0 before it starts the group again.

A write to an entry that is not busy is accepted while a reduction of the
group is still on its way to the block. That reduction then joins on the new
branches and its sum is undefined, so software writes an entry only while its
group is idle.

Power virus
-----------

The power-virus run of the testbench (``+test=virus``) loads every link, fork
and lane of the row at once, and its window gives the activity behind the
power and IR-drop figures. Two groups are in flight together. Group 52 is an
all-reduce rooted at the center with the NoC as its third branch. Every tile
joins its engine port, its memory-tile port and its outer link, the center
joins both links and the NoC, and the result goes back on every branch and to
the NoC. Group 53 is a broadcast from the NoC. The center forks each flit to
both links, and every tile forks it to its engine port, its memory-tile port
and its outer link (tiles 0 and 7 have no outer link). Every engine and
memory-tile neighbor sends a partial of group 52 whenever it holds a credit,
and the NoC sends partials of group 52 and flits of group 53 in turn. All
payloads are random. The load is counted over a window of W = 1500 cycles
that opens 150 cycles after the traffic starts (FIGURE virus_start_ns and
virus_end_ns, 207 ns and 1227 ns at 0.68 ns), and the run ends within 6,000
cycles.

Rates
~~~~~

Every block joins once for each reduction, at LANES/4 = 0.5 a cycle, which is
the throughput of its lanes. The results return at 0.5 a cycle and share
every link away from the center and every engine and memory-tile output with
the broadcast, which the NoC delivers at the remaining 0.5, so these run at
one flit a cycle. Partials are the only traffic toward the center, so the
engine and memory-tile inputs and the links toward the center carry 0.5 flit
a cycle.

The inputs and the links toward the center cannot all run at one flit a
cycle. Traffic toward the center ends in a join or at the NoC output. Joins
take LANES/4 a cycle at every block, and the link from the center into the
NoC bridge, which carries one flit a cycle, has half of it left beside the
results. The sixteen engine and memory-tile inputs could therefore carry at
most 0.5 flit a cycle more among them. The virus leaves that half of the NoC
output unused.

=================================== ========================== ==============
link                                carries                    flits a cycle
=================================== ========================== ==============
engine and memory-tile outputs      results and broadcast      1
engine and memory-tile inputs       partials                   LANES/4
links away from the center          results and broadcast      1
links toward the center             partial sums               LANES/4
NoC input                           partials and broadcast     1
NoC output                          results                    LANES/4
=================================== ========================== ==============

The testbench does not reach inside the row, so that it runs unchanged on the
netlists of every level. It counts flits at the row's pins, and derives the
links between the blocks and the lanes from those counts. A flit counted at a
pin after it has passed an inner point may have passed that point before the
window opened, so the count at the pin, less the most flits that can be held
between the two points, is a lower bound for the inner point. Between a link's
pins and the join or output behind them at most D = 6 flits are held, because
each holds one of that link's credits. The NoC ingress holds at most 20 flits
(its input register, a FIFO of 8 beats and the beat register, two flits a
beat) ahead of the center's buffer. The window opens and closes on core_clk
edges and beats are taken on noc_clk edges, so the NoC port may miss one beat
of two flits. A join passes its four words through the LANES lanes in
4/LANES cycles, so a lane is busy for 4/LANES cycles a join.

At the end of the window the run asserts each bound below. A miss is an error
that begins with "virus load:", and fails the run.

=============================== =================================== ======================
count over the window           derived from                        at least
=============================== =================================== ======================
engine, memory-tile outputs     the row's pins                      W = 1500
engine, memory-tile inputs      the row's pins                      LANES/4 W = 750
NoC output                      the row's pins                      750 - 2 = 748
NoC input                       the row's pins                      1500 - 2 = 1498
tile joins                      engine partials less D              750 - 8 = 742
tile lanes, busy cycles         joins times 4/LANES                 1484
center joins                    NoC partials less 20 and D          750 - 2 - 28 = 720
center lanes, busy cycles       joins times 4/LANES                 1440
links away from the center      forward flits at the engine output  1500 - 8 = 1492
                                of the receiving tile, less D
links between tiles, toward     joins of the receiving tile less D  742 - 8 = 734
the center
links into the center           center joins less D                 720 - 8 = 712
=============================== =================================== ======================

Every count at a pin equals its full value (1500 at the engine and
memory-tile outputs, 750 at their inputs, 1500 at the NoC input and 750 at
its output) in Verilator and in the four-state simulator, on RTL and on the
final netlist of every level, so each derived count sits exactly at its
bound.

``make bench-fault`` runs the virus with ``+idle_lane=3``, in which the engine
neighbor of tile 3 offers a partial only every fourth cycle. Tile 3 then joins
at 0.25 a cycle and keeps its lanes busy half the time, the work of one of its
two lanes. The whole all-reduce and the broadcast behind it fall to half rate,
every data check still passes, and all 59 bounds fail (tile 3's lanes busy in
at least 734 of 1500 cycles against 1484). The target passes only when the
run fails with that message.

Activity on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make netlist-activity`` runs the virus and the sustained run on the final
netlist of each level as its sign-off configuration runs it: the tile's
netlist with the rest of the row in RTL, counted in ``u_tile_3``, the
center's netlist with the tiles in RTL, counted in ``u_center``, and the row's
netlist with the blocks' netlists, counted over the whole row. The virus is
counted over its window and the sustained run from its first case to the end
of its last (40 ns to 2957 ns, 4290 cycles), drains between cases included.
The simulator records activity from a given time to the end of a run, so each
workload runs twice, from the start and from the end of its window, and the
window is the difference. Every run must end in BENCH PASS, so these runs
also show the virus and its load bounds passing on every level's netlist.
The check fails unless the virus toggles more per net and cycle than the
sustained run at every level, and for the row also on its own nets.

========================== ========= ============== =============== ========
nets                       count     virus window   sustained run   ratio
========================== ========= ============== =============== ========
tile, ``u_tile_3``         65,960    0.1660         0.0717          2.3
center, ``u_center``       79,656    0.1493         0.0315          4.7
row, all nets              621,293   0.1593         0.0656          2.4
row, its own nets          13,957    0.3060         0.1405          2.2
========================== ========= ============== =============== ========

Toggles are per net and core cycle, on the hand-off netlists. The fourteen
runs (two on RTL for the windows) took 8 min 41 s on four cores. The row's
pair of virus runs took 50 s and 51 s and its sustained pair 85 s and 83 s,
most of it to record activity, since the row's virus alone runs in 5.6 s, so
the whole virus is run at every level. ``make netlist-activity-fault`` gives
the check the two workloads swapped, a missing file and a file cut short, and
passes only when each of them fails.

Spare cells
-----------

The tile and the center carry clusters of spare cells, so that a late logic
fix can be made in metal alone on the released database. A cluster holds the
same set of gates and flip-flops in every place, with the tie cells that hold
their inputs low. The clusters lie on a grid over the core, so that every
register of a block has a spare of each kind within reach.

Mix
~~~

The mix follows from the fixes that the design's likeliest late changes
would need. Each fix below is written in the cells of one cluster, or of two
neighboring clusters where it touches several bits.

================================ =============================================== ==============================
fix                              logic that it changes                           spares that it takes
================================ =============================================== ==============================
grant or priority term           a requester's grant is its eligible bit,        NAND2 or NOR2 for each term
                                 masked by every eligible requester of higher    added to an AND or an OR,
                                 priority that shares a port with it             AOI21 or OAI21 to merge a
                                                                                 term into a gate's output,
                                                                                 INVx2 for the polarity
credit counter bit               a sender's credits are a thermometer code of    AOI22 or OAI22 with an INVx2
                                 D bits per port and channel, shifted up on a    for a bit's shift select,
                                 return and down on a grant. A receiver counts   DFFHQNx1 for a bit added,
                                 its unused credits in a 4-bit up and down       XOR2 and AOI21 for a counter
                                 counter.                                        bit's sum and carry
group-table field                an entry's fork (4 bits), expected (4),         NOR2 and NAND2 for a field's
                                 parent (2) and root (1) are decoded in route    decode (the parent's one-hot
                                 computation. The parent becomes a one-hot       mask), AOI22 or OAI22 for the
                                 mask, and the root flag selects between the     select
                                 fork and the parent for a sum.
header decode                    the mode (15:14), the configuration target      XOR2 for each bit compared,
                                 (13:10) and the column range compares           NAND2 and NOR2 to combine
                                                                                 them, AOI21 or OAI21
reset value                      a synchronous reset is a gate in front of the   NOR2 and INVx2 for each bit
                                 register's D input                              whose reset value becomes 1
                                                                                 (D or reset), NAND2 and INVx2
                                                                                 for one that becomes 0
one register stage on a port     a control bit of a link (valid, vc, up or a     DFFHQNx1 and INVx2 for each
                                 credit bit) delayed by one cycle                bit, BUFx2 to drive the pin
================================ =============================================== ==============================

A new field of the group table takes a flip-flop in each of its 64 entries,
and a stage on a whole link direction takes 149, so neither can be made from
spares. Such a change needs a new layout.

=========== ============ ==================================================
cell        per cluster  reason
=========== ============ ==================================================
DFFHQNx1    2            a register stage or a counter bit added
NAND2x1     2            terms of grants, decodes and enables
NOR2x1      2            the same in the other polarity, and reset values
AOI21x1     1            a term merged into a gate's output
OAI21x1     1            the same in the other polarity
AOI22x1     1            a two-way select, such as a thermometer bit
OAI22x1     1            the same in the other polarity
XOR2x1      1            a compare or a counter bit's sum
INVx2       2            polarity, and the QN output of a spare flop
BUFx2       1            a port pin, or a net across a cluster pitch
TIELOx1     2            the tie nets of the cluster
=========== ============ ==================================================

The gates are of the smallest drive, because a fix drives the few pins of the
logic it replaces. The inverters and the buffer have twice that drive, since
they carry a fixed net to a register up to the reach away or to a pin. Every
spare is LVT. A metal-only ECO cannot change a cell's threshold, and a fix on
the allocator's one-cycle path needs the faster of the two thresholds that
no limit holds to a share.

Count and placement
~~~~~~~~~~~~~~~~~~~

The clusters lie on a grid of 14.4 um by 16.2 um, as many columns and rows
as the core holds at that pitch when rounded. Each cluster takes the free
place nearest its grid point, in a gap between two M5 pairs, where it stands
as three short rows (2.4 um by 0.81 um). The clusters keep clear of the port
register bands, of the M5 pairs, under which the clock buffers are moved
after the tree is built, and of the first and last rows of the core.

A point of the core lies at most half a pitch in each direction from its
cluster's grid point (7.2 um plus 8.1 um, 15.3 um), and a cluster's offset
from its grid point adds a few microns. The reach bound is 20 um (Manhattan distance between cell
centers) from every register to the nearest spare of each kind.

======= ============ ======= ========= ========== ============ ======== ============
block   clusters     spares  tie cells area       cell area    share    worst reach
======= ============ ======= ========= ========== ============ ======== ============
tile    45 (9 x 5)   630     90        85.9 um2   8,154.8 um2  1.05%    16.52 um
center  60 (12 x 5)  840     120       114.6 um2  10,727.2 um2 1.07%    16.55 um
======= ============ ======= ========= ========== ============ ======== ============

The figures are those of the record run of layout-10 after
the ECO stage of the flow (``make check-spares`` and the census of that
stage). The area and the share count the spares with their tie cells, cell
area counts every other cell but taps and fill, and the worst reach is that
of the register farthest from its nearest spare of any kind.

Ties, outputs and the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare, the flip-flop's D and CLK included, is tied low
through a tie net of its own cluster. A cluster's 31 inputs share two
TIELOx1 cells, at most 16 inputs on a tie net, so that each tie net stays
inside its cluster. With every input constant a spare never switches and
draws leakage alone.

A spare's outputs have no net. It then loads nothing, takes no track and
starts no timing path, and a fix that uses it has no wire to remove at its
output.

Spares, their tie cells and their tie nets are marked do-not-touch, and the
cells are placed as firm. Repair then neither sizes, buffers nor removes
them, legalization leaves them in place, and the threshold recovery after
routing leaves their masters. The spare flip-flops are plain DFFHQNx1 cells.
They are placed after the scan swap and are never stitched, so a spare flop
that a fix uses is a register outside the scan chains. Its CLK is tied low
like its other inputs, and no spare is on the clock tree.

A fix that uses a spare flop takes its CLK off the tie net and connects it
to the output net of the clock tree's leaf buffer nearest the spare, on the
clock and behind the clock gate of the registers that it joins. The net is
then routed incrementally. The ECO's timing run, with propagated clocks on
the extracted wires, holds the flop to setup and hold like any register, and
shows the leaf's added load in the arrivals of the registers that share it.

Checks
~~~~~~

The floorplan check holds the spares of each block after placement
(``make check-floorplan``) and after the ECO stage of the flow
(``make check-spares``):

* The clusters are those of the grid, and every cluster holds the mix above,
  by kind and master, with its tie cells.
* The block holds the count of each kind for its clusters.
* Every register lies within the reach of a spare of each kind.
* Every spare input is on a tie net of its own cluster, driven by a TIELOx1,
  and no tie net has more inputs than the limit above.
* No spare output has a load.
* No spare is a scan flop or has a pin on a net of the scan chains or of the
  scan enable tree.
* No spare has a pin on a clock net, and every spare flop's CLK is tied.
* Spares, tie cells and tie nets are do-not-touch, and the cells are firm.
* Spares lie in the core, off its first and last rows, clear of the port
  register bands and of the M5 pairs.

After the ECO stage the check also compares each spare's master and place
with those of the placed design, so that no repair or recovery has changed
one. A block without spares fails every spare item. ``make
check-floorplan-fault`` runs the check on two copies of the tile's placed
design, one with a spare taken out of cluster 0 and one with a spare output
put on a register's data net, and passes only when the first fails on the
mix and the second on the outputs. Both blocks of layout-10 pass every
spare item after placement and after the ECO stage, and those of release
2.1, which have no spares, fail every one.

Metal-only ECO
--------------

A logic fix after release is made on the block's released database without
adding, removing, moving or resizing a cell. The base layers stay as
released: diffusion, poly, the cells' own M1 and the placement, fill
included. A fix changes only the signal wires from M2 up and the vias to the
pins. The RTL and the flow's scripts of the release stay as they are, so that
make rebuilds the database, and the fix is a script on that database with
its RTL change as a patch that make applies to a copy.

Procedure
~~~~~~~~~

#. The RTL change is written as a change of the netlist in the kinds of the
   spare mix.
#. Each cell that the fix needs takes the nearest unused spare of its kind to
   the pins that it connects, within the reach.
#. The spare's inputs are taken off their tie net and connected to the fix's
   nets, its output drives the fixed net, and the pins of the replaced logic
   are taken off their old nets. A spare flop's CLK goes to its nearest leaf
   of the clock tree (Spare cells). A tie cell whose net loses every input
   stays in place.
#. Every touched net is routed again: an incremental global route, the wires
   of the touched nets removed, and a detailed route on the block's signal
   layers.
#. Parasitics are extracted, and the fix is checked by timing in both modes
   at both corners, by the router's DRC count, by equivalence of the final
   netlist with the patched RTL, by the testbench on that netlist and by
   sign-off of its own configuration.

Repair cannot add a cell here. A setup or hold miss that the fix leaves is
cleared by another spare (a BUFx2, or two INVx2 as a delay) or by routing the
net again, and otherwise needs a new layout.

Sign-off settings
~~~~~~~~~~~~~~~~~

An ECO has a sign-off configuration of its own with the block's limits and
targets, and a frozen table against the release:

.. code-block:: toml

   [frozen]
   start = "build/layout/tile/final.def"
   keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
   except = ["spare_12_dffhqnx1_0"]
   reason = "a spare flop that the fix uses joins the clock tree at its leaf"

The start is the tile's routed design as make rebuilds it from the release.
base_layers holds every cell, fill included, in its released place, which is
what makes the change metal-only. The netlist and its logic are left free
because the fix changes them. except names exactly the spares that the fix
uses (the flop in the example), and only a spare flop needs it, since it
becomes a sink of the tree.

No ECO has been made on this base. Its spares are placed, tied and checked,
and none is used.
