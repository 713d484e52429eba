Hot-spot fix 7: gated roots sized down (trial, not carried)
============================================================

After fix 6 (trial G) the tile's worst VDD point stayed at the roots of the
gated trees in its middle (``clkbuf_0__15118_`` to ``clkbuf_0__15124_``). A
count of the gated roots on the clock stage of layout-5 showed that most of
the BUFx12f roots behind the lanes' and buffers' clock gates drove only two
to four leaf buffers, and that each already stood within a few um of the
centre of its loads, so moving them to their loads would not spread them.

Trial G7 sized every BUFx12f root behind a clock gate with four loads or
fewer down to BUFx4 (75 in the tile, 76 in the center), on top of G and the
tile's setup margin of 20 ps, and ran the flow from the clock tree through
the ECO. The sign-off command's power and ir checks ran on the tile alone:

::

   drop/VDD pass 0.30286 % (at most 0.5), 2.12 mV at clkbuf_0__15124_ (92.286, 25.11)
   drop/VSS pass 0.33514 % (at most 0.5), 2.35 mV at clkbuf_leaf_39_port_clock_core_clk (163.35, 46.98)

The worst VDD point did not move. ``clkbuf_0__15124_`` is not one of the
small roots: it is the BUFx12f behind a clock gate that drives a bank of 32
registers directly, with ``clkbuf_0__15118_`` beside it doing the same for
another lane. Fix 8 takes up those banks.

============================ ================ ================ ================ ================
figure                       tile, G          tile, G7         center, G        center, G7
============================ ================ ================ ================ ================
drop VDD                     0.312%           0.303%           0.369%           not measured
drop VSS                     0.331%           0.335%           0.356%           not measured
worst place VDD              gated root       gated bank       edge buffer      not measured
                                              (15124)
worst place VSS              port root        port leaf, east  edge buffer      not measured
                                              edge
power (virus)                39.6 mW          38.7 mW          42.9 mW          not measured
setup, flow after ECO        +8.5 ps          +12.2 ps         +10.3 ps         +16.0 ps
hold, flow after ECO         +8.8 ps          +9.4 ps          +9.8 ps          +2.1 ps
hold buffers                 not recorded     7,181            6,784            7,848
utilization (no fill)        80.3%            80.1%            78.1%            79.4%
router violations            0                0                0                0
============================ ================ ================ ================ ================

The slack figures are the flow's after the ECO, at SS for setup and the
least of SS and FF for hold, not the sign-off command's, and the tile's G7
carries the larger setup margin, so its setup is not comparable with G's.
The insertion delay and overflow of G7 were not recorded, and no slack of
the sign-off command in either mode was measured. In the center the smaller
roots made the gated branches later, and hold repair took 1,064 more
buffers than G and ended at +2.1 ps at FF.

The trial gained 3% on the tile's VDD, lost 1% on its VSS and cost the
center hold margin, so it is not carried.
