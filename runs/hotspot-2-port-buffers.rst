Hot-spot fix 2: port branch buffers
===================================

The port clock branch of each block was built from BUFx12f, BUFx16f and
BUFx24, where the main tree stops at BUFx12f. In both blocks' first whole
runs the worst point was a leaf of that branch at an edge: the tile's VDD at
clkbuf_leaf_41_port_clock_core_clk on the east edge in T1, and the center's
at a port leaf on its west edge in C1, which already had the M7 pairs of
fix 1.

The port branches now take the main tree's buffers, BUFx4, BUFx8 and BUFx12f
(``port_clock_buffers`` in flow/settings.tcl). The change went in with commit
553953b, together with fixes 1 and 3.

After both block fixes the tile dropped 0.518% (VDD) and 0.635% (VSS), both
at port branch leaves in the top row of the north edge (y = 79.1 and 79.9 um),
above the last M6 pair at 76.1 um. The center's worst points moved from the
port branch to leaves of the main tree in its middle (x = 82 to 88 um,
y = 44 to 46 um), and its VSS drop rose from 0.569% to 0.636% with the power
of the rebuilt layout. Both blocks still missed the 0.5% share on both rails.

Reports
-------

T3 and C2, the first whole runs after the fix (First full sign-off pass):

::

   SIGNOFF FAIL tile (not signed off): 24 passed; failed: ir; open: clocks
     setup_slack_ns=0.005797 hold_slack_ns=0.002413 power_mw=40.698
     fail drop/VDD: 0.51814 % (at most 0.5), 3.63 mV at clkbuf_leaf_10_port_clock_core_clk (53.352, 79.11)
     fail drop/VSS: 0.63457 % (at most 0.5), 4.44 mV at clkbuf_leaf_18_port_clock_core_clk (91.098, 79.92)
   SIGNOFF FAIL center (not signed off): 24 passed; failed: ir; open: clocks
     setup_slack_ns=0.015576 hold_slack_ns=0.002453 power_mw=43.986
     fail drop/VDD: 0.56357 % (at most 0.5), 3.94 mV at clkbuf_leaf_2_core_clk (87.966, 45.63)
     fail drop/VSS: 0.63586 % (at most 0.5), 4.45 mV at clkbuf_leaf_1_core_clk (82.08, 44.28)

No report line of C1 was recorded.

Before and after
----------------

The runs are named as in Hot-spot fixes, section Runs. Each column holds the
last run before the fix and the first run after it at that level.

====== ======= ============================================ ==============================
level  column  run                                          grid and port leaves
====== ======= ============================================ ==============================
tile   before  T1, first whole run                          M7 every 10.8 um, BUFx12f to
                                                            BUFx24 port leaves
tile   after   T3, third whole run                          fixes 1 and 2
center before  C1, first whole run                          fix 1, BUFx12f to BUFx24 port
                                                            leaves
center after   C2, second whole run                         fixes 1 and 2
row    both    none tied to this fix                        \-
====== ======= ============================================ ==============================

====== ============================ ================================================ ================================================
level  figure                       before                                           after
====== ============================ ================================================ ================================================
tile   VDD drop                     0.759%, 5.31 mV (T1)                             0.518%, 3.63 mV (T3)
tile   VDD worst place              clkbuf_leaf_41_port_clock_core_clk, east edge    clkbuf_leaf_10_port_clock_core_clk at 53.352,
                                    (T1)                                             79.11 (T3)
tile   VSS drop                     0.652%, 4.57 mV (T1)                             0.635%, 4.44 mV (T3)
tile   VSS worst place              not recorded                                     clkbuf_leaf_18_port_clock_core_clk at 91.098,
                                                                                     79.92 (T3)
tile   setup func, SS / FF          not recorded                                     not recorded
tile   setup shift, SS / FF         not recorded                                     not recorded
tile   hold func, SS / FF           not recorded                                     not recorded
tile   hold shift, SS / FF          not recorded                                     not recorded
tile   worst setup / hold           +14.8 / +6.5 ps (T1)                             +5.8 / +2.4 ps (T3)
tile   router violations            not recorded                                     0 (flow, layout-3)
tile   overflow                     not recorded                                     4411 (flow, layout-3)
tile   utilization, placed / final  not recorded                                     74.1% / 84.1% (flow, layout-3)
center VDD drop                     0.587%, 4.11 mV (C1)                             0.564%, 3.94 mV (C2)
center VDD worst place              west edge, port leaf, rail not named (C1)        clkbuf_leaf_2_core_clk at 87.966, 45.63 (C2)
center VSS drop                     0.569%, 3.98 mV (C1)                             0.636%, 4.45 mV (C2)
center VSS worst place              west edge, port leaf, rail not named (C1)        clkbuf_leaf_1_core_clk at 82.08, 44.28 (C2)
center setup func, SS / FF          not recorded                                     not recorded
center setup shift, SS / FF         not recorded                                     not recorded
center hold func, SS / FF           not recorded                                     not recorded
center hold shift, SS / FF          not recorded                                     not recorded
center worst setup / hold           +20.1 / +1.7 ps (C1)                             +15.6 / +2.5 ps (C2)
center router violations            not recorded                                     0 (flow, layout-3)
center overflow                     not recorded                                     2993 (flow, layout-3)
center utilization, placed / final  not recorded                                     71.7% / 85.1% (flow, layout-3)
row    every figure                 not recorded                                     not recorded
====== ============================ ================================================ ================================================

The tile was not run between fixes 1 and 2, so its columns span both fixes,
as in Hot-spot fix 1. The records keep only the worst setup and hold of each
whole run, not each mode and corner, and no router figures of T1 and C1. The
records tie no run of the row to the blocks before or after this fix. Figures
marked flow come from the layout stage reports in the table of layout runs in
Runs, not from the sign-off command.

T3 and C2 failed the ir check on both rails and left the clocks check open
(port register skew against the block's mean arrival, 56.8 ps in the tile
and 72.1 ps in the center, at most 34 ps). Their other 24 checks passed.
