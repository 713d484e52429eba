Power attempt 3: denser placement of the center
===============================================

The center is placed at a density of 0.55, against 0.74 in the tile, to
clear global-route overflow along the NoC pins. A denser placement shortens
wires, whose switching is most of the repair buffers' power (4.7 of the
center's 5.5 mW). This attempt placed the center at 0.65 on top of
attempt 1, in a scratch build from synthesis through the ECO, with fresh
netlist runs for the activity.

======================================= ============ ============
figure                                  attempt 1    density 0.65
======================================= ============ ============
virus power                             36.61 mW     36.70 mW
clock network                           6.38 mW      6.32 mW
registers                               15.76 mW     16.04 mW
combinational                           14.39 mW     14.26 mW
hold cells                              3,879        3,735
overflow before routing                 11           17
setup / hold, global route              +13.6 / +9.7 +10.4 / +9.3
setup / hold, after ECO                 +10.1 / +9.0 +10.0 / +9.5
SLVT                                    4.2%         4.3%
======================================= ============ ============

The combinational power fell by 0.13 mW, but the registers took 0.28 mW
more, and the overflow rose. The attempt is not carried.
