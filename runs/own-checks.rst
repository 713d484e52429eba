Own checks after layout-4
=========================

Two of the project's own checks missed in the whole run of layout-4 (flat
timing at func SS and the center's equivalence proof), and a third item, the
row's unconstrained reset pins, stood listed without a trace. The first two
were run again on the layouts of layout-4, which did not change. The third
changed the block views, and the row was rebuilt on them.

Flat timing from the row's ports
--------------------------------

Every path that missed started at a south or chip NoC input:

::

   Startpoint: south5_rx_data[13] (input port clocked by core_clk)
   Endpoint: u_tile_5/u_switch_core.g_input[3].u_link_input.flit_data[13]$_DFF_P_
     308.05 ^ clock_leaf_u_tile_5_buffer/Y     (launch reference, late derate)
     948.61 ^ clock_leaf_u_tile_5_buffer/Y     (capture, early derate, 680 + 268.61)
       0.00   clock reconvergence pessimism
     -18.23   slack (VIOLATED)

The row's constraints take each port budget from the block's clock pin with
``-reference_pin``, and flat timing puts the driver of that pin in its place.
The launch edge was read at that driver with the late derate and the capture
edge through the same driver with the early derate, 39.4 ps apart, and no
credit was given for the tree that the two share. OpenSTA computes that
credit for a path from an input port only where the port's clock is a
generated clock. The edge at the pin is one edge, so the whole 39.4 ps is
pessimism.

Flat timing now gives each reference driver a generated clock of the same
edge (divide by 1, with the master's uncertainties) and takes the port
budgets from it. The center's crossing bounds name the generated clocks as
well. Every group inside the blocks and across the channels reads exactly as
before, and only the port groups change:

====================== ============================ ============================
group                  before, setup / hold         after, setup / hold
====================== ============================ ============================
func SS, from ports    -18.2 / +49.5 ps             +4.1 / +88.8 ps
func SS, to ports      +52.6 / +221.6 ps            +52.6 / +221.6 ps
func FF, from ports    +176.8 / +7.1 ps             +201.2 / +31.6 ps
func SS, whole row     -18.2 (TNS -333.8) / +7.1 ps +4.1 (TNS 0) / +7.1 ps
====================== ============================ ============================

The outputs did not move,
because for an output the timer already read the reference with the derate
that the credit leaves. The worst path from the ports at func SS is now
noc_tx_tready into the beat forming registers of the center (+4.1 ps, with
4.35 ps of credit on the short noc_clk tree), and the south inputs have
+21 ps:

::

   Startpoint: south5_rx_data[13]
   Endpoint: u_tile_5/u_switch_core.g_input[3].u_link_input.flit_data[13]$_DFF_P_
                        308.05  308.05   clock network delay (propagated)
                        305.00  613.05 v input external delay
                         39.44 1119.56   clock reconvergence pessimism
                                 21.20   slack (MET)

The links of the center, which the center's matched branch serves, keep
their hold margin at both corners, and adjacent blocks' mean clock arrivals
stay within the 20 ps limit:

=========================== ========== ==========
func, hold slack            SS         FF
=========================== ========== ==========
u_tile_3 to u_center        +141.1 ps  +61.9 ps
u_center to u_tile_3        +161.6 ps  +80.7 ps
u_center to u_tile_4        +141.0 ps  +69.1 ps
u_tile_4 to u_center        +162.0 ps  +73.9 ps
largest skew, adjacent      12.6 ps    13.0 ps
=========================== ========== ==========

``make checks-faults`` now also runs func SS with the south budget at 335 ps
in place of 305 ps, and the check fails there (WNS -9.0 ps, TNS -68.9 ps,
from the ports). The worst path of each port group is written to
``RUN_port_paths.rpt`` beside the other reports.

The center's equivalence proof
------------------------------

The proof of the center's routed netlist had ended with exit code 2 in
layout-4, its search for a relation between the registers having used up
its share of the 1,200 s wall budget at 786 s. The checker shares its wall
budget out among its searches, and the run time follows the budget that it
is given:

=========================== ========= ====================================
center job                  budget    result
=========================== ========= ====================================
as in layout-4              1,200 s   exit 2 after 594 s, memory budget
                                      used up (786 s in layout-4)
with both resets held low   3,000 s   exit 0, 34 s
as in layout-4              3,000 s   exit 0, 33 s
=========================== ========= ====================================

The job without a reset was kept, since its claim covers every power-up
state. The tile's proof took 101 s at 1,200 s and 23 s at 3,000 s. With
``EQUIV_WALL_S`` at 3,000 s, ``make equiv`` proved the tile (1,094 points),
the center (1,171) and the row (8,165, of them 5,450 at block pins), and
``make equiv-fault`` still failed on the tile netlist with one XOR made an
XNOR (exit 1, at west_rx_credit[0]). One run of the center's job with the
reset and the same XNOR change ended with exit code 2 after 874 s, its memory
budget used up. That is no pass, but it is no proof of the fault either, so
the tile's changed netlist stays the check's bad input.

The row's reset pins
--------------------

The row's route report listed the core_rst_n pin of every block and the
center's noc_rst_n as unconstrained. A session on the routed row with the SS
views showed why. Each view carried its reset synchronizers' recovery checks
as a setup arc at the pin, and the raw resets have no clock, only the
set_max_delay bound of one core cycle. The timer did time those paths under
the bound (u_tile_0/core_rst_n +333.5 ps, u_center/noc_rst_n +798.2 ps), but
the unconstrained count takes an endpoint with a clocked setup check and an
unclocked arrival as unconstrained. An input delay on the resets also made
the count zero, but it would have timed an asynchronous reset as data of
core_clk and noc_clk, where the sign-off configuration lists the resets as a
crossing of their own.

The view script now gives those arcs their recovery type at every corner.
With copies of the SS views so edited, the same session counted no
unconstrained endpoint and reported the paths as recovery checks in the
asynchronous group with the same slack. After the change the tile's layout
was rebuilt (its ECO DEF came out identical), the views and the row were
rebuilt, and the row's route report counts 0 unconstrained endpoints, with
setup +7.8 ps and hold +72.8 ps as before. The sign-off command's slack
check on the row now holds 42 items, the recovery checks among them, and
passes.

Whole runs
----------

``make signoff THREADS=8`` ran twice. At commit 963ff3e it found no layout
input changed since layout-4 and took every layout from the build folder.
At commit 48551de it rebuilt the block views and the row on them, and took
the blocks' layouts of layout-4 (the tile's came out identical when it was
rebuilt before that run). Each run ran the sign-off command on every level,
whose record check compared the figures with runs/signoff.csv and passed,
and then every own check. Both gave the same verdicts and figures, except
for the row's slack check, which holds the recovery checks in the second:

::

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS center: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS row: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  slack        42 of 42 items passed, 20 s        (row, 48551de)
   pass     flat-func-ss-setup: WNS 4.1 ps, TNS 0.0 ps, worst in from_ports
   pass     flat-func-ff-hold: WNS 2.0 ps, TNS 0.0 ps, worst in inside_u_center
   pass     equiv_center: 1171 points proved, 21079 registers, in 27 s and 1156 MB

The scan shift, unknown outputs after reset, netlist latencies and
sustained rates, SLVT share and utilization passed with the figures of
layout-4. The sign-off figures are those of layout-4. The row's outline
(1,560 um, 18 times its height against about 14) stays in signoff/pending.
