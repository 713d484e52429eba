Hot-spot fix 5: M5 pitch
========================

With the north M6 pair in both blocks (P1), the tile's VSS and both rails of
the center still missed the 0.5% share, at 0.52 to 0.60%. The drop map of P1
had a median of 0.10% and a 99th percentile of 0.33 to 0.37% in the tile,
and its worst points were single clock buffers wherever they stood: the south
and west edges, a gated branch at y = 4.6 um, and the main tree in the
middle. The grid was strong enough on the whole, and the loss lay in the
rails' run from a buffer to the nearest M5 pair, up to 2.7 um on rails only
18 nm wide.

The M5 pairs now stand every 2.7 um in place of 5.4 um (``m5_strap`` in
flow/settings.tcl), which halves that run everywhere. They take about 7% more
of the M5 tracks, and both blocks still routed without a violation. The
change went in with commit bed539d, together with fix 4.

The power and ir checks on those layouts (P2) gave 0.299% (VDD) and 0.364%
(VSS) in the tile and 0.444% and 0.396% in the center, within the share. The
tile's flow setup after the ECO was then -7.4 ps (TNS -57.8 ps) in lane 0's
first adder stage. Three ECO and clock changes followed before the whole
runs: the ECO moves the registers of paths that still miss to the next faster
threshold (c62adbd), the port branch takes the input registers behind their
own reset gate (4dd701d), and a repair buffer on a port net is kept as the
port's buffer, with the threshold swap at a 10 ps margin (3b56801). The whole
runs on the final layouts of layout-4 (W) gave SIGNOFF PASS at every level,
with 0.321% and 0.387% in the tile, 0.373% and 0.399% in the center and
1.213% and 1.327% in the row (VDD and VSS).

Reports
-------

