Hot-spot fix 4: M6 pair along the north edge
============================================

After fixes 1 and 2 the tile's worst points on both rails were port branch
leaves in the top row of the north edge (y = 79.11 um on VDD and 79.92 um on
VSS in T3), above the last M6 pair at 76.1 um. The regular M6 pairs end
3.4 um below the north edge, and the top rows hold the north port registers
and their clock leaves. The center's worst points in C2 were leaves of the
main tree in its middle.

One more M6 pair now runs along the north edge of both blocks, with the same
connections as the other M6 pairs (flow/grid.tcl, with ``m6_edge_clearance``
in flow/settings.tcl). It went in with commit bed539d, together with fix 5,
so no commit holds this fix alone.

The pair was first tried on the tile alone (TN), 0.5 um inside the edge as
the record Static drop of the blocks gives it. The power and ir checks on
that layout gave 0.49% on VDD, within the share, and 0.52% on VSS, now at a
port branch buffer on the south edge (y = 1.6 um). Its flow setup after the
ECO was -8.9 ps. In the flow of layout-4 the pair went into both blocks, with
a clearance of 0.356 um (P1). The tile's VDD then met its share, and its VSS
(0.524%) and both of the center's rails (0.595% and 0.581%) still missed it.

Reports
-------

T3 and C2, the last whole runs before the fix (First full sign-off pass):

::

   fail drop/VDD: 0.51814 % (at most 0.5), 3.63 mV at clkbuf_leaf_10_port_clock_core_clk (53.352, 79.11)
   fail drop/VSS: 0.63457 % (at most 0.5), 4.44 mV at clkbuf_leaf_18_port_clock_core_clk (91.098, 79.92)
   fail drop/VDD: 0.56357 % (at most 0.5), 3.94 mV at clkbuf_leaf_2_core_clk (87.966, 45.63)
   fail drop/VSS: 0.63586 % (at most 0.5), 4.45 mV at clkbuf_leaf_1_core_clk (82.08, 44.28)

No report line of TN or P1 was recorded. Their figures stand in the table
of Static drop of the blocks.

Before and after
----------------

The runs are named as in Hot-spot fixes, section Runs. Each column holds the
last run before the fix and the first run after it at that level, with the
fix as it went into the flow.

====== ======= ============================================ ==============================
level  column  run                                          grid
====== ======= ============================================ ==============================
tile   before  T3, third whole run                          fixes 1 and 2
tile   after   P1, layout-4 trial 1 (power, ir, slack and   fixes 1, 2 and 4
               clocks)
center before  C2, second whole run                         fixes 1 and 2
center after   P1, layout-4 trial 1 (power, ir, slack and   fixes 1, 2 and 4
               clocks)
row    before  R2, whole run on the flow of 6b7e3f0         fix 3
row    after   none                                         \-
====== ======= ============================================ ==============================

====== ============================ ================================================ ================================================
level  figure                       before                                           after
====== ============================ ================================================ ================================================
tile   VDD drop                     0.518%, 3.63 mV (T3)                             0.493%, 3.45 mV (P1)
tile   VDD worst place              clkbuf_leaf_10_port_clock_core_clk at 53.352,    south edge, port branch, rail not named (P1)
                                    79.11 (T3)
tile   VSS drop                     0.635%, 4.44 mV (T3)                             0.524%, 3.67 mV (P1)
tile   VSS worst place              clkbuf_leaf_18_port_clock_core_clk at 91.098,    south edge, port branch, rail not named (P1)
                                    79.92 (T3)
tile   setup func, SS / FF          not recorded                                     not recorded
tile   setup shift, SS / FF         not recorded                                     not recorded
tile   hold func, SS / FF           not recorded                                     not recorded
tile   hold shift, SS / FF          not recorded                                     not recorded
tile   worst setup / hold           +5.8 / +2.4 ps (T3)                              +3.9 / +3.6 ps (P1)
tile   router violations            0 (flow, layout-3)                               not recorded
tile   overflow                     4411 (flow, layout-3)                            not recorded
tile   utilization, placed / final  74.1% / 84.1% (flow, layout-3)                   not recorded
center VDD drop                     0.564%, 3.94 mV (C2)                             0.595%, 4.16 mV (P1)
center VDD worst place              clkbuf_leaf_2_core_clk at 87.966, 45.63 (C2)     west edge, port leaf, rail not named (P1)
center VSS drop                     0.636%, 4.45 mV (C2)                             0.581%, 4.06 mV (P1)
center VSS worst place              clkbuf_leaf_1_core_clk at 82.08, 44.28 (C2)      west edge, port leaf, rail not named (P1)
center setup func, SS / FF          not recorded                                     not recorded
center setup shift, SS / FF         not recorded                                     not recorded
center hold func, SS / FF           not recorded                                     not recorded
center hold shift, SS / FF          not recorded                                     not recorded
center worst setup / hold           +15.6 / +2.5 ps (C2)                             +12.4 / +4.1 ps (P1)
center router violations            0 (flow, layout-3)                               not recorded
center overflow                     2993 (flow, layout-3)                            not recorded
center utilization, placed / final  71.7% / 85.1% (flow, layout-3)                   not recorded
row    every figure                 as after Hot-spot fix 3 (R2)                     not measured
====== ============================ ================================================ ================================================

P1 ran the power, ir, slack and clocks checks alone, so the records keep its
worst setup and hold but no figure of each mode and corner, and no router or
utilization figure of its layouts. The records give one worst place for each
block in P1 without naming the rail. The row was not run on the blocks of
P1. Figures marked flow come from the layout stage reports in the table of
layout runs in Runs, not from the sign-off command.

After this fix the tile's VSS and both rails of the center still missed the
0.5% share, and fix 5 followed on the drop map of P1.
