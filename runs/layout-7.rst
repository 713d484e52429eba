Whole run of layout-7
=====================

Layout-7 is the layout of release 2.0: the RTL of the area recovery (Area
attempt 3), 2.7 um channels, bump columns only where their pad fits over
the die, and an ECO step that repairs the end tiles' setup with their
outer links tied. Two whole runs of ``make signoff THREADS=8`` led to the
release run.

Record run at ff26d4e
---------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ff26d4e
with an empty build folder. It first stopped at the hand-off, because the
committed pin orders were those of release 1.0:

::

   FAIL  doc/pins/switch_tile.csv differs from the routed tile in 1818 lines: run make pin-orders and commit the result

The pin orders and the bump feed points of the new row were written from
the layouts of Area attempt 3, whose pins the run's layouts repeat, and
committed (39408c7); the feed points of release 1.0 put 13 of 62 columns
beyond the row's east edge. Copied into the clone, they let the run go on
from the hand-off with the layouts already built. It took 4,438 s from
there, and wrote runs/signoff.csv (3a36a76).

::

   SIGNOFF FAIL tile (not signed off): 26 passed; failed: mutants
   SIGNOFF PASS center: 27 passed
   SIGNOFF FAIL row (not signed off): 28 passed; failed: levels

The tile caught 25 of 30 mutants of the new draw with the bench list of
release 1.0, and the row's levels check failed only because the tile's run
had. The lists changed in 0b1c62b and 8bfba4c (Surviving mutants, Release
2.0). Every recorded figure comes from checks that passed.

Of the own checks, flat timing missed:

::

   FAIL     flat-func-ss-setup: WNS -17.2 ps, TNS -44.7 ps, worst in inside_u_tile_0

The worst paths ran inside u_tile_0 from the input registers of its west
link into the error counters of the configuration registers, with the
OA332, OA21 and OA331 cells behind them 12 to 19 ps slower than in the tile
alone. The tile alone read the same -21.3 ps as soon as scan_en and the
west link's inputs were held at 0, and 10.0 ps with either held alone: in
function mode the input registers of the link that the row ties off hold
constants, and those select slower arcs of the cells that they feed. The
column number, which release 1.0's record named as the cause, changes
nothing by itself. The ECO now repairs setup once more with each of the
tile's outer links held at 0 and scan_en at 0 (d97e832). On the record
run's tile that took the tied case from -8.6 ps to -6.4 ps in the ECO's
estimate, and the routed tile from -21.3 ps to +4.3 ps; flat timing of the
row then read +8.0 ps inside u_tile_0.

Release run at d97e832
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit d97e832 with an empty build folder, beside the locked limits. It
synthesized every level, built the blocks and the row to GDS, wrote the
views and the hand-off, ran the sign-off command on each level with its
release bars against runs/signoff.csv of 3a36a76, and then the project's
own checks. It took 4,260 s, and the make exited with 0, with every part
passing.

::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS center: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check compared the project with the locked limits and testbench,
and the record check held every figure within its bar of the record run.
The goals passed at every level: the outlines (10,453, 13,917 and
107,430 um2 against 13,150, 16,060 and 134,820) and the row's rates and
latencies.

========= ========== ========== ========== ========= ========= ===================================
level     setup SS   hold FF    power      drop VDD  drop VSS  worst place (VDD / VSS)
========= ========== ========== ========== ========= ========= ===================================
tile      +14.5 ps   +8.3 ps    35.1 mW    0.328%    0.353%    west edge / port branch buffer
center    +14.9 ps   +7.2 ps    38.4 mW    0.394%    0.365%    west edge, both rails
row       +60.7 ps   +28.5 ps   324.8 mW   1.125%    1.350%    mid-height in u_tile_1 / u_tile_7
========= ========== ========== ========== ========= ========= ===================================

Setup is the least over both modes and SS, TT and FF (always func SS), hold
the least (always func FF). The row's worst setup path is now the output
south4_tx_data[106] from u_tile_4's pin, where release 1.0's was a tile's
rx_head[13] input at +10.6 ps. Hot-spot fixes, section Last whole run,
gives the drops at 1.25 times the virus power and the sums of the levels.

Own checks
----------

=========================== ===================================================
check                       result
=========================== ===================================================
credit rule, one receiver   170,402 grants under random limits, none above
                            the limit with the pop counted
NoC ingress, one channel    3,000 flits in 3,000 cycles at 0.68 and 1.0 ns
scan shift                  37 chains of the row shift as traced
unknown outputs after reset none, on the RTL and the final netlist of every level
latencies on the netlist    4 cycles forward, 11 through the reduction
sustained on the netlist    link_rate_pct 100, reduce_rate_pct 100
virus on the netlists       passes with its load bounds at every level
activity, virus against     tile 0.199 against 0.084, center 0.183 against
sustained                   0.041, row 0.190 against 0.078 toggles per net
                            per cycle
flat timing, func SS        setup +8.0 ps (inside u_tile_0), hold +20.9 ps
flat timing, func FF        setup +177.1 ps, hold +7.1 ps; shift mode passes
skew between blocks         16.4 ps at SS, 12.9 ps at FF, against 20 ps
SLVT share                  tile 26.3%, center 12.9%, whole row 24.3%
utilization                 tile 74.6% placed (81.7% routed and filled),
                            center 72.2% (79.0%), from 68.1% and 68.1%
equivalence                 tile 1,022 points, center 1,111, row 8,165, proved
=========================== ===================================================

The tile's SLVT share rose from 17.7% to 26.3%, within the 28% limit with
1.7 points to spare; its cause was not traced. The skew between adjacent
blocks rose from 11.7 ps to 16.4 ps at SS, the center against tiles 3 and
4: the center's registers sit 14.8 to 16.5 ps later on average than a
tile's (483.8 ps against 467.3 to 469.0 ps).

Runs that led here
------------------

* A first release run at 830258e was stopped when the record run's flat
  timing miss was found. Its sign-off process outlived the stop and wrote
  into the build folder of the next run, at d97e832, which failed its tile
  with files that sign-off had not written and was stopped too. The run
  above started from a new clone and a new build folder.
* The record run's tile failed its mutants check and its flat timing, both
  mended above, before any release run passed.

Not run or not checked
----------------------

No whole run was made after d97e832, whose later commits hold records,
documents, the pending list and the pictures of this run. The drop at 1.25
times the virus power is scaled from the computed drop. Flat timing was not
run at TT.
