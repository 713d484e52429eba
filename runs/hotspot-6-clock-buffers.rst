Hot-spot fix 6: clock buffers under the M5 pairs
================================================

On layout-5 the worst static drop of both blocks still sat at single clock
buffers. The drop map of the tile's whole run (Whole run of layout-5) had a
median of 0.43 mV (VDD) and 0.47 mV (VSS) and a 99th percentile of 1.33 and
1.50 mV, and its worst points were the BUFx12f roots of gated trees in the
middle of the tile and the root of the port branch:

::

   2.367 mV  clkbuf_0__15124_                 (91.6, 25.1)   VDD
   2.184 mV  clkbuf_leaf_31_core_clk          (100.4, 7.3)   VDD
   2.504 mV  clkbuf_0_port_clock_core_clk     (84.1, 40.5)   VSS
   2.397 mV  clkbuf_leaf_7_port_clock_core_clk (2.6, 61.0)   VSS

A buffer's current runs along the 18 nm M1 and M2 rails to the nearest M5
pair, up to 1.35 um away, and its neighbours' current adds on the way. The
grid above M5 was not the cause: the points a few um away read near the
median.

Trials
------

Both trials start from the placed database of layout-5 and run the flow from
the clock tree through the ECO, then the sign-off command's power and ir
checks alone.

* G: after the tree is built, every BUFx8 and BUFx12f clock buffer (1,205 in
  the tile, 1,647 in the center) is moved under the middle of its nearest
  M5 pair before legalization, so that its current goes straight up the via
  stacks.
* H: G, and a keep-out of six sites on each side of those buffers during the
  clock stage's legalization (tile only).

======================== ============ ============ ============ ============ ============
figure                   tile, L5     tile, G      tile, H      center, L5   center, G
======================== ============ ============ ============ ============ ============
drop VDD                 0.338%       0.312%       0.306%       0.399%       0.369%
drop VSS                 0.358%       0.331%       0.347%       0.364%       0.356%
worst place VDD          gated root   gated root   gated root   core leaf    edge buffer
worst place VSS          port root    port root    gated root   edge buffer  edge buffer
power (virus)            38.6 mW      39.6 mW      38.1 mW      43.2 mW      42.9 mW
setup, flow after ECO    +10.3 ps     +8.5 ps      +7.8 ps      +6.7 ps      +10.3 ps
hold, flow after ECO     +8.8 ps      +8.8 ps      +9.6 ps      +8.9 ps      +9.8 ps
insertion, clock stage   95 to 281 ps 96 to 281 ps 96 to 284 ps 94 to 271 ps 94 to 270 ps
overflow before routing  1            9            1            10           6
router violations        0            0            0            0            0
utilization (no fill)    80.1%        80.3%        79.8%        78.1%        78.1%
======================== ============ ============ ============ ============ ============

L5 is the whole run of layout-5. A gated root is the first buffer below a
clock gate in the tile's middle (clkbuf_0 of nets 15118 and 15124), the
port root the first buffer of the port branch, the core leaf a leaf of the
center's main tree, and an edge buffer a repair or port buffer on the
center's east edge. The drops, worst places and power of G and
H are the sign-off command's (power and ir only). Their setup and hold are
the flow's figures after the ECO, not the sign-off command's, and their
slack in both modes at SS and FF, the other checks and the row were not
run. Insertion is the range of the clock stage's latency report at SS.

Result
------

Moving the buffers under the M5 pairs took 8% off the tile's drop and 7% off
the center's VDD, and left the insertion delay and the flow's slack within a
few ps. The keep-outs of trial H gave little more. In both trials the worst
point of the tile stayed at the roots of the gated trees in its middle
(``clkbuf_0__15118_`` to ``clkbuf_0__15124_``), which the tree builder places side
by side near the lanes' clock gates, so the next step is to spread those
roots over their registers.

Fix G was first kept out of the design, since every level was already
within its share. Fix 7 then sized the small gated roots down without moving
the worst point, and fix 8 split the banks behind the lanes' gates. Fix G is
carried together with fix 8 in layout-6 (commit cc206f5), and the whole run
of layout-6 gives its figures on the final layout (Whole run of layout-6).
