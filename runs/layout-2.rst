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
at SS and FF in the flow's own timing; the center misses setup by 7.5 ps and
hold by 0.1 ps, which stand in signoff/pending. These are the flow's figures
with its own parasitics estimate, not the sign-off command's, which has not
run on these layouts yet.
