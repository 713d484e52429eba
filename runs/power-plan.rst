Power plan: release 2.1
=======================

Release 2.0 (d97e832) passes sign-off at every level with the row at
1,243.4 um. Its virus power, which sets the static drop, is 35.1 mW in a
tile, 38.4 mW in the center and 324.8 mW in the row (the sign-off command's
power figure, Whole run of layout-7). This plan splits that power by kind,
unit and threshold, traces the tile's SLVT share, counts the cells that the
flow inserts, and states the targets and the levers before any change. The
function, the clock period, LANES, the locked limits, the row's port budgets
and length, the 68% start, the drop shares and the bumps stay as they are,
and the released testbench runs unchanged.

Budget of release 2.0
---------------------

``make power-budget`` reads each block's final database and parasitics at
TT, the corner of the sign-off power figure, with the activity of the
netlist runs of ``make netlist-activity`` (virus and sustained windows) and
of ``make power-idle`` (the four-state testbench of the row, resets released
and neighbours up, no traffic, 1,806 core cycles). It was run on the build
folder of the release run of d97e832 (Power budget of release 2.0). Its virus
totals read 1.7% above the sign-off command's, whose activity comes from
another simulator. Internal power agrees within 0.02 mW, and the difference
is in switching.

========== ========== ============= ========== ============== ========= =======
level      workload   clock network registers  combinational  leakage   total
========== ========== ============= ========== ============== ========= =======
tile       virus      5.10          13.72      16.65          0.21      35.68
tile       sustained  3.97          8.02       6.89           0.21      19.09
tile       idle       3.08          3.84       0.00           0.24      7.16
center     virus      6.40          16.05      16.44          0.15      39.04
center     sustained  4.55          7.01       3.21           0.16      14.94
center     idle       4.06          4.67       0.00           0.18      8.90
========== ========== ============= ========== ============== ========= =======

Figures are in mW. The clock network is the clock buffers and gates with
the nets they drive, and the internal power at the registers' clock pins
counts with the registers. At idle, 2,098 of the tile's 12,059 registers
run free and take 3.84 mW. Clocked like those, the 9,961 gated registers
would take about 18 mW more, so the clock gates save about 70% of the idle
tile (26 mW in the center, by the same estimate).

Leakage is 0.6% of the tile's virus power and 0.4% of the center's, and
SLVT cells give 88% and 72% of it. The inserted cells by kind, at the virus:

================== ======== ======== ======== ========
kind               tile     tile mW  center   center mW
================== ======== ======== ======== ========
register           12,059   13.77    18,034   16.11
logic              21,690   8.53     23,991   7.91
repair buffer      6,539    5.17     6,408    5.74
clock buffer       974      4.96     1,495    6.24
hold buffer        6,431    2.42     6,848    2.38
repair remap       1,308    0.60     751      0.38
clock gate         142      0.15     173      0.17
port buffer        66       0.09     75       0.12
================== ======== ======== ======== ========

By unit, the crossbar and output registers (5.66 mW) and the reduction
lanes (5.04 mW) lead the tile, and the lanes (5.05 mW) the center. The
report also gives every unit at the sustained and idle runs.

Inserted cells
--------------

The census of the final databases (``make layout-tile-census``) counts the
hold buffers by the port or path that each chain pads:

==================================== ======== ========
chain                                tile     center
==================================== ======== ========
north inputs                         1,647    \-
south inputs                         1,567    \-
east link inputs                     1,321    980
west link inputs                     1,235    940
chip NoC inputs                      \-       3,516
scan hops (register to scan input)   237      509
other paths inside the block         424      903
==================================== ======== ========

A link input carries about nine buffers (BUFx2 and BUFx4) for each bit. The
slow corner sets that padding. The port registers sit on their branch
180 ps after the clock pin at SS, and the link inputs' least delay of 80 ps
holds at every corner, so about 130 ps of padding is needed at SS, where a
BUFx2 gives 20 ps. At FF the same chain leaves 52 ps of hold slack on
west_rx_data[5]. The platform bars the kit's hold cells (HB1xp67 to
HB4xp67, by its ``*xp*`` pattern), which give 30 ps at FF and 52 ps at SS
for 0.1 of a BUFx4's internal power.

SLVT trace
----------

Counted as the SLVT check counts (fill, decap and tap left out):

============ ========================= =========================
stage        tile, release 2.0         tile, release 1.0
============ ========================= =========================
synthesis    9.9%                      7.7%
placement    16.0%                     14.4%
clock tree   19.6%                     15.8%
detail       19.1%                     17.7%
ECO          26.3%                     17.7%
============ ========================= =========================

