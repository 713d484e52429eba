Whole run of layout-5
=====================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran in a fresh clone of
commit ffe6968 with an empty build folder. It synthesized every level,
built the blocks and the row to GDS with the flow of layout-5 (Outline
attempt 1: fewer inserted cells, and Global routes without overflow), wrote
the views and the hand-off, and ran the sign-off command on each level and
then the project's own checks. It took 6,007 s. The make exited with 2,
because one own check missed (below).

Sign-off
--------

::

   SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS center: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in a clone outside the workspace that
holds the locked limits; in the checkout, ``signoff lock`` passes. Record is
not applicable because the run wrote runs/signoff.csv. The goals check
passed at every level: the outlines (13,147, 16,057 and 134,817 um2 against
13,150, 16,060 and 134,820) and the row's rates and latencies.

========= ========== ========== ========== ========= ================= ==================
level     setup SS   hold FF    power      drop VDD  drop VSS          worst place
========= ========== ========== ========== ========= ================= ==================
tile      +12.5 ps   +7.0 ps    38.6 mW    0.338%    0.358%            clock buffers
center    +19.2 ps   +8.4 ps    43.2 mW    0.399%    0.364%            clkbuf_leaf_6 (VDD)
row       +24.0 ps   +24.2 ps   357.7 mW   1.169%    1.280%            mid-height, tiles
========= ========== ========== ========== ========= ================= ==================

Setup is the least over both modes and SS, TT and FF (always func SS), hold
the least (always func FF). The drops are at the virus power, against
shares of 0.5% (blocks) and 1.9% (row). The drops of a block and the row
add, rail by rail, to at most 1.637% (tile and row, VSS) and 1.643% (center
and row, VSS) of 2.4%, which is 2.05% at 1.25 times the virus power, against
3%. The tile's worst
points are clkbuf_0__15124_ (VDD, 2.37 mV) and clkbuf_0_port_clock_core_clk
(VSS, 2.50 mV). The row's worst points lie at mid-height between the two
bump rows, inside u_tile_6 (VDD, 8.18 mV at x = 1,306.5 um) and u_tile_0
(VSS, 8.96 mV at x = 86.7 um), where the blocks' currents enter the M8 and
M9 grid farthest from a bump.

Against layout-4 (the whole run at 48551de): setup +11.1, +9.2 and +7.6 ps
and hold +4.5, +2.8 and +21.9 ps (tile, center, row), power 40.0, 43.8 and
369.9 mW, worst drop 0.387%, 0.399% and 1.327%.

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
activity, virus against     tile 0.180 against 0.078, center 0.176 against
sustained                   0.040, row 0.175 against 0.073 toggles per net
                            per cycle
flat timing, func SS        setup -2.4 ps (TNS -5.0 ps) inside u_tile_0
                            (pending), hold +15.9 ps
flat timing, func FF        setup +177.6 ps, hold +8.8 ps; shift mode passes
skew between blocks         9.1 ps at SS, 1.8 ps at FF, against 20 ps
SLVT share                  tile 18.0%, center 13.2%, whole row 17.3%
utilization                 tile 72.8% placed (80.1% routed, without fill),
                            center 73.8% (78.2%), from 68.3% and 67.9%
equivalence                 tile 1,094 points, center 1,171, row 8,165, proved
=========================== ===================================================

The miss in flat timing
-----------------------

In the flat run every tile but the two at the ends reads +10.3 ps inside,
u_tile_7 +6.2 ps and u_tile_0 -2.4 ps, while the tile alone signs off at
+12.5 ps. The worst path runs from a group-table entry to the reduction's
word queue and ends in three hold buffers:

::

   u_tile_0/...u_group_table.g_entry[55].stored_entry[4]/CLK   565.3   (launch, behind the entry's clock gate)
   u_tile_0/hold77948, hold78556, hold79184                      84.7   (padding on the path)
   u_tile_0/...u_word_queue.g_row[1].row_c[1][6]/D             1175.1
   u_tile_0/...g_row[1].row_c[1][6]/CLK                        1163.4   (capture, behind the row's clock gate)
   clock reconvergence pessimism                                 43.5
   slack (VIOLATED)                                              -2.41

The path is tight both ways, since its launch branch is 82 ps later than
its capture branch, so hold repair padded it and setup has little left. The
tile's own run times the same path at +14.9 ps. Stage by stage the two
flat runs agree within 1 ps, except the two AND4x2 cells after the table
read, which take 44.8 and 52.3 ps in the row against 38.6 and 44.7 ps in the
tile alone. Those cells sit in the logic that the strap col_id feeds, which
the row ties to a different value at each tile, and the two end tiles read
worst. The cause was not traced further.

A trial after the run rebuilt the tile from its placement with a setup
margin of 20 ps in place of 5 ps for repair, and the views and the row on
it. The tile's flow then ended its ECO at +9.0 ps setup and +9.1 ps hold, and
flat timing read +0.2 ps at func SS (worst inside u_tile_7) and passed in
every mode and corner. That trial had no whole run, so it is not carried
yet: the miss stays in signoff/pending and the margin is the next work.

CI
--

``.ci/run`` passed in a fresh clone of commit fbdedd2 (the flow of ffe6968
and the records of this run) with an empty HOME and an empty build folder,
in 1,830 s at 4 threads.

Layout figures
--------------

The flow's figures of this run equal those of the layouts in Outline
attempt 1 (the layouts are the same), and the row's route stage read
+24.3 ps setup and +69.8 ps hold, with no overflow and no router
violation. The pin orders matched the committed ones, and the GDS of every
level streamed with its outline (163.944, 200.232 and 1,560.384 um by
80.19 and 86.4 um).
