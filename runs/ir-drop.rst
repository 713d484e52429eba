Static drop of the blocks
=========================

Each block's share of the drop is 0.5% of the supply at the power-virus
power (the locked ir_drop_pct of the tile and the center). The sign-off
command computes it with its own extraction, the power of the virus window of
the bench's virus run on the final netlist, and the block's M7 supply pins as
ideal sources. Slack is the same run's worst setup and hold at SS and FF.

============================ =========== ============ ============== ============== ============== ==========
run                          M7 pairs    port leaves  VDD drop       VSS drop       worst place    slack
============================ =========== ============ ============== ============== ============== ==========
tile, first whole run        10.8 um     BUFx12f-x24  0.759% 5.31 mV 0.652% 4.57 mV east edge,      +14.8 /
(flow of fa1c93c)                                                                   port leaf      +6.5 ps
center, first whole run      5.4 um      BUFx12f-x24  0.587% 4.11 mV 0.569% 3.98 mV west edge,      +20.1 /
(flow of c04d37f)                                                                   port leaf      +1.7 ps
tile, third whole run        5.4 um      BUFx4-x12f   0.518% 3.63 mV 0.635% 4.44 mV north edge,    +5.8 /
(flow of a33e6c4)                                                                   port leaves    +2.4 ps
center, second whole run     5.4 um      BUFx4-x12f   0.564% 3.94 mV 0.636% 4.45 mV middle, main   +15.6 /
(flow of dc810b6)                                                                   tree leaves    +2.5 ps
tile, trial (power and ir    5.4 um and  BUFx4-x12f   0.49% 3.45 mV  0.52% 3.67 mV  south edge,    -8.9 ps
only), north M6 pair         north M6                                               port leaf      (flow)
tile, layout-4 trial 1       north M6    BUFx4-x12f   0.493% 3.45 mV 0.524% 3.67 mV south edge,    +3.9 /
(power, ir, slack, clocks)   pair                                                   port branch    +3.6 ps
center, layout-4 trial 1     north M6    BUFx4-x12f   0.595% 4.16 mV 0.581% 4.06 mV west edge,     +12.4 /
(power, ir, slack, clocks)   pair                                                   port leaf      +4.1 ps
tile, layout-4 trial 2       M5 pairs    BUFx4-x12f   0.299% 2.09 mV 0.364% 2.55 mV west edge,     -7.4 ps
(power and ir only)          2.7 um                                                 port leaf      (flow)
center, layout-4 trial 2     M5 pairs    BUFx4-x12f   0.444% 3.11 mV 0.396% 2.77 mV middle, main   +10.5 ps
(power and ir only)          2.7 um                                                 tree leaf      (flow)
============================ =========== ============ ============== ============== ============== ==========

The first tile run's drop map (VDD.voltage.csv, 16 by 10 um bins) had three
hot regions: the east edge beyond the last M7 pair, the clock root buffers in
the middle, and the north band of port registers and hold buffers. The first
fix doubled the M7 pairs and centered them in the width. The second built the
port branches from the main tree's buffer sizes, because both blocks' worst
point was then a BUFx12f to BUFx24 leaf of the port branch at an edge.

After both fixes the tile's VDD drop is 0.518% and its VSS drop 0.635%, both
at port branch leaves in the top row of the north edge (y = 79.1 and 79.9 um),
above the last M6 pair at 76.1 um. The center's worst points moved from the
port branch to leaves of the main tree in its middle (x = 82 to 88 um,
y = 44 to 46 um), and its VSS drop rose from 0.569% to 0.636% with the
power of the rebuilt layout. Both blocks still miss the 0.5% share.

A third fix was tried on the tile alone: an M6 pair along the north edge,
0.5 um inside it, with the same connections as the other M6 pairs. The
sign-off command's power and ir checks on that layout gave 0.49% on VDD,
within the share, and 0.52% on VSS, now at a port branch buffer on the
south edge (y = 1.6 um).

In layout-4 the north pair went into the flow for both blocks. The tile's
VDD then met its share, and its VSS and both of the center's rails still
missed, at 0.52 to 0.60%. The drop map of that run shows why. Its median is
0.10% and its 99th percentile 0.33 to 0.37% in the tile, and the worst
points are single clock buffers wherever they sit (the south and west edges,
a gated branch at y = 4.6 um, the main tree in the middle). The grid is strong
enough on the whole, and the loss is in the rails' run from a buffer to the
nearest M5 pair, up to 2.7 um on rails only 18 nm wide. The fourth fix
halves the M5 pitch to 2.7 um, which halves that run everywhere. It takes
about 7% more of the M5 tracks, and both blocks still route without a
violation.

With both fixes the tile drops 0.299% (VDD) and 0.364% (VSS), and the center
0.444% and 0.396%, within the 0.5% share. The figures above come from runs
of the power and ir checks alone on those layouts. The whole runs of
layout-4 (runs/layout-4.rst) repeat them on the final layouts, after the ECO
change that followed.

Static drop of the row
----------------------

The row's share is 1.9%. Sign-off feeds each rail at the nine points of each
of its bumps (signoff/row_bumps.toml, 558 points a net) and counts each block
with the power of its own whole run (375 mW for the row).

=============================== ============== ============== ===============================
run                             VDD drop       VSS drop       worst place
=============================== ============== ============== ===============================
first whole run (flow fd8db0c)  within 1.9%    4.77% 33.4 mV  NoC port buffers in the top row
                                                              of the south margin under the
                                                              center
second whole run (flow 6b7e3f0) 1.23% 8.63 mV  1.35% 9.44 mV  within the share
=============================== ============== ============== ===============================

The margin rows next to the blocks share their outer rail with the blocks'
edge rows, and that rail meets the row's M7 straps only in the channels. In
the first run about 590 NoC port buffers under the center had spilled into the
top row of the south margin and drew their current along that rail. The row
now keeps cells out of those two rows while it places them.

The drops of the levels add. With the blocks' figures above, the tile and
the row together drop 1.75% (VDD) and 1.99% (VSS), and the center and the row
1.79% and 1.99%, within the 2.4% at virus power that the two shares of 0.5%
and 1.9% add up to. The plan sets the split again at RTL freeze from the
first full pass; on these figures a split of 0.7% for each block and 1.7% for
the row would hold every level.
