Spares attempt 4: the center's ECO and recovery floor
=====================================================

The center drew 36.13 mW under the virus in attempt 2, 0.11 mW over
release 2.1. Its ECO's second setup repair, which follows the registers'
threshold swaps on the global routes' estimate, found two ends under the
3 ps margin there (1.1 ps, against 10.4 ps on the extracted wires) and
resized 7,083 cells, 2,910 of them up and 840 registers among them. Release
2.1's center met the margin there and its ECO changed no cell. The trials ran
the ECO alone from attempt 2's detail database of the center.

======= ================================================ ============= =============================
trial   change from attempt 2                            center setup  result
                                                         / hold, ECO
======= ================================================ ============= =============================
x7      ECO padding to 2 ps, as in release 2.1           +18.4 / +8.6  the same 7,083 cells resized
                                                                       before the hold repair
x8      the second setup repair left out where no        +10.4 / +10.5 setup under release 2.1's
        register was swapped                                           +14.5 ps, not taken
x10     recovery floor of 16 ps in the center            +16.0 / +11.0 taken
======= ================================================ ============= =============================

The second repair is what lifts the center's setup from the +10.4 ps of the
routed wires, so it stays. The center reads within 0.7 ps of itself in the
row's flat timing (flat comparison), so the recovery floor of 20 ps, which
covers tile 0's loss, is more than the center needs. At 16 ps the recovery
moves 8,871 cells to RVT (8,546 at 20 ps) and keeps the center's setup
above release 2.1's. By the power plan's runs (Power attempt 4, runs d and
e) a floor of 16 ps saves the center about 0.09 mW against 20 ps. The
record run of release 2.2 (layout-9) measures the result.
