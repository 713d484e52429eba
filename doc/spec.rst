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
D          8       depth of every input buffer, per port and channel
LANES      4       reduction lanes in every tile and in the center (2 to 4)
GROUPS     64      entries of every group table
========== ======= ================================================================

LANES is a parameter of ``switch_tile`` and ``switch_center`` with its chosen
value as the default. The row never overrides it.

D follows from the credit round trip. A credit spent by a sender's allocator
in cycle 0 is usable again in cycle 7 when the receiver drains at full rate
(output register 1, receiver input register 2, buffer write 3, allocation and
pop 4, credit register 4, sender credit register 5, counter update 6). Seven
credits cover the loop, so D = 8 keeps a link at one flit per cycle with one
entry to spare.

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
  occupied).
* When the far side's ``up`` falls, each side clears its credit state: the
  sender's counters go to zero, and the receiver forgets the credits that it
  had granted and that were not used. Flits already held in a receiver's
  buffers stay and are delivered.
* A receiver that is reset empties its buffers.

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
A reduction flit that is not in group mode, and a configuration flit that does
not come from the chip NoC (see Configuration), are dropped and counted. Each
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
each input buffer (ports x channels) and the reduction unit's result. A
requester asks for every port of its fork mask on one output channel. It is
granted only when every branch has a nonzero credit counter for that channel
and no other requester takes any of those ports in the same cycle, so a fork
leaves on all its branches in one cycle and waits for its slowest branch. The
grant, the credit decrement on every branch and the round-robin update happen
in the same cycle.

Priority is round robin over the requesters. The pointer moves past the
highest-priority requester granted in a cycle.

Fork reservation. When the requester at the round-robin pointer asks for two
or more ports on the forward channel and is not granted because some branch
lacks credit, the block records a reservation for it, if no reservation is
held. While it is held, no other requester is granted a forward-channel credit
on the reserved ports. The reservation is released in the cycle that its
requester is granted, or when that requester leaves its buffer head by a flush
or a reset. One reservation is held at most. Without it, two streams that
take the branches' credits in alternate cycles can starve a fork for ever.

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
output pins, without contention. At LANES = 2 or 3 the reduction takes one
cycle more, and three more at LANES = 1, which misses the 11-cycle bound; so
LANES is chosen among 2, 3 and 4.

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

The join fires when, for the group g of some waiting head, every expected
branch of g holds a waiting head of g. The flit in RC takes part at once when
it completes a join and its buffer is empty, so that a reduction adds no
buffer cycle. One join fires per cycle at most. When several could fire, the
lowest port number that holds a member wins. The flits of the join leave their
buffers in the cycle it fires, which returns their credits.

The lanes add the payloads word by word. The operands are the expected
branches in port order (W, E, N, S at a tile; W, E, NoC at the center), named
a, b and c. A missing operand (a join of one or two branches) is negative
zero, which is the identity of the addition below for every value, so every
join computes ``(a + b) + c``.

A non-root block sends the sum to the parent port on the reduction channel,
with the header of the first operand. A root block sends it on the fork mask
of entry g on the forward channel, so the result returns down the group's
tree.

The entry of a group that has a flit waiting at the join is busy, and a
configuration write to a busy entry is rejected and counted. A flush write to
the group drops every group-g flit that waits at a head. Groups whose trees
share a link are not in flight at the same time. If software breaks that rule
a join can wait on heads of different groups and hold its buffers until a
flush. The block counts the event in the cycle that a reduction flit becomes a
waiting head while another expected branch of its group holds a waiting head
of another group.

Arithmetic
~~~~~~~~~~

Each addition takes two IEEE 754 binary32 operands and gives a binary32
result, bit-exactly as follows.

#. An operand with a zero exponent field is replaced by a zero of its own
   sign (subnormal inputs are flushed).
#. If either operand is a NaN, or the operands are infinities of opposite
   sign, the result is 0x7FC00000.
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

A lane holds two adders of three pipeline stages each and adds one word
position. At LANES = 4 a join's four words go through the four lanes in one
cycle. With fewer lanes the words of successive joins are queued in order
and taken LANES at a time, across join boundaries, so throughput is LANES/4
joins per cycle. The queue adds one cycle of latency.

Configuration
-------------

Configuration flits come from the chip NoC only. The center takes them from
its NoC port, applies those whose target is 8 or 15, and forwards those for a
tile on the forward channel: west for targets 0 to 3, east for 4 to 7, both
for 15. A tile accepts a configuration flit only on the forward channel of the
port that faces the center (east at tiles 0 to 3, west at tiles 4 to 7). It
applies one whose target is its column or 15, passes one for a tile farther
from the center on to the opposite port, and drops and counts any other.

A write is applied in the RC stage of the block that it targets, and its flit
is consumed there, except that a write to 15 is also passed on. A read is
turned in RC into a reply flit, which takes the read's buffer entry and is
routed toward the chip NoC on the forward channel (it may leave on the port
that the read arrived on). A read to target 15 is rejected. Registers, data
formats and the reply are in the interface description.

Clocks
------

========= ========= =============== ============= =============================
clock     port      period (func)   period (shift) reaches
========= ========= =============== ============= =============================
core_clk  core_clk  0.680 ns        10.0 ns       every tile, the center
noc_clk   noc_clk   1.000 ns        10.0 ns       the center's NoC side
========= ========= =============== ============= =============================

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

Minimum lengths (first estimates, confirmed by the reset runs of the
testbench):

=========== ====================== ==================================
reset       core_clk cycles        noc_clk cycles
=========== ====================== ==================================
core_rst_n  16                     8
noc_rst_n   16                     8
=========== ====================== ==================================

A reset shorter than this may leave a handshake between the clocks
unfinished. The outcome of each reset alone is in the interface description.

Scan
----

All flip-flops but the reset synchronizers and the synchronizers' first
stages are scan flip-flops. Chains are stitched by location after the first
global placement: four in each tile, four in the center's core domain and one
in its NoC domain. Clock gates are ICG cells behind the ``clock_gate``
wrapper, with the test enable on scan_en. No chain mixes clocks, and none ends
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
channels       5.40 um between blocks
end margins    2.70 um, no pins
tile width     from 68% utilization after the scan swap
============== ================================================================

Tile pins: the west link on the west edge, the east link on the east edge, the
north port on the north edge, the south port and core_clk, core_rst_n, col_id,
scan_en and the scan pins on the south edge. Link pins use M4 and M6, and each
east tx pin of tile i lies at the height of the matching west rx pin of tile
i + 1. North and south pins use M5.
