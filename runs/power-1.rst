Power attempt 1: hold cells and SLVT recovery
=============================================

The power plan found the blocks' input ports padded for hold with nine
BUFx2 or BUFx4 a bit, because the platform bars the kit's hold cells, and
found 12,721 of the tile's 12,944 SLVT cells on paths with more than 20 ps
of slack after the ECO. This attempt takes levers P1 and P2 of the plan:

* hold repair (at the clock tree, on global routes and in the ECO) may use
  HB1xp67 to HB4xp67 in LVT beside the LVT buffers;
* after the ECO's detailed routing and extraction, every SLVT cell outside
  the clock network whose paths allow it takes its LVT twin, which has the
  same footprint and pins, so no wire moves. Cells are taken in tiers of
  40, 25 and 15 ps of slack, and a swap goes back when a path through it
  ends below 10 ps, or below the block's worst slack where that is lower, in
  function mode and with each of the tile's outer links tied to 0.

The attempt ran from synthesis of release 2.0's RTL through the ECO at both
blocks, in a scratch build (attempt power-1), and then the netlist runs of
``make netlist-activity`` and ``make power-idle`` on its final netlists and
``make power-budget`` on its layouts.

Power
-----

Figures in mW, by the budget's measure, which read release 2.0 at 35.68 mW
(tile) and 39.04 mW (center), 1.7% above the sign-off command's figure.

======  =========  =============  =========  =============  =======  ======
level   workload   clock network  registers  combinational  leakage  total 
======  =========  =============  =========  =============  =======  ======
tile    virus      4.989          13.102     13.870         0.092    32.054
tile    sustained  3.864          7.665      5.498          0.090    17.117
tile    idle       2.989          3.659      0.000          0.104    6.752 
center  virus      6.378          15.763     14.393         0.078    36.612
center  sustained  4.535          6.909      2.889          0.082    14.414
center  idle       4.040          4.614      0.000          0.090    8.744 
======  =========  =============  =========  =============  =======  ======

=============  ==========  =======  ============  =========
kind           tile cells  tile mW  center cells  center mW
=============  ==========  =======  ============  =========
clock buffer   974         4.84     1,495         6.22     
clock gate     142         0.15     173           0.17     
hold buffer    3,436       0.75     3,879         0.71     
logic          21,734      7.65     23,993        7.68     
port buffer    66          0.09     75            0.12     
register       12,059      13.12    18,034        15.79    
repair buffer  6,773       4.94     6,411         5.56     
repair remap   1,262       0.50     750           0.37     
=============  ==========  =======  ============  =========

Against release 2.0, the tile's virus power falls by 10.2% and the
center's by 6.2%. Hold padding falls from 2.42 to 0.75 mW in the tile and
from 2.38 to 0.71 mW in the center. In the plan's trials the SLVT recovery
alone took 0.72 mW off the tile and 0.64 mW off the center.

Layout
------

========================== ============ ============ ============ ============
figure                     tile, 2.0    tile         center, 2.0  center
========================== ============ ============ ============ ============
hold cells                 6,431        3,436        6,848        3,879
placed cells, no fill      49,236       46,473       57,810       54,845
SLVT                       26.3%        8.8%         12.9%        4.2%
setup, placed              \-           -64.8 ps     \-           -50.1 ps
setup / hold, global route \-           +15.3 / +9.6 \-           +13.6 / +9.7
overflow before routing    1            6            5            11
setup / hold, after ECO    +8.0 / +8.6  +7.7 / +10.1 +13.6 / +7.1 +10.1 / +9.0
router violations          0            0            0            0
========================== ============ ============ ============ ============

Timing is the flow's own at SS (setup) and FF (hold). Placed timing is
before the clock tree, with ideal clocks. The global-route column is after
repair on global routes, before detailed routing. A link input now carries
about four hold cells a bit, mostly HB4xp67.

Result
------

The tile meets its power target by this measure and the center misses it by
about 1.4 mW. The recovery kept the worst slack in the tile alone, but its
scenarios did not hold col_id at the constants that the row gives it (see
attempt 2). The attempt is carried into attempt 2.
