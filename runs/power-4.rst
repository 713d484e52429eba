Power attempt 4: the review's findings on the recovery and the padding
=====================================================================

The power plan's review (design review, Power recovery) found that the SLVT
recovery of attempts 1 and 2 gave back slack that the row's flat timing
needs (Q1), that the ECO wrote its parasitics before the recovery saved the
database (Q2), and that hold padding with the delay cells took the setup of
the tile's south inputs (Q3). The runs below answer them one at a time, each
in a scratch build with the flow of attempt 2 plus the change named, from
synthesis (a, b, c, g) or through the ECO alone from run c's routed
database (d, e, f). Flat timing is the project's check on the row of release
2.0 with the run's blocks; the row's route stage (g) is the row rebuilt on
the run's views. Power is the budget's measure on fresh netlist runs, and
the sign-off command's power check where named.

======== ================================================ ============ ============ ==========
run      change                                           tile mW      center mW    flat setup
======== ================================================ ============ ============ ==========
a        recovery timed under the constants of all eight  31.98        36.34        -1.2 ps
         places in the row (col_id, the outer link and    (sign-off    (sign-off    in tile 0
         its credit inputs); kept at the block's worst    31.42)       35.76)
         slack or 10 ps
b        a, with a floor of 25 ps and hold repair keeping 32.19        37.19        \-
         20 ps of setup
c        a, with a floor of 25 ps                         32.36        36.54        +11.6 ps
d        a, with a floor of 20 ps                         32.24        36.41        +11.8 ps
e        a, with a floor of 16 ps                         32.11        36.32        +8.8 ps
f        d, with chains of hold cells shortened after     \-           \-           \-
         routing where both corners kept 15 ps
g        d, with HB1xp67 and HB2xp67 only                 32.52        37.39        \-
======== ================================================ ============ ============ ==========

Findings of the runs:

* a: timed under the row's constants, the tile alone kept 7.7 ps in every
  place, yet the row read -1.2 ps inside tile 0, so the rule of keeping the
  block's worst slack does not carry into the row. The floor keeps room
  for it: at 20 ps the row reads +11.8 ps, at 16 ps +8.8 ps, against
  release 2.0's +8.0 ps.
* b: with a setup margin in hold repair, the padding left to the ECO's
  2 ps margin ended with hold at 7.4 ps (tile) and 4.9 ps (center) after
  the ECO, and the south inputs kept only 11.6 ps of setup.
* d: the row's route stage on d's views read +4.2 ps on south5_rx_data[43]
  and seven more memory-tile inputs (release 2.0: +60.5 ps), because the
  row reads a tile's input pin with its own tree's derates and no
  common-path credit, about 11 ps worse than the tile alone (15.2 ps there).
  The fifth delay cell on that input came from the hold repair on global
  routes, which read hold 13 ps worse than the routed wires.
* f: the trim removed 913 and 817 cells but ended with hold at -19.5 ps
  (tile) and -4.1 ps (center) after the second routing, so the estimate of
  what each cell gives back was wrong by up to 34 ps. Not carried.
* g: with the smaller delay cells the row read +15.2 ps, but the tile's hold
  after the ECO fell to 7.2 ps and both blocks took 0.3 to 1 mW more.

Attempt 5 takes the delay cells at the clock stage alone and the 20 ps
floor.
