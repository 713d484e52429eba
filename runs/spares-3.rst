Spares attempt 3: the tile's recovery floor against the row's flat timing
=========================================================================

In attempt 2 the row's flat timing read +7.1 ps inside tile 0, under
release 2.1's +8.8 ps, on a path that the tile alone kept at 22.3 ps. The
flat comparison (specification, Hold padding and thresholds) shows that the
router's timer reads such paths of tile 0 up to 15.2 ps worse in the row,
through its joint-input model, which no block constraint can carry. The
tile's recovery floor is therefore raised from 20 to 25 ps. Both trials ran
the ECO alone from attempt 2's detail database of the tile, and the project's
flat timing on the row of attempt 2 with the trial's tile.

======= ============================================ ============= ============= ============= ============
trial   change from attempt 2                        tile setup /  flat, func SS flat, FF hold tile's worst
                                                     hold, ECO     setup                       hold end
======= ============================================ ============= ============= ============= ============
x5      recovery floor of 25 ps in the tile          +16.9 / +9.4  +16.9         +9.4          scan path
x6      x5, with the tile's ECO padding to 13 ps     +16.2 / +12.1 +16.2         +10.6         \-
======= ============================================ ============= ============= ============= ============

With fewer cells moved to the slower thresholds, x5 left a scan path of the
tile's south output (tx_data_n[11] to tx_data_n[14]) 9.4 ps of hold once
routed, after the ECO had padded it to 11 ps on the global routes. x6 pads
the tile's ends to 13 ps in the ECO and keeps every hold figure above
release 2.1's. The flow takes x6. Its power is measured in the record run
of release 2.2 (layout-9). By the power plan's runs (Power attempt 4, runs d
and c), the floor of 25 ps costs the tile about 0.12 mW against 20 ps.
