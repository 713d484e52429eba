Spares attempt 1: spare clusters at placement
=============================================

Release 2.1's layout holds no spare cells, so a late fix needs a new base.
This attempt adds the spare clusters of the specification (Spare cells) to
the flow of release 2.1 and changes nothing else. The place stage runs
flow/spares.tcl after global placement and the port bands: 45 clusters in
the tile (9 by 5) and 60 in the center (12 by 5), each of 14 spares and two
TIELOx1 cells, do-not-touch and firm, in a gap between two M5 pairs. The
blocks ran from the floorplan through the ECO in the working build at
a466d47's flow without the timing changes of attempt 2, the row through its
route stage on their views, and the sign-off command on each block with
--only placement, structure, equiv, rtl, crossings, gatesim, clocks,
constrained, slack, electrical and lvs.

.. image:: pictures/spares-tile-place.png

.. image:: pictures/spares-center-place.png

The placed tile and center with the spares in pale yellow, drawn by
flow/picture.py from the place stage's DEF (the placement is the same in
attempts 1 to 4).

Every one of the eleven sign-off checks passes at both blocks. The spares'
tied inputs and open outputs raise no item of the structure check, and
equivalence to the synthesized netlist and to the RTL holds with the spare
flops unmatched. The clocks and constrained checks take the spare flops,
whose CLK is tied low, without an unclocked or unconstrained item.

============================== ============= ============= ============= =============
figure                         tile, 2.1     tile          center, 2.1   center
============================== ============= ============= ============= =============
setup at placement             -64.8 ps      -43.7 ps      -50.1 ps      -47.4 ps
utilization at placement       74.6%         75.7%         72.2%         73.9%
setup / hold, global route     +11.6 / +8.7  +8.8 / +9.6   +12.2 / +9.7  +10.4 / +9.2
overflow before routing        1             6             9             4
setup / hold after the ECO     +8.8 / +9.8   +13.6 / +9.1  +12.2 / +9.0  +20.0 / +8.3
setup / hold, sign-off         +14.5 / +9.3  +21.9 / +8.8  +14.5 / +8.5  +20.0 / +8.4
============================== ============= ============= ============= =============

Release 2.1's figures are those of its record run (layout-8). The row's
route stage on these views kept +17.9 ps of setup (release 2.1: +20.0 ps),
at south6_rx_data[71] into tile 6, where the tile alone kept 28.4 ps from
its south inputs (31.9 ps). Those inputs pass four HB4xp67 or HB3xp67 cells
from the clock stage and two buffers from the repair on global routes, and
routed they keep 19.1 ps of hold at FF against the margin of 10 ps.

The attempt misses three targets of release 2.2: hold of both blocks under
release 2.1's figures and the row's setup at the memory-tile inputs under
+19.8 ps. Attempt 2 takes them up.
