Whole run of layout-6
=====================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 79704d6 with an empty build folder. It synthesized every level,
built the blocks and the row to GDS with the flow of layout-6 (hot-spot
fixes 6, 8 and 9, the tile's setup margin of 20 ps from the clock tree on,
the ECO's slew repair and the fixed buffers of the row's shared ports),
wrote the views and the hand-off, ran the sign-off command on each level
with its release bars against runs/signoff.csv, and then the project's own
checks. It took 5,983 s, and the make exited with 0, with every part passing.

Sign-off at the release bars
----------------------------

::

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS center: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS row: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the workspace that
holds the locked limits; in the checkout, ``signoff lock`` passes. The
record check compared every figure with runs/signoff.csv, which the run
below had written, and every figure lay within its bar (21 of 21 items at each level). The goals passed at every level: the
outlines (13,147, 16,057 and 134,817 um2 against 13,150, 16,060 and
134,820) and the row's rates and latencies.

========= ========== ========== ========== ========= ========= ===================================
level     setup SS   hold FF    power      drop VDD  drop VSS  worst place (VDD / VSS)
========= ========== ========== ========== ========= ========= ===================================
tile      +12.6 ps   +9.0 ps    38.7 mW    0.286%    0.345%    main-tree leaf / port branch root
center    +15.3 ps   +8.9 ps    42.9 mW    0.356%    0.351%    east edge, both rails
row       +10.6 ps   +24.7 ps   358.4 mW   0.979%    1.113%    mid-height in u_tile_6 / u_tile_0
========= ========== ========== ========== ========= ========= ===================================

Setup is the least over both modes and SS, TT and FF (always func SS), hold
the least (always func FF). The drops are at the virus power, against
shares of 0.5% (blocks) and 1.9% (row), and the places are the sign-off
command's worst points (Hot-spot fixes, section Last whole run).

Against layout-5 (the whole run at ffe6968): setup +12.5, +19.2 and +24.0 ps
and hold +7.0, +8.4 and +24.2 ps (tile, center, row), power 38.6, 43.2 and
357.7 mW, and worst drop 0.358%, 0.399% and 1.280%. The row's setup is
lower because the tiles' views changed: its worst paths are now the tiles'
rx_head[13] inputs from the row's port buffers, at +10.8 ps in the flow
after routing.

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
activity, virus against     tile 0.181 against 0.079, center 0.176 against
sustained                   0.040, row 0.175 against 0.073 toggles per net
                            per cycle
flat timing, func SS        setup +5.7 ps (inside u_tile_0), hold +21.6 ps
flat timing, func FF        setup +178.2 ps, hold +9.2 ps; shift mode passes
skew between blocks         11.7 ps at SS, 2.9 ps at FF, against 20 ps
SLVT share                  tile 17.7%, center 14.1%, whole row 17.1%
utilization                 tile 72.8% placed (80.0% routed, without fill),
                            center 73.8% (78.1%), from 68.3% and 67.9%
equivalence                 tile 1,094 points, center 1,171, row 8,165, proved
=========================== ===================================================

The flat timing of the row, which read -2.4 ps inside u_tile_0 in layout-5,
now passes. The tile repairs setup with a margin of 20 ps from the clock
tree on, and the two AND4x2 cells behind the tied col_id that read 14 ps
slower in the row keep the path above zero.

Runs that led here
------------------

Three runs before this one did not complete:

* A whole run at cc206f5 applied the tile's new margin at placement as
  well. The tile's ECO then ended at -9.9 ps (the crossbar's select to
  tx_data_n[61] of output 2, 11 cells) and 81.4% utilization, and the run was
  stopped before sign-off. Commit d18c80a keeps 5 ps at placement.
* The whole run at d18c80a (with --record, which wrote runs/signoff.csv)
  passed the tile and failed the center's electrical check on one pin, an
  AO32 input at 336 ps against 320 ps at SS, at the end of a 105 um net
  from an INVx2 (the row then failed its levels check on the center's
  verdict). Its own checks passed, flat timing at func SS at +5.7 ps. The
  ECO now repairs slew on the extracted wires (207fe6f). The same run's
  CI rehearsal failed the row's floorplan check, since core_rst_n's buffer
  stood 7.3 um from its pin (at most 5 um), and the row now fixes the shared
  ports' buffers beside their pins (b45845e).
* A release run at b079045 had the five testbench runs for the surviving
  mutants in the bench lists. The design check allows at most 12 runs and
  failed at every level, and the run was stopped during the tile's sign-off.
  The runs left the lists (79704d6) and are run by ``make bench-mutants``
  (Surviving mutants).

CI
--

``.ci/run`` passed in a fresh clone of commit 79704d6 with an empty HOME and
an empty build folder, in 2,110 s at 4 threads, beside this run. It ran
before ``make bench-mutants`` joined CI (b2d451f), and CI was not run again
after that commit. ``make bench-mutants`` passed on its own in the checkout.

Layout figures
--------------

The flow's figures of this run are in Runs (15). The tile's layout equals
that of trial G8 of hot-spot fix 8, whose placement is that of layout-5.
The center's ECO repaired the slew of seven nets (6 cells resized and
4 buffers added) ahead of the hold repair. The row's route stage read
+10.8 ps setup and +74.3 ps hold, with no overflow and no router violation. The pin orders matched the committed ones,
and the GDS of every level streamed with its outline (163.944, 200.232 and
1,560.384 um by 80.19 and 86.4 um).
