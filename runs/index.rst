Runs
====

Every layout run at SS (0.63 V, 100 C) with 5% derates and the locked
uncertainties, on the netlist of the commit named. WNS and TNS are setup
slack, hold is the worst hold slack at SS, overflow is the global router's
total overflow, DRC is the detailed router's violation count, and area is
the placed utilization of the block's core. A dash marks a figure that the
stage does not produce.

======= ======== ============== ======= ========== ======== ======== ===== =========== ==========
level   stage    netlist        WNS ps  TNS ns     hold ps  overflow DRC   utilization record
======= ======== ============== ======= ========== ======== ======== ===== =========== ==========
tile    place    099d28b (1)    +28.7   0          -7.8     \-       \-    71.4%       layout-1
tile    clock    099d28b (1)    -74.9   -34.8      +4.7     \-       \-    78.2%       layout-1
tile    groute   099d28b (1)    -104.9  -67.1      -7.6     132      \-    78.2%       layout-1
tile    droute   099d28b (1)    -62.3   -31.6      +3.5     \-       0     78.2%       layout-1
center  place    099d28b (1)    +22.9   0          -7.9     \-       \-    70.9%       layout-1
center  clock    099d28b (1)    -69.3   -18.2      +7.4     \-       \-    77.8%       layout-1
center  groute   099d28b (1)    -91.0   -37.0      -11.7    751      \-    77.8%       layout-1
center  droute   099d28b (1)    -39.7   -1.9       +5.7     \-       0     77.8%       layout-1
row     place    099d28b (1)    +42.6   0          +20.0    \-       \-    \-          layout-1
tile    place    40fc4cc        -0.5    -0.001     (2)      \-       \-    72.5%       layout-2
tile    clock    40fc4cc        +2.3    0          +9.9     \-       \-    80.2%       layout-2
tile    droute   40fc4cc        +7.3    0          +6.8     178      0     81.9%       layout-2
center  place    40fc4cc        +11.1   0          (2)      \-       \-    71.7%       layout-2
center  clock    40fc4cc        -20.9   -0.032     +0.9     \-       \-    80.2%       layout-2
center  droute   40fc4cc        -7.5    -0.008     -0.1     2311     0     81.7%       layout-2
row     place    40fc4cc        +50.9   0          +17.2    \-       \-    \-          layout-2
======= ======== ============== ======= ========== ======== ======== ===== =========== ==========

(1) Synthesized from the working tree that became commit 099d28b, before its
mixed-join counter change, which does not touch the paths reported here. The
flow is that of commit a9d0fcb. Hold at placement is with ideal clocks.

(2) Hold at placement, with ideal clocks, is not a target (-68 ps at the tile,
-75 ps at the center, at FF) and is repaired after the clock tree. The runs
at commit 40fc4cc are the CI rehearsal from an empty build folder, at 4
threads, and hold is the worse of SS and FF.

Records
-------

============================ ===========================================================
record                       decided
============================ ===========================================================
allocator-alone.rst          the allocator's single-pass structure
lanes-sizing.rst             LANES = 2
egress-rate.rst              a 32-flit egress FIFO with 16 credits per channel
fork-reservation.rst         the reservation rule and its time-out
layout-1.rst                 the causes to fix after the clock tree
layout-2.rst                 the block budgets and flow changes that closed the tile
============================ ===========================================================
