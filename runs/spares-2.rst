Spares attempt 2: padding of the engine and memory-tile inputs, and the ECO's hold
==================================================================================

Attempt 1 left the row 17.9 ps of setup at the tile's memory-tile inputs
and both blocks under release 2.1's hold. Trials through the detail and ECO
stages from attempt 1's clock database (x1, x2) or through the ECO from its
detail database (x3, x4), then whole blocks from the floorplan, found the
causes and the changes below. Each trial ran in a
scratch copy; the whole blocks ran in the working build, with the row
through its route stage, the project's flat timing and flat comparison, and
the sign-off command on each block with --only placement, structure, equiv,
slack, clocks, constrained, electrical, power and ir.

Trials
------

========= ===================================================== ============== ============= ==========
trial     change from attempt 1                                 tile south     block setup   block hold
                                                                inputs, setup  after the ECO after ECO
========= ===================================================== ============== ============= ==========
x1        hold margin of 4 ps in the repair on global routes    31.4 ps        +7.5 ps       +7.3 ps
x2        the tile's north and south inputs repaired on global  39.6 ps        +17.9 ps      +9.1 ps
          routes against a minimum input delay of 14 ps
x3        the center's ECO padding to 14 ps                     \-             +20.0 ps      +8.0 ps
x4        x3's ECO with 11 ps, output registers keeping their   \-             +18.5 ps      +10.6 ps
          size
========= ===================================================== ============== ============= ==========

x2 keeps the hold margin everywhere else and lifts the tile's south inputs
by 11 ps. Routed, those inputs still keep 14.2 ps of hold at FF and the
north inputs 12.5 ps, so the global routes read them at least 9 ps worse
than the routed wires, as the power plan's review found (Q3).

The center's worst hold in x3 is west_tx_data[41]. Its register was
SDFHx1 after the repair on global routes, with 14.6 ps of hold, and the
ECO's setup repair, which sizes all cells together once any end misses its
margin on the estimate, made it SDFHx4. Its clock-to-output fell by 5 ps
and the hold to 8.0 ps. The hold repair found no pad that kept the setup
margin on that path, so even a margin of 14 ps, with 489 buffers added
elsewhere, left it at 8.0 ps.

Whole blocks
------------

The flow takes x2 for the tile, an ECO hold margin of 11 ps and x4's
output registers. Placement and the clock stage are those of attempt 1.

============================== ============= ============= ============= =============
figure                         tile, 2.1     tile          center, 2.1   center
============================== ============= ============= ============= =============
overflow before routing        1             10            9             4
setup / hold after the ECO     +8.8 / +9.8   +16.9 / +10.5 +12.2 / +9.0  +18.5 / +10.6
setup / hold, sign-off         +14.5 / +9.3  +21.6 / +10.2 +14.5 / +8.5  +19.6 / +10.2
virus power, sign-off          32.97 mW      31.61 mW      36.02 mW      36.13 mW
worst drop, sign-off           0.325%        0.302%        0.378%        0.339%
============================== ============= ============= ============= =============

====================================== ============= =============
row figure                             release 2.1   attempt 2
====================================== ============= =============
route stage setup / hold               +20.0 / +83.9 +26.3 / +82.1
flat, func SS setup                    +8.8          +7.1 (tile 0)
flat, FF hold                          +9.0          +10.5
flat, skew between blocks, SS / FF     16.4 ps       9.4 / 11.0 ps
flat comparison, tile 0 setup loss     17.9 ps       15.2 ps
====================================== ============= =============

The tile's power falls 1.36 mW with fewer buffers on its engine and
memory-tile inputs. The center's rises 0.11 mW: its ECO's second setup repair
found two ends under the 3 ps margin on the global routes' estimate and
resized 7,083 cells, 840 registers among them, where release 2.1's ECO left
the center as routed.

The row's flat timing read 7.1 ps at tile_0's tx_data_n[52] of the west
output, which the tile alone kept at 22.3 ps. The flat comparison names the
router's joint-input model at the crossbar select into the output muxes of
tile 0, within its margin of 18.5 ps, and the recovery floor of 20 ps leaves
such a path 1.5 ps above that margin at worst. Attempt 3 takes up the flat
setup and attempt 4 the center's power.
