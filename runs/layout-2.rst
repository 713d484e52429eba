Block timing after the clock tree
=================================

The first layout pass (layout-1) lost about 100 ps after the clock tree.
The causes read from its paths were fixed in commit b26bf24:

* The block SDCs now give each input a minimum delay derived from what drives
  it (the neighbor block's clock-to-output through its output register and
  the channel wire), in place of 0 against a tree of about 230 ps. The hold
  repair no longer buffers thousands of inputs.
* Output registers hold the complement of their pins, so that the scan
  flop's inverted output drives the pin with no inverter between them, and
  they sit on a short branch of the tree.
* The SDCs limit the slew at outputs, so repair no longer leaves weak drivers
  at the pins.
* Repair runs with the SS and FF libraries and a hold margin.

The CI rehearsal at commit 40fc4cc, from an empty build folder at 4 threads:

================ ============ ============ ============ ============
stage            tile WNS     tile hold    center WNS   center hold
================ ============ ============ ============ ============
placement        -0.5 ps      (ideal)      +11.1 ps     (ideal)
clock tree       +2.3 ps      +9.9 ps      -20.9 ps     +0.9 ps
detailed route   +7.3 ps      +6.8 ps      -7.5 ps      -0.1 ps
================ ============ ============ ============ ============

Both blocks route with no router violation. The tile meets setup and hold
at SS and FF in the flow's own timing; the center missed setup by 7.5 ps and
hold by 0.1 ps. Its worst path ran from a west-edge register to scan_out[0]
in the east pin group, about 150 um. With each chain's scan pins placed on
its stripe's side (the commit after ebdadb2) the center met setup by 11.0 ps
and hold by 3.5 ps after detailed routing.

The sign-off command's slack check (``--only slack``, extracted parasitics,
both modes, SS, TT and FF) then passed 36 of 36 items on both blocks:

========== =========== ===========
block      setup       hold
========== =========== ===========
tile       +14.8 ps    +6.5 ps
center     +17.2 ps    +3.4 ps
========== =========== ===========

Its clocks check fails on both blocks: the port registers sit on their own
branch, 188 to 199 ps from the clock pin at SS, which is 61 ps (tile) and
78 ps (center) ahead of the mean register arrival against a limit of 34 ps.
The far port registers are 160 um from the pin, so the branch cannot reach
the plan's 60 ps, and moving it into the window costs the outputs 35 to
60 ps that they do not have. Both stand in signoff/pending.
