Hot-spot fix 1: M7 pitch
========================

The tile's first whole sign-off run (T1) dropped 0.759% of VDD and 0.652% of
VSS at virus power, against the block's share of 0.5%. Its drop map (the ir
check's VDD.voltage.csv, binned by 16 by 10 um) showed three hot regions: a
band along the east edge, 12 um beyond the last M7 pair (5.2 to 5.3 mV), the
clock root buffers in the middle (5.1 to 5.2 mV), and the north band of port
registers and hold buffers (3.8 to 4.3 mV). The M7 pairs stood every 10.8 um
from a fixed offset of 1.0 um.

The M7 pairs now stand every 5.4 um and are centered in the block width, so
that neither edge is more than half a pitch from a pair (``m7_strap`` in
flow/settings.tcl and the M7 offset in flow/grid.tcl). The change holds for
the tile and the center alike. It went in with commit 553953b, together with
fixes 2 and 3. The commit message gives the tile's drop after this change
alone as about 0.6%, but names no run or rail, and no such run is recorded,
so that figure is not in the table below.

Reports
-------

T1, the only line of its ir check that was recorded (First full sign-off
pass):

::

   FAIL  ir         drop/VDD: 0.75857 % (at most 0.5), 5.31 mV at clkbuf_leaf_41_port_clock_core_clk

T3, the tile's next whole run, with fixes 1 and 2 (First full sign-off pass):

::

   SIGNOFF FAIL tile (not signed off): 24 passed; failed: ir; open: clocks
     setup_slack_ns=0.005797 hold_slack_ns=0.002413 power_mw=40.698
     fail drop/VDD: 0.51814 % (at most 0.5), 3.63 mV at clkbuf_leaf_10_port_clock_core_clk (53.352, 79.11)
     fail drop/VSS: 0.63457 % (at most 0.5), 4.44 mV at clkbuf_leaf_18_port_clock_core_clk (91.098, 79.92)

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
center before  none                                         M7 every 10.8 um
center after   C1, first whole run                          fix 1, BUFx12f to BUFx24 port
                                                            leaves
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
center VDD drop                     not measured                                     0.587%, 4.11 mV (C1)
center VDD worst place              not measured                                     west edge, port leaf, rail not named (C1)
center VSS drop                     not measured                                     0.569%, 3.98 mV (C1)
center VSS worst place              not measured                                     west edge, port leaf, rail not named (C1)
center setup func, SS / FF          not measured                                     not recorded
center setup shift, SS / FF         not measured                                     not recorded
center hold func, SS / FF           not measured                                     not recorded
center hold shift, SS / FF          not measured                                     not recorded
center worst setup / hold           not measured                                     +20.1 / +1.7 ps (C1)
center router violations            not measured                                     not recorded
center overflow                     not measured                                     not recorded
center utilization, placed / final  not measured                                     not recorded
row    every figure                 not recorded                                     not recorded
====== ============================ ================================================ ================================================

The center was not run before this fix, so its before column is not
measured. The tile was not run between this fix and the next, so its after
column is T3, with both fixes in. The records keep only the worst setup and
hold of each whole run, not each mode and corner, and no router figures of
T1 and C1. Layout-2's run of T1's flow at 40fc4cc routed the tile with no
violation and an overflow of 178, but T1's layout was rebuilt from that flow
at fa1c93c, and its own figures are not recorded. The records tie no run of
the row to the blocks before or after this fix. Figures marked flow come
from the layout stage reports in the table of layout runs in Runs, not from
the sign-off command.

T1 also failed crossings, electrical, equivalence, the RTL comparison, LVS,
DRC and gate-level simulation, for causes outside the grid (First full
sign-off pass). After this fix and the next, the tile still missed its share
on both rails, and the center missed it on both rails in C1.
