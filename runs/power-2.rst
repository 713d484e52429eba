Power attempt 2: LVT to RVT recovery, and synthesis that weighs power
=====================================================================

Attempt 1 left the center about 1.4 mW over its target. Two changes were
tried on top of it, each in a scratch build from synthesis through the
ECO, with fresh netlist runs for the activity.

A. After the SLVT recovery, LVT cells outside the clock network take their
RVT twins by the same rule (tiers of 40, 25 and 15 ps, a 10 ps floor).
RVT cells take 5 to 7% less internal power than LVT cells and load their
drivers 3 to 4% less. A swap whose edges broke a slew limit goes back as
well: at the first run the center gained one slew miss and stopped, so
the recovery now takes back the 50 swaps whose edges slowed most until the
count of misses is what it was.

B. The center synthesized with a weight on power (one percent of power
worth one percent of area), with the synthesis tool's own clock gating left
off, because its gates have no test enable for scan shift.

Power
-----

Figures in mW, by the budget's measure, virus window.

============================ ============ ============
run                          tile         center
============================ ============ ============
release 2.0                  35.68        39.04
attempt 1                    32.05        36.61
A, LVT to RVT recovery       31.99        36.34
B, synthesis weighing power  \-           37.09
============================ ============ ============

======  =========  =============  =========  =============  =======  ======
level   workload   clock network  registers  combinational  leakage  total 
======  =========  =============  =========  =============  =======  ======
tile    virus      4.989          13.093     13.824         0.088    31.994
tile    sustained  3.863          7.660      5.480          0.087    17.090
tile    idle       2.989          3.657      0.000          0.100    6.745 
center  virus      6.368          15.582     14.323         0.066    36.338
center  sustained  4.528          6.864      2.875          0.069    14.337
center  idle       4.033          4.580      0.000          0.077    8.690 
======  =========  =============  =========  =============  =======  ======

A moved 3,760 tile cells and 6,802 center cells to RVT and took 0.06 and
0.27 mW off. B gave 44,338 synthesized cells in place of 43,108 and 1.1%
more area, so the center grew by one width step to 175.284 um, which would
lengthen the row past its 1,243.4 um. Its power rose by 0.48 mW, mostly in
registers and logic.

Timing under the row's constants
--------------------------------

The tile's recovery timed function mode and each outer link tied, and kept
7.7 ps in both. Timed again under the constants of each place in the row
(col_id at the column and, at the ends, the outer link tied, as in the
row), the tile of A read:

========== ======= ======= ======= ======= ======= ======= ======= =======
column     0       1       2       3       4       5       6       7
========== ======= ======= ======= ======= ======= ======= ======= =======
setup, ps  -13.2   -9.0    -10.2   -3.8    -13.2   -10.2   -9.0    -3.8
========== ======= ======= ======= ======= ======= ======= ======= =======

Release 2.0 reads 8.0 ps at every column but column 0 (4.3 ps). The
kit's timing arcs depend on the state of a cell's other inputs, so a
constant on col_id selects slower arcs, and the recovery gave back slack
that only these arcs use. The recovery now times the tile under the
constants of all eight places (``row_cases`` in the tile's settings),
which attempt 4 carries.

Result
------

A is carried, with the row's constants in its scenarios. B is not carried:
it costs power and lengthens the row.