The tile's worst path in the flow after the ECO of P2's layout (Second full
pass, section The tile's adders):

::

   -7.4   20   ...g_lane[0].u_lane.u_adder_ab.small_1[0]/CLK  ...u_adder_ab.count_8_2[9]/D
              library setup time -32.16 (SDFHx1_ASAP7_75t_R)

W, the whole runs at 48551de (Own checks after layout-4, section Whole runs):

::

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS center: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No report line of the ir check of P1, P2 or W was recorded. The worst places
of W below are read from the ir check's items in W's reports.

Before and after
----------------

The runs are named as in Hot-spot fixes, section Runs. Each column holds the
last run before the fix and the first run after it at that level. The third
column is the first whole run after the fix, on the layouts of the ECO and
clock changes above.

====== =========== ============================================ ==============================
level  column      run                                          grid
====== =========== ============================================ ==============================
tile   before      P1, layout-4 trial 1 (power, ir, slack and   fixes 1, 2 and 4
                   clocks)
tile   after       P2, layout-4 trial 2 (power and ir)          fixes 1, 2, 4 and 5
tile   whole run   W, whole run at 48551de                      fixes 1, 2, 4 and 5
center before      P1, layout-4 trial 1 (power, ir, slack and   fixes 1, 2 and 4
                   clocks)
center after       P2, layout-4 trial 2 (power and ir)          fixes 1, 2, 4 and 5
center whole run   W, whole run at 48551de                      fixes 1, 2, 4 and 5
row    before      R2, whole run on the flow of 6b7e3f0         fix 3
row    after       none                                         \-
row    whole run   W, whole run at 48551de                      fix 3
====== =========== ============================================ ==============================

====== ============================ ========================================= ========================================= ==============================================
level  figure                       before                                    after                                     whole run
====== ============================ ========================================= ========================================= ==============================================
tile   VDD drop                     0.493%, 3.45 mV (P1)                      0.299%, 2.09 mV (P2)                      0.321%, 2.24 mV (W)
tile   VDD worst place              south edge, port branch, rail not named   west edge, port leaf, rail not named (P2) clkbuf_leaf_4_core_clk at 83.268, 33.75 (W)
                                    (P1)
tile   VSS drop                     0.524%, 3.67 mV (P1)                      0.364%, 2.55 mV (P2)                      0.387%, 2.71 mV (W)
tile   VSS worst place              south edge, port branch, rail not named   west edge, port leaf, rail not named (P2) clkbuf_leaf_9_port_clock_core_clk at 1.458,
                                    (P1)                                                                                68.58 (W)
tile   setup func, SS / FF          not recorded                              not measured                              +11.1 / +139.6 ps (W)
tile   setup shift, SS / FF         not recorded                              not measured                              +524.4 / +603.1 ps (W)
tile   hold func, SS / FF           not recorded                              not measured                              +6.9 / +4.5 ps (W)
tile   hold shift, SS / FF          not recorded                              not measured                              +6.9 / +4.5 ps (W)
tile   worst setup / hold           +3.9 / +3.6 ps (P1)                       not measured, flow setup -7.4 ps          +11.1 / +4.5 ps (W)
tile   router violations            not recorded                              0 (flow)                                  0 (W)
tile   overflow                     not recorded                              not recorded                              not recorded
tile   utilization, placed / final  not recorded                              not recorded                              74.3% (flow, layout-4) / 84.4% (W)
center VDD drop                     0.595%, 4.16 mV (P1)                      0.444%, 3.11 mV (P2)                      0.373%, 2.61 mV (W)
center VDD worst place              west edge, port leaf, rail not named      middle, main tree leaf, rail not named    clkbuf_leaf_0_core_clk at 81.486, 42.93 (W)
                                    (P1)                                      (P2)
center VSS drop                     0.581%, 4.06 mV (P1)                      0.396%, 2.77 mV (P2)                      0.399%, 2.79 mV (W)
center VSS worst place              west edge, port leaf, rail not named      middle, main tree leaf, rail not named    clkbuf_2_1__f__020639\_ at 81.486, 43.2 (W)
                                    (P1)                                      (P2)
center setup func, SS / FF          not recorded                              not measured                              +9.2 / +143.0 ps (W)
center setup shift, SS / FF         not recorded                              not measured                              +270.9 / +447.3 ps (W)
center hold func, SS / FF           not recorded                              not measured                              +8.7 / +2.8 ps (W)
center hold shift, SS / FF          not recorded                              not measured                              +8.7 / +2.8 ps (W)
center worst setup / hold           +12.4 / +4.1 ps (P1)                      not measured, flow setup +10.5 ps         +9.2 / +2.8 ps (W)
center router violations            not recorded                              0 (flow)                                  0 (W)
center overflow                     not recorded                              not recorded                              not recorded
center utilization, placed / final  not recorded                              not recorded                              73.5% (flow, layout-4) / 84.9% (W)
row    VDD drop                     1.23%, 8.63 mV (R2)                       not measured                              1.213%, 8.49 mV (W)
row    VDD worst place              not recorded                              not measured                              u_tile_6 at 1306.54, 44.685 (W)
row    VSS drop                     1.35%, 9.44 mV (R2)                       not measured                              1.327%, 9.29 mV (W)
row    VSS worst place              not recorded                              not measured                              u_tile_0 at 86.652, 44.685 (W)
row    setup func, SS / FF          not recorded                              not measured                              +7.6 / +182.0 ps (W)
row    setup shift, SS / FF         not recorded                              not measured                              +275.1 / +469.3 ps (W)
row    hold func, SS / FF           not recorded                              not measured                              +72.6 / +21.9 ps (W)
row    hold shift, SS / FF          not recorded                              not measured                              +72.6 / +21.9 ps (W)
row    worst setup / hold           +46.8 / +24.9 ps (R2)                     not measured                              +7.6 / +21.9 ps (W)
row    router violations            0 (flow, layout-3)                        not measured                              0 (W)
row    overflow                     0 (flow, layout-3)                        not measured                              0 (flow, own checks)
row    utilization, placed / final  not recorded                              not measured                              none / 90.4% with the blocks (W)
====== ============================ ========================================= ========================================= ==============================================

P2 ran the power and ir checks alone, so its slack is not measured by the
sign-off command, and the figures given are the flow's estimates after the
ECO. The records give one worst place for each block in P1 and P2 without
naming the rail, and no router or utilization figure of P1, nor an overflow
of any block layout after the fix. The row was not run on the blocks of P1 or
P2. Figures marked flow come from the layout stage reports in the table of
layout runs in Runs, or from the record named, not from the sign-off command.
W's worst setup and hold are those of the recorded sign-off figures
(runs/signoff.csv). The row's flow gives no placed utilization, and W's
figure for the row counts the blocks, which take 121,230 um2 of its
134,817 um2.

The ECO and clock changes between P2 and W moved cells in both blocks, and
W's drop is not that of the fix alone: the tile's VSS rose from 0.364% to
0.387% and the center's VDD fell from 0.444% to 0.373%. Every level met its
share in W.
