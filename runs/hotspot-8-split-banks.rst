Hot-spot fix 8: gated banks split in two
========================================

In trials G and G7 the tile's worst VDD point was ``clkbuf_0__15124_``, a
BUFx12f behind a reduction lane's clock gate that clocks a bank of 32
registers directly, with the same kind of buffer for the next lane
(``clkbuf_0__15118_``) and their leaves in the same rows (fix 7). The tree
builder puts such a buffer at the centre of its bank, so a whole bank's
clock current is drawn at one place, and the lanes' banks lie side by side.

The fix splits every BUFx12f behind a clock gate that drives 24 registers or
more into two BUFx8. The registers are split at the median of their x, the
western half stays on the old buffer and the eastern half moves to a new one
(named ``..._east``) on a net of its own, and each buffer is placed at the
centre of its half before fix 6 moves it under the nearest M5 pair
(flow/clock_placement.tcl, ``split_leaf_min_loads`` and
``split_leaf_buffer`` in flow/settings.tcl). The tile has 9 such banks and
the center 3. The timing repair after the tree then sees the new branches.

Trial G8 ran the flow of commit cc206f5 (fixes 6 and 8, and the tile's
setup margin of 20 ps) from the placed layouts of layout-5 through the ECO,
and then the sign-off command's power and ir checks on each block:

::

   tile    drop/VDD pass 0.28629 % (at most 0.5), 2 mV at clkbuf_leaf_31_core_clk (100.386, 7.29)
   tile    drop/VSS pass 0.34543 % (at most 0.5), 2.42 mV at clkbuf_0_port_clock_core_clk (84.456, 40.5)
   center  drop/VDD pass 0.35614 % (at most 0.5), 2.49 mV at _052212_ (199.989, 13.77)
   center  drop/VSS pass 0.35114 % (at most 0.5), 2.46 mV at _052212_ (199.989, 14.04)

====================== ============ ============ ============ ============ ============ ============
figure                 tile, L5     tile, G      tile, G8     center, L5   center, G    center, G8
====================== ============ ============ ============ ============ ============ ============
drop VDD               0.338%       0.312%       0.286%       0.399%       0.369%       0.356%
drop VSS               0.358%       0.331%       0.345%       0.364%       0.356%       0.351%
worst place VDD        gated bank   gated bank   main leaf    main leaf    east edge    east edge
worst place VSS        port root    port root    port root    east edge    east edge    east edge
power (virus)          38.6 mW      39.6 mW      38.7 mW      43.2 mW      42.9 mW      42.9 mW
setup, flow after ECO  +10.3 ps     +8.5 ps      +10.8 ps     +6.7 ps      +10.3 ps     +10.0 ps
hold, flow after ECO   +8.8 ps      +8.8 ps      +9.2 ps      +8.9 ps      +9.8 ps      +9.6 ps
insertion, clock stage 95 to 281 ps 96 to 281 ps 96 to 303 ps 94 to 271 ps 94 to 270 ps 94 to 292 ps
hold buffers           6,940        not recorded 6,935        6,843        6,784        6,752
overflow before        1            9            4            10           6            35
routing
router violations      0            0            0            0            0            0
utilization (no fill)  80.1%        80.3%        80.0%        78.1%        78.1%        78.1%
====================== ============ ============ ============ ============ ============ ============

L5 is the whole run of layout-5 and G trial G of fix 6. A gated bank is the
buffer behind a lane's clock gate that clocks its registers, a main leaf a
leaf of the main tree (``clkbuf_leaf_31_core_clk`` in the tile's south
half), the port root the first buffer of the port branch, and the east edge
the cells in the last site columns of the center's east edge, a repair
buffer and the link's port buffers, 0.2 um from the die edge. The drops,
places and power are the sign-off command's (power and ir only), the slack,
insertion, hold buffers, overflow and utilization the flow's. G8's slack in
both modes at SS and FF from the sign-off command was not measured in the
trial; the whole run of layout-6 measures it.

The split took the tile's VDD drop 8% below G's and moved its worst point
off the lanes' banks. Its VSS point stayed at the port branch's root in the
middle of the tile, which G had already put under an M5 pair next to the
branch's second-level buffer, and read 4% above G's. In the center, where
no bank is the worst point, both rails came out 1 to 4% lower. The latest
insertion grew by 22 ps in the tile and 21 ps in the center, at the split
banks of the lanes (``g_lane[1].u_lane.delay_c_1[9]`` in the tile), since a
BUFx8 with half a bank is slower than the BUFx12f with all of it; timing
repair after the tree absorbed it, and the flow's slack after the ECO did not
fall. The center's overflow before detailed routing rose from 6 to 35 tracks,
along the NoC pins as before, and detailed routing ended with no violation.
The fix is carried with fix 6 in layout-6.

The whole run of layout-6 (L6) carries fixes 6 and 8 and measured what the
trial left out. The tile of L6 is G8's layout, and the center is G8's with
the ECO's slew repair of seven nets, so their drops equal G8's. The sign-off
command's figures against L5:

====================================== =============== =============== =============== ===============
figure (sign-off command)              tile, L5        tile, L6        center, L5      center, L6
====================================== =============== =============== =============== ===============
setup, func SS / TT / FF               +12.5 / +93.9   +12.6 / +94.5   +19.2 / +98.0   +15.3 / +96.4
                                       / +136.9 ps     / +137.6 ps     / +140.8 ps     / +138.9 ps
hold, func SS / TT / FF                +21.4 / +14.7   +22.1 / +13.6   +16.4 / +12.4   +18.0 / +14.3
                                       / +7.0 ps       / +9.0 ps       / +8.4 ps       / +8.9 ps
clock latency at SS                    242.5 ps        244.0 ps        234.3 ps        234.6 ps
clock skew at the registers            91.2 ps         102.4 ps        87.1 ps         101.5 ps
port skew                              13.0 ps         14.8 ps         65.2 ps         68.3 ps
clock slew                             31.5 ps         35.5 ps         28.3 ps         26.8 ps
====================================== =============== =============== =============== ===============

Shift mode's slack is at least func mode's in every column, at both levels.
The skew at the registers grew by 11 and 14 ps with the slower split banks,
and the clock latency at the ports and the port skew moved by 3 ps at most.

The next places are the port branch's root in the tile (VSS) and the center's
east edge, where the M5 pairs end 0.5 um and more inside the die, so that
the last column of cells reaches its pair over the longest rail run. Neither
was tried.
