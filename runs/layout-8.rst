Whole run of layout-8
=====================

Layout-8 is the layout of release 2.1: release 2.0's RTL, outlines and
hot-spot fixes, with the power recovery of Power attempt 5 in the flow
(delay cells for hold at the clock stage, and the threshold recovery after
the ECO under the row's constants). Two whole runs of ``make signoff
THREADS=8`` made it, a record run and the release run.

Record run at cdc773f
---------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of cdc773f
with an empty build folder, in 4,408 s. Every level passed and every own
check passed, and the run wrote runs/signoff.csv (af84eda). Its blocks came
out identical to those of attempt 5, which ran at 7 threads (the same
setup, hold, SLVT share, cell counts and power budget).

::

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS center: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release run at 6ae3493
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 6ae3493 with an empty build folder, beside the locked limits. It
synthesized every level, built the blocks and the row to GDS, wrote the
views and the hand-off, ran the sign-off command on each level with its
release bars against runs/signoff.csv of af84eda, and then the project's
own checks. It took 4,555 s, and the make ended with no failure, with every
part passing and every figure equal to the record run's.

::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS center: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check compared the project with the locked limits and testbench,
and the record check held all 21 recorded figures of each block within
their bars. The goals passed at every level: the outlines (10,453, 13,917
and 107,430 um2 against 13,150, 16,060 and 134,820) and the row's rates and
latencies. ``.ci/run`` passed in a fresh clone of 6ae3493 with an empty
HOME in 2,207 s, beside this run.

========= ========== ========== ========== ========= ========= ===================================
level     setup SS   hold FF    power      drop VDD  drop VSS  worst place (VDD / VSS)
========= ========== ========== ========== ========= ========= ===================================
tile      +14.5 ps   +9.3 ps    33.0 mW    0.308%    0.325%    hold cells at the west and east edges
center    +14.5 ps   +8.5 ps    36.0 mW    0.378%    0.345%    west edge hold cell / tree leaf
row       +19.8 ps   +26.8 ps   305.4 mW   1.057%    1.269%    mid-height in u_tile_1 / u_tile_7
========= ========== ========== ========== ========= ========= ===================================

Setup is the least over both modes and SS, TT and FF (always func SS), hold
the least (always func FF). The row's worst setup path is the memory-tile
input south5_rx_data[78] into u_tile_5 (release 2.0: +60.7 ps at an output,
south4_tx_data[106]); the delay cells that the clock stage puts on the
tile's south inputs leave 31.9 ps of setup at the worst of them in the tile
alone.
Hot-spot fixes, section Last whole run, gives the drops at 1.25 times the
virus power and the sums of the levels.

Own checks
----------

=========================== ===================================================
check                       result
=========================== ===================================================
scan shift                  37 chains of the row shift as traced
unknown outputs after reset none, on the RTL and the final netlist of every level
latencies on the netlist    4 cycles forward, 11 through the reduction
sustained on the netlist    link_rate_pct 100, reduce_rate_pct 100
virus on the netlists       passes with its load bounds at every level
activity, virus against     tile 0.195 against 0.081, center 0.181 against
sustained                   0.041, row 0.186 against 0.075 toggles per net
                            per cycle
flat timing, func SS        setup +8.8 ps (inside u_tile_0), hold +22.2 ps
flat timing, func FF        setup +177.8 ps, hold +9.0 ps; shift mode passes
skew between blocks         16.4 ps at SS, 13.2 ps at FF, against 20 ps
SLVT share                  tile 10.6%, center 5.2%, whole row 9.8%
utilization                 tile 74.6% placed (79.9% routed and filled),
                            center 72.2% (77.0%), from 68.1% and 68.1%
equivalence                 tile 1,022 points, center 1,111, row 8,165, proved
=========================== ===================================================

Power budget
------------

``make power-idle power-budget`` on the record run's build, at TT, in mW:

======  =========  =============  =========  =============  =======  ======
level   workload   clock network  registers  combinational  leakage  total 
======  =========  =============  =========  =============  =======  ======
tile    virus      5.089          13.729     14.613         0.111    33.542
tile    sustained  3.954          8.040      5.818          0.109    17.921
tile    idle       3.073          3.879      0.000          0.125    7.077 
center  virus      6.362          15.602     14.558         0.072    36.594
center  sustained  4.526          6.870      2.895          0.075    14.365
center  idle       4.032          4.582      0.000          0.082    8.696 
======  =========  =============  =========  =============  =======  ======

=============  ==========  =======  ============  =========
kind           tile cells  tile mW  center cells  center mW
=============  ==========  =======  ============  =========
clock buffer   974         4.94     1,495         6.20     
clock gate     142         0.15     173           0.17     
hold buffer    3,613       0.98     3,894         0.91     
logic          21,647      7.89     23,992        7.66     
port buffer    66          0.09     75            0.12     
register       12,059      13.76    18,034        15.62    
repair buffer  6,763       5.14     6,411         5.54     
repair remap   1,422       0.59     752           0.37     
=============  ==========  =======  ============  =========

======  =========  ======  =====  ==========
level   threshold  cells   share  leakage uW
======  =========  ======  =====  ==========
tile    RVT        26,697  57.2%  4.8       
tile    LVT        15,077  32.3%  22.0      
tile    SLVT       4,939   10.6%  84.5      
center  RVT        38,075  69.4%  7.1       
center  LVT        13,951  25.4%  22.1      
center  SLVT       2,835   5.2%   42.9      
======  =========  ======  =====  ==========

The budget's virus totals read 1.7% (tile) and 1.6% (center) above the
sign-off command's, whose activity comes from another simulator.

Not run or not checked
----------------------

No whole run was made after 6ae3493, whose later commits hold records,
documents and the pictures of this run. The drop at 1.25 times the virus
power is scaled from the computed drop. Flat timing was not run at TT. The
power budget was not run on the release run's own build, whose layouts
repeat the record run's.
