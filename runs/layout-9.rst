Whole run of layout-9
=====================

Layout-9 is the layout of release 2.2: release 2.1's RTL, outlines, hot-spot
fixes and power recovery, with the spare clusters (Spares attempt 1), the
padding of the tile's engine and memory-tile inputs and the ECO's hold
(attempt 2), and the recovery floors of 25 ps in the tile and 16 ps in the
center (attempts 3 and 4). Two whole runs of ``make signoff THREADS=8``
made it, a record run and the release run.

Record run at 3d174fe
---------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 3d174fe with
an empty build folder, in 6,536 s. Every level passed the sign-off command,
which wrote runs/signoff.csv (a4f9a46). Every own check passed but the
row's scan shift, whose simulation ran out of its 1,200 s after 37 of its
74 chain runs. Each of those 37 runs (every chain, with the resets held)
matched the traced chain. The tile's run took 1 s and the center's 123 s,
against 1 s and 1 s in layout-8. A copy of the center's final netlist
without its 120 spare flip-flops simulated in 1 s, and copies with their
CLK on the other tie net or with their QN on a net of its own did not run
faster, so the spare flip-flops with a tied clock are what slows the
simulator. The miss is on the pending list (scan-shift-row). The blocks came
out identical to those of the attempts' last trials (x6 for the tile, x10
for the center), which ran at other thread counts.

::

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS center: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========= ========== ========== ========== ========= ========= ==========================================
level     setup SS   hold FF    power      drop VDD  drop VSS  worst place (VDD / VSS)
========= ========== ========== ========== ========= ========= ==========================================
tile      +21.1 ps   +11.4 ps   31.85 mW   0.309%    0.302%    hold cells at the west and east edges
center    +17.3 ps   +10.6 ps   36.09 mW   0.339%    0.337%    the core_clk tree's root buffer
row       +26.0 ps   +27.0 ps   296.6 mW   1.021%    1.227%    mid-height in u_tile_1 / a south port
                                                               buffer at the east end
========= ========== ========== ========== ========= ========= ==========================================

Setup is the least over both modes and SS, TT and FF (always func SS), hold
the least (always func FF). The row's worst setup path is the memory-tile
input south7_rx_data[6] into u_tile_7 (release 2.1: +19.8 ps at
south5_rx_data[78]). Its worst hold is north4_rx_data[118] into u_tile_4.
Hot-spot fixes, section Last whole run, gives the drops at 1.25 times the
virus power and the sums of the levels.

Release run at 05b1b6e
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 05b1b6e with an empty build folder, beside the locked limits. It
synthesized every level, built the blocks and the row to GDS, wrote the
views and the hand-off, ran the sign-off command on each level with its
release bars against runs/signoff.csv of a4f9a46, and then the project's
own checks. It took 5,934 s, and the make ended with no failure, with every
part passing and every figure equal to the record run's. The row's scan
shift passed this time, in 1,041 s of its 1,200 s time-out (the center's in
79 s), where the record run's had timed out. signoff/pending keeps the
row, since the margin depends on the machine's load.

::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS center: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check compared the project with the locked limits and testbench,
and the record check held all 21 recorded figures of each block within
their bars. The goals passed at every level: the outlines (10,453, 13,917
and 107,430 um2 against 13,150, 16,060 and 134,820) and the row's rates and
latencies. ``.ci/run`` passed in a fresh clone of 05b1b6e with an empty
HOME in 2,351 s, beside this run (release 2.1: 2,207 s alone).

Own checks
----------

=========================== ===================================================
check                       result
=========================== ===================================================
scan shift                  tile and center pass; the row's run timed out
                            in the record run and passed in the release run
                            (1,041 s of 1,200 s; pending, scan-shift-row)
unknown outputs after reset none, on the RTL and the final netlist of every level
latencies on the netlist    4 cycles forward, 11 through the reduction
sustained on the netlist    link_rate_pct 100, reduce_rate_pct 100
virus on the netlists       passes with its load bounds at every level
activity, virus against     tile 0.194 against 0.081, center 0.180 against
sustained                   0.041, row 0.185 against 0.075 toggles per net
                            per cycle
flat timing, func SS        setup +8.7 ps (inside u_center), hold +25.5 ps
flat timing, func FF        setup +182.6 ps, hold +11.0 ps; shift mode passes
skew between blocks         8.4 ps at SS, 10.2 ps at FF, against 20 ps
flat comparison             largest loss in the row 15.21 ps of setup (tile 0)
                            and 6.43 ps of hold (tile 0), against 18.5 and 9.0
SLVT share                  tile 11.7%, center 3.3%, whole row 10.5%
utilization                 tile 75.7% placed (79.6% routed and filled),
                            center 73.9% (77.5%), from 68.1% and 68.1%
equivalence                 tile 1,022 points, center 1,111, row 8,165, proved
delay cells                 no slew, load or slack miss at SS or FF, and no
                            router or sign-off line names one
spares                      every spare item passes at both blocks after the
                            ECO, worst reach 16.69 um (tile), 16.55 um
                            (center)
=========================== ===================================================

The flat timing's worst setup moved from tile 0 (release 2.1: +8.8 ps) into
the center, where the center alone under the constants of its place reads
+8.72 ps in the flat comparison, against +16.0 ps in the flow's timing
after the ECO and +17.3 ps in its own sign-off. The center's recovery,
unlike the tile's, is not timed under the constants of its place, and its
floor of 16 ps left this path (out_valid of lane 1's third adder into
result_data[64]) 0.1 ps under release 2.1's flat figure. The cause of the
difference between the flow's timing and the constants' was not traced.

``make delay-cells-access`` on the record run's layouts found every pin of
the 2,401 delay cells of the tile and the 2,535 of the center with an
access point.

Not run or not checked
----------------------

No whole run was made after 05b1b6e, whose later commits hold records,
documents and the pictures of this run. The drop at 1.25 times the virus
power is scaled from the computed drop. Flat timing was not run at TT. The
power budget (make power-budget) was not run on layout-9. The cause of the
simulator's slowness with the spare flip-flops was not found. No metal-only ECO was made on this base, so
its procedure is written but has not been run.