The ECO added 3,557 SLVT cells to the tile (3,653 LVT and 271 RVT cells
moved to SLVT). Its second setup repair, on global-route estimates, opens by
sizing the whole block: it read -13.4 ps and resized 9,049 cells, and kept
the result because it ended 0.5 ps better than it began. In release 1.0 the
same pass ended worse and was taken back. So whether thousands of cells stay
on SLVT rests on half a picosecond of an estimate. The register swaps of the
ECO and the tied-link repair of d97e832 add few (240 registers). Of the
tile's 12,944 SLVT cells, 12,721 sit on paths with more than 20 ps of slack
(center: 7,382 of 7,476).

Targets
-------

Stated before the first attempt, each against release 2.0:

* virus power (the sign-off command's figure) at least 10% lower in each
  block: tile at most 31.6 mW, center at most 34.6 mW;
* SLVT at most 20% of cells at every level;
* fewer placed cells at every level (tile 49,236, center 57,810, row
  457,525);
* setup and hold margins of the flow kept, and no new violation in the
  row's flat timing.

A target that three well-founded attempts miss is recorded with its best
figure and what limits it.

Levers
------

Each lever below was judged on scratch copies of release 2.0's placed
databases, from the clock tree through the ECO (Trials on release 2.0's
databases). Power there is the budget's at the virus, with the activity of
release 2.0's netlists, so nets that the trial made anew take propagated
activity (up to 1.9% of pins).

==== ===================================== ========================================= ==========
id   lever                                 trial                                      decision
==== ===================================== ========================================= ==========
P1   hold padding with the hold cells      tile hold cells 6,431 to 2,370 at the       take
     (HB1xp67 to HB4xp67, LVT)             clock tree, 3,436 after the ECO; hold
                                           power 2.42 to 0.64 mW (center 2.38 to
                                           0.66); tile 35.68 to 32.50 mW, center
                                           39.04 to 37.13 mW
P2   threshold recovery after the ECO:     tile SLVT 21.2% to 6.1%, center 13.3% to    take
     SLVT to LVT where every path keeps    2.9%; tile 32.50 to 31.78 mW, center
     the block's worst slack or 10 ps      37.13 to 36.49 mW
P3   clock leaves on BUFx8 in place of     center clock network 6.22 to 5.90 mW, but   not taken
     BUFx12f                               registers and repair rose, total 36.63 mW;
                                           the tile's tied-link setup fell to -4.1 ps
P4   size recovery: cells on paths with    center 2,445 cells to a smaller drive,      not taken
     slack take the next smaller drive     36.49 to 36.41 mW, with 8 new slew misses;
                                           registers keep their drive, since a
                                           smaller flop moves its clock leaf
P5   link inputs' least delay raised to    after P1 a link bit carries about four      not taken
     the drivers' measured earliest        hold cells (0.64 mW for the whole tile);
     output, or the port registers on an   30 ps more of least delay removes about
     earlier branch                        one cell a bit, 0.06 mW
P6   clock gates on registers that run     quiet free registers take 1.3 mW in the     not taken
     free and rarely change                tile and 1.4 mW in the center; the two
                                           largest groups (error counters, credit
                                           levels) about 0.35 mW; needs RTL
P7   link output data held in cycles       none at the virus, where every link is      not taken
     with valid low                        loaded every cycle; sustained only
==== ===================================== ========================================= ==========

P1 and P2 together bring the tile to 31.8 mW by the budget's measure and
31.4 mW by the sign-off command's (its power check alone, on the trial's
layout), within its target, and the center to 36.5 mW, about 35.9 mW, 1.3 mW
over its target. The center's remaining power
is its 18,034 registers (15.7 mW), its clock tree (6.2 mW) and its repair
buffers (5.5 mW), so the next lever must cut sizes rather than padding.

Review
------

The plan and its trial layouts were read against the requirements by a
reader new to it, hunting failures at limits and mode changes. Its findings
and their fixes are in the design review (Power recovery). The two serious
ones shaped attempt 4: P2 as tried kept only
the tile's worst slack, 7.7 ps, and the row's flat timing then read 0.4 ps
inside tile 0 (release 2.0: 8.0 ps), and P1 padded a south input of the
tile to 53 ps of hold at FF and 15.2 ps of setup.

Attempts
--------

Each attempt has a record (power-1 onward) with what changed and why, power
by kind and unit at the three workloads, the SLVT share, placed cells by
kind, and placed and global-route timing and overflow. An attempt is judged
at global route and taken through detailed routing and the power check only
when it promises to meet the targets.
