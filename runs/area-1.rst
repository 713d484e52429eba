Area attempt 1: input buffers of seven entries
===============================================

The credit round trip between two blocks of the row is seven cycles, and D
was 8, one entry more than the loop needs (Area plan). This attempt set D to
7 in the package and the reference model and changed nothing else, so the
loop is covered exactly. It ran in a scratch copy of dc112a6 and is not
carried into the design.

Function
--------

The 12 runs of the sign-off list and the 5 runs of ``make bench-mutants``
pass in Verilator. The sustained run reads 100% for the reduction and the
links, the credit-limit case reads 80% on south2 with a limit of 4 and 100%
after the limit returns to D, and the latency run reads 4 and 11 cycles. With
D = 6 and nothing else changed the lowest link rate is 86%, which is 6/7.

Area
----

``make area-report`` on the scratch copy:

==================================== ============ ============ ============ ============
unit                                 tile, um2    tile, flops  center, um2  center, flops
==================================== ============ ============ ============ ============
input buffers, forward channel       1,602.0      4,236        1,197.1      3,153
input buffers, reduction channel     1,725.6      4,484        1,272.8      3,315
reduction operand queue              894.1        971          798.9        971
reduction lanes                      765.5        896          769.8        896
reduction result slots               440.0        1,192        437.2        1,184
route, join and decoder logic        1,287.1      189          907.3        150
bridge FIFOs                         \-           \-           2,630.3      7,088
other units                          1,522.4      2,366        2,352.3      3,217
total                                8,236.7      14,334       10,365.7     19,974
==================================== ============ ============ ============ ============

The flat synthesis gives 41,206 cells in the tile and 46,120 in the center.

Outline and layout
------------------

================================ ============= ============= ============= =============
figure                           tile, 1.0     tile, D = 7   center, 1.0   center, D = 7
================================ ============= ============= ============= =============
area with scan flops             8,939.1 um2   8,307.6 um2   10,853.3 um2  10,358.3 um2
width at 68%                     163.944 um    153.576 um    200.232 um    191.592 um
placed setup WNS                 -55.4 ps      -83.4 ps      -144.6 ps     -71.7 ps
global route setup WNS           -4.8 ps       -4.3 ps       +5.3 ps       +9.8 ps
global route setup TNS           -0.035 ns     -0.011 ns     0             0
global route hold                +9.5 ps       +8.0 ps       +4.8 ps       +4.7 ps
overflow                         4             3             35            24
utilization at global route      80.0%         80.0%         78.1%         80.0%
================================ ============= ============= ============= =============

The release 1.0 columns are the same flow on the RTL of dc112a6 in this
session. The row at 68% is 1,468.8 um, 17.0 times its height, against
1,560.4 um.

Judgment
--------

Seven entries shorten the row by 92 um at no cost in timing or routing, and
they leave no spare entry. The gain is a sixth of what the row needs, so the
next attempt shortens the loop itself. No run went past global route.
