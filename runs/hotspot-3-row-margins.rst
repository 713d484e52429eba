Hot-spot fix 3: margin rows of the row
======================================

The row's whole run on the flow of fd8db0c (R1) dropped 4.77% of VSS
(33.4 mV) at virus power, against the row's share of 1.9%, at the NoC port
buffers in the top row of the south margin under the center. Its VDD drop was
within the share. The margin rows next to the blocks share their outer rail
with the blocks' edge rows, and that rail meets the row's M7 straps only in
the channels. About 590 NoC port buffers under the center had spilled into
the top row of the south margin and drew their current along that rail.

Row placement now puts a blockage over the two margin rows next to the
blocks, the top row of the south margin and the bottom row of the north
margin, so that no cell is placed in them (flow/row_place.tcl). The fix
changes no strap, via, bump or outline. It went in with commit 553953b,
together with fixes 1 and 2 and with the cut pitch of the rails' stacks
below.

On the flow of 6b7e3f0 (R2), with this fix and on the blocks of T3 and C2,
the row dropped 1.23% of VDD and 1.35% of VSS, within its share. R2 failed
crossings, DRC (18,605 V6 spacing markers in the rails' via stacks to M7) and
levels. The rails' stacks then took the blocks' M6 to M7 cut pitch
(flow/row_grid.tcl), and the last whole run of the row in that pass read the
same drop and failed only the levels check, because the blocks' own runs
had failed.

Reports
-------

No report line of R1 or R2 was recorded. The last whole run of the row in
that pass, on the flow of the commit that sets the rails' cut pitch (First
full sign-off pass):

::

   PASS  ir           2 of 2 items passed   (VDD 1.23%, VSS 1.35%)
   FAIL  levels       switch_tile, switch_center: report.json says FAIL
   SIGNOFF FAIL row (not signed off): 28 passed; failed: levels

Before and after
----------------

The runs are named as in Hot-spot fixes, section Runs. Each column holds the
last run before the fix and the first run after it at that level.

====== ======= ============================================ ==============================
level  column  run                                          row placement
====== ======= ============================================ ==============================
tile   both    T3, third whole run                          unchanged by this fix
center both    C2, second whole run                         unchanged by this fix
row    before  R1, whole run on the flow of fd8db0c         cells in every margin row
row    after   R2, whole run on the flow of 6b7e3f0, on     fix 3
               the blocks of T3 and C2
====== ======= ============================================ ==============================

====== ============================ ================================================ ================================================
level  figure                       before                                           after
====== ============================ ================================================ ================================================
tile   every figure                 as after Hot-spot fix 2 (T3)                     unchanged (T3)
center every figure                 as after Hot-spot fix 2 (C2)                     unchanged (C2)
row    VDD drop                     within 1.9%, figure not recorded (R1)            1.23%, 8.63 mV (R2)
row    VDD worst place              not recorded                                     not recorded
row    VSS drop                     4.77%, 33.4 mV (R1)                              1.35%, 9.44 mV (R2)
row    VSS worst place              NoC port buffers in the top row of the south     not recorded
                                    margin under the center (R1)
row    setup func, SS / FF          not recorded                                     not recorded
row    setup shift, SS / FF         not recorded                                     not recorded
row    hold func, SS / FF           not recorded                                     not recorded
row    hold shift, SS / FF          not recorded                                     not recorded
row    worst setup / hold           not recorded                                     +46.8 / +24.9 ps (R2)
row    router violations            not recorded                                     0 (flow, layout-3)
row    overflow                     not recorded                                     0 (flow, layout-3)
row    utilization, placed / final  not recorded                                     not recorded
====== ============================ ================================================ ================================================

The records keep no slack or router figures of R1, only the worst setup and
hold of R2, and no worst place of either rail in R2. The row's flow gives no
placed utilization, and no sign-off figure of it was recorded. The records
do not say on which block layouts R1 was made, so the block levels are shown
as they stood before and after the fix, which does not touch them. Figures
marked flow come from the layout stage reports in the table of layout runs
in Runs, not from the sign-off command.
