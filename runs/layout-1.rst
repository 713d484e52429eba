First layout pass of every level
================================

The tile, the center and the row were taken through the flow of commit
a9d0fcb on the netlists of the RTL that became commit 099d28b. Placement met
the target at every level (WNS no worse than -34 ps). After the clock tree
the blocks lost about 100 ps.

==================== ========= ========= ======== ========== ========
stage                tile WNS  tile TNS  center   center TNS  DRC
==================== ========= ========= ======== ========== ========
placement            +28.7     0         +22.9    0          \-
clock tree           -74.9     -34.8 ns  -69.3    -18.2 ns   \-
global route         -104.9    -67.1 ns  -91.0    -37.0 ns   \-
detailed route       -62.3     -31.6 ns  -39.7    -1.9 ns    0
==================== ========= ========= ======== ========== ========

Causes read from the paths:

* The tree's insertion is 220 to 253 ps in the tile and 247 to 271 ps in the
  center, while the block budgets count from the clock pin. Output registers
  moved onto a short branch still sit about 190 ps from the pin, not the
  60 ps that the plan assumes, and they also drive internal logic.
* About 8,000 hold buffers in the tile and 9,700 in the center, mostly on
  inputs, because the block SDCs set a minimum input delay of 0 against a
  230 ps tree. They add 7 points of utilization.
* Reduction-lane paths inside the adders (19 to 23 cells) are the worst after
  routing, at -57 to -62 ps.
* The center's south middle, where the NoC pins and FIFOs sit, overflowed
  horizontally at global route (3,912) until its placement density was set
  to 0.70 (751).

The floorplan and scan checks passed at every level: pin sides and layers,
link pin heights across the channels, M7-only supply pins, routing layers,
four chains per tile, four core_clk and one noc_clk chain in the center, a
buffer tree on scan_en. The early sign-off run on the center's placed DEF
passed its five groups.

The blocks came out wider than planned (tile 163.9 um, center 200.2 um), so
the row is 1,560 um long, 18 times its height against about 14. Hold was
checked at SS only, and the row has no clock tree or routing yet.
