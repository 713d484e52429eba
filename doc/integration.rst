Nipawin-NOC integration notes
=============================

The switch row (``switch_row``) is handed to chip integration as a hard
macro 1,560.384 um long and 86.4 um tall, placed between an engine row to
the north and a memory-tile row to the south. Eight switch tiles and the
center sit in one line inside it, with the row's port buffers, clock tree
and repeaters in the margins above and below them. The structure and the
rules behind these notes are given in the Nipawin-NOC switch row
specification, and the ports, protocols and reset outcomes in the
Nipawin-NOC interface description.

Figures taken from a layout change when the layout is rebuilt. They are
kept in the tables below, and each table names the run and the report that
it comes from. The figures of the Supply section are from layout-6, the
release run at commit 79704d6 (Whole run of layout-6). The others are from
layout-5, the whole run at commit ffe6968 (Whole run of layout-5). Layout-6
moved clock buffers inside the blocks and added M9 straps to the row, and
kept every pin where it was: ``make handoff`` found the pin orders
unchanged.

Views
-----

``make handoff`` builds these views for the row, the tile and the center,
and checks the committed pin orders against the routed layouts.

================================ ===================================================
view                             file, for LEVEL tile, center or row
================================ ===================================================
layout                           ``build/layout/LEVEL/final.gds``
abstract                         ``build/handoff/LEVEL/switch_LEVEL.lef``
timing models, SS, TT and FF     ``build/handoff/LEVEL/switch_LEVEL_ss.lib`` (and
                                 ``_tt``, ``_ff``)
netlist                          ``build/handoff/LEVEL/switch_LEVEL.v``
parasitics                       ``build/handoff/LEVEL/switch_LEVEL.spef``
constraints, func and shift      ``build/handoff/LEVEL/switch_LEVEL_func.sdc`` (and
                                 ``_shift``)
pin order                        ``doc/pins/switch_LEVEL.csv``
================================ ===================================================

Each timing model is written from the routed level and its extracted
parasitics, in a session that loads one corner only. Its constraints leave
out the input driving cells, which the model would otherwise count into
each arc, and the scan case analysis, so that the model keeps the scan
paths for shift mode. The row's models are written on the blocks' models of
the same corner. The row's GDS holds the blocks' GDS. The row's abstract
obstructs M1 to M8 over the whole outline and gives the supply straps on M9
as its supply pins.

Placement
---------

The row is built in orientation N. The engine ports (``north{i}_*``) are on
the north edge, the memory-tile ports (``south{i}_*``), the chip NoC port,
the clocks, the resets and the scan ports on the south edge. The east and
west edges carry no pins. Its height is the array's row pitch, and its
margins and channels are given in the specification (Floorplan). The row
routes signals on M2 to M7, and M8 and M9 carry power only.

Outline and blocks, layout-5 (``build/layout/row/final.def``). All blocks
span y = 4.59 um to 84.78 um.

=========== ============ ============ ==========================
instance    x from, um   x to, um     size, um
=========== ============ ============ ==========================
u_tile_0    2.700        166.644      163.944 by 80.19
u_tile_1    172.044      335.988      163.944 by 80.19
u_tile_2    341.388      505.332      163.944 by 80.19
u_tile_3    510.732      674.676      163.944 by 80.19
u_center    680.076      880.308      200.232 by 80.19
u_tile_4    885.708      1,049.652    163.944 by 80.19
u_tile_5    1,055.052    1,218.996    163.944 by 80.19
u_tile_6    1,224.396    1,388.340    163.944 by 80.19
u_tile_7    1,393.740    1,557.684    163.944 by 80.19
row         0            1,560.384    1,560.384 by 86.4 (134,817 um2)
=========== ============ ============ ==========================

Pin orders
----------

The pin orders of the row, the tile and the center are written from each
level's routed DEF by ``flow/pin_order.py`` and committed as
``doc/pins/switch_row.csv``, ``doc/pins/switch_tile.csv`` and
``doc/pins/switch_center.csv``. The first line of each file says that it is
generated, the second gives the die and the number of pins, and the third
names the columns. One line follows for each signal pin, sorted by side and
order. Supply pins are not listed (see Supply).

=========== =================================================================
column      meaning
=========== =================================================================
pin         port name, with its bit index as in the netlist
direction   input or output
side        north, east, south or west, the edge of the die nearest the
            pin shape
order       position along the side, counted from 0, west to east on the
            north and south edges and south to north on the east and west
            edges
layer       metal layer of the pin shape
x_um, y_um  center of the pin shape, in um from the lower left corner of
            the die
=========== =================================================================

``make handoff`` writes the files again from the current layouts into
``build/handoff/LEVEL/switch_LEVEL_pins.csv`` and fails when one differs
from its committed copy. After a layout change, ``make pin-orders`` rewrites
the committed files, which are then committed with the change.

The row's ports are on M5, and each lies at the x of the block pin that it
serves, so the north and south ports of each tile follow the order of that
tile's pins. The ports that reach several blocks (core_clk, noc_clk,
core_rst_n, noc_rst_n and scan_en) enter beside the center's pins in the
middle of the south edge. In layout-5 the NoC pins run from x = 737.724 um
(``noc_rx_*``) to 822.540 um (``noc_tx_*``), with core_clk at 780.060 um and
noc_clk at 780.204 um between them, core_rst_n at 736.860 um and noc_rst_n
at 822.684 um.

Clocks
------

core_clk enters the south edge under the center's clock pin. The row drives
it to the nine block pins through a balanced tree of BUFx12f buffers in the
south margin: the root, four trunk buffers and a half tap toward each half
(between tiles 1 and 2 and between tiles 5 and 6), a trunk buffer and a pair
tap toward each pair of tiles, and a leaf beside each block's clock pin.
Each block pin is thus nine buffers from the port. The center's branch has
the same stages as a tile's, folded under the center, and its legs are
longer where its taps drive one arm instead of two, so that it loads like a
tile's branch. The trunk nets take double spacing on M4 and M6. Each block
builds the tree behind its clock pin, with the port registers on a separate
branch (specification, Port registers).

noc_clk enters beside core_clk and drives the center's noc_clk pin through a
single BUFx12f buffer in the margin.

Arrival at the block clock pins, from the clock ports, with extracted wires
and without derates. The pin figures of core_clk are from layout-5
(``build/layout/row/route/skew_ss.rpt`` and ``skew_ff.rpt``), and those of
noc_clk from the flat timing of layout-5 (``build/checks/flat/func_ss.rpt``
and ``func_ff.rpt``).

========================= ==================== ====================
figure                    SS                   FF
========================= ==================== ====================
core_clk at the nine pins 294.1 to 297.1 ps    188.4 to 193.8 ps
skew across the nine pins 3.0 ps               5.4 ps
slew at the nine pins     18.2 to 21.0 ps      11.8 to 13.9 ps
noc_clk at u_center       30.3 ps              18.0 ps
========================= ==================== ====================

Arrival at the registers inside the blocks, from the clock ports, in the flat
timing of layout-5 (``build/checks/flat/func_ss.rpt`` and
``func_ff.rpt``), without derates. The tile rows give the range over the
eight tiles.

===================== ====================== ======================
registers             SS, min to max (mean)  FF, min to max (mean)
===================== ====================== ======================
tile, core_clk        450.7 to 550.2 ps      281.2 to 338.8 ps
                      (524.0 to 526.5 ps)    (322.0 to 325.0 ps)
center, core_clk      441.4 to 538.5 ps      285.6 to 340.2 ps
                      (517.1 ps)             (323.8 ps)
center, noc_clk       207.7 to 225.3 ps      116.2 to 132.3 ps
                      (214.2 ps)             (122.7 ps)
===================== ====================== ======================

The mean arrivals of adjacent blocks differ by at most 9.1 ps at SS and
1.8 ps at FF in the same run, against the 20 ps that the link budgets
allow.

The row's port budgets count from the clock pin of the block that the port
serves, not from the core_clk port. A neighbor's launch or capture
toward ``north{i}`` or ``south{i}`` is therefore timed against the edge at
``u_tile_i/core_clk``, which follows the core_clk port by the pin figures
above. The chip's clock distribution must give the neighbors' clocks that
alignment, or the neighbors' budgets must take up the difference.

Resets
------

core_rst_n and noc_rst_n are active-low asynchronous inputs beside the
center's pins. Each reaches its blocks' reset pins through port buffers and
repeaters only (core_rst_n all nine blocks, noc_rst_n the center), and each
block synchronizes it. The row's constraints bound each path to 680 ps from
its port with no hold check, and the blocks' timing models carry the reset
synchronizers' recovery checks at those pins. In the flat timing of
layout-5, core_rst_n reaches the synchronizer of u_tile_7, the farthest,
with 84.3 ps to spare at SS in shift mode
(``build/checks/flat/shift_ss.rpt``).

The chip must keep to these rules:

* Either reset is held for at least the minimum lengths of the
  specification (Resets), while both clocks run. All registers but the
  reset synchronizers are reset synchronously, at an edge of their clock.
* The resets may be asserted and released alone or together, in any order.
  A link is safe for any order of its two sides' resets (specification,
  Links and flits), and with both resets the later release counts
  (specification, NoC bridge, Resets and flushes).
* The chip NoC holds noc_rx_tvalid low while noc_rst_n is asserted.
* A neighbor that is reset holds its ``up`` wires low for at least three
  core_clk cycles (interface description, Link signals).

What each reset does alone, seen at the ports, is given in the interface
description (Outcomes where requests meet) and in the bridge's table of
outcomes (specification, NoC bridge, Resets and flushes). The bench runs
``reset`` and ``reset +seed=4`` apply each reset alone in mid-traffic, with
an access in the first cycle after it ends. The run ``reset_min`` applies the
resets at their minimum lengths, together from the start state and alone in
each cycle of a transfer between the clocks. The sign-off command runs them
on the RTL and on the final netlists.

Supply
------

The bump map is fixed by the package. It is set in the flow's settings and
in ``signoff/row_bumps.toml``, which ``make bump-sources`` generates from it.

=============== ===============================================================
item            value
=============== ===============================================================
bump columns    from x = 12.5 um every 25 um, 62 columns over the row
bump rows       y = 18.2 um and 68.2 um
nets            columns alternate VDD (the first) and VSS, both bumps of a
                column on one net, so each rail's bumps are 50 um apart
bump            a 16 um pad over three M9 straps of its net, at x - 6, x and
                x + 6 um
M9              straps 2.0 um wide over the height of the row, power only: the
                three under each bump and one more of the net halfway to the
                next column (x + 12.5 um)
M8              pairs of 1.6 um straps every 10.8 um from y = 8.0 um over the
                blocks, a pair of 0.9 um straps in the south margin and one of
                0.3 um straps in the north margin, power only
M7              a strap pair in each channel and end margin, and pairs every
                10.8 um in the margins
blocks          M7 strap pairs every 5.4 um, joined to the row's M8 through
                the blocks' M7 supply pins
=============== ===============================================================

The row's supply pins are its M9 straps, which the chip's bumps land on:
125 VDD and 124 VSS straps in layout-6. The blocks' supply pins are their
M7 straps (31 VDD and 30 VSS shapes in the tile, 37 and 37 in the center).
The abstracts give no other supply pin.

Each level's share of the static drop at the power-virus power is a locked
limit of its sign-off configuration. The shares add up to 2.4% of the
supply at the virus power, which is 3% at 1.25 times that power, so no part
of the limit is left for the bumps, the package or the chip above the bump
feed points. Sign-off feeds each block at its M7 pins and the row at nine
points of each bump (558 points a net) as ideal sources.

Static drop at the virus power, layout-6 (``build/signoff/LEVEL/report.json``).
The figures are percent of the 0.70 V supply of the typical corner, at which
sign-off computes power.

======== ====== ============ ================= =================
level    share  power        VDD               VSS
======== ====== ============ ================= =================
tile     0.5%   38.72 mW     0.286% (2.00 mV)  0.345% (2.42 mV)
center   0.5%   42.94 mW     0.356% (2.49 mV)  0.351% (2.46 mV)
row      1.9%   358.40 mW    0.979% (6.85 mV)  1.113% (7.79 mV)
======== ====== ============ ================= =================

Rail by rail, the drops of a block and of the row add up to at most 1.46%
(tile and row, VSS, and center and row, VSS), against 2.4%, and to 1.83% at
1.25 times the virus power, against 3%. The row's power counts each block
with the power of its own run.

Port budgets and timing
-----------------------

The row's ports take the row budgets of the specification (Timing budgets),
in and out, with a minimum delay of 0 ps. The constraints drive each input
from a BUFx4_ASAP7_75t_R and load each output with 5 fF.

================================= ========= ==================================
ports                             clock     budget counts from
================================= ========= ==================================
``north{i}_*``, ``south{i}_*``    core_clk  ``u_tile_i/core_clk``
``noc_rx_*``, ``noc_tx_*``        noc_clk   ``u_center/noc_clk``
scan chains 4i to 4i+3            core_clk  ``u_tile_i/core_clk``
scan chains 32 to 35              core_clk  ``u_center/core_clk``
scan chain 36                     noc_clk   ``u_center/noc_clk``
core_rst_n, noc_rst_n             none      the port, 680 ps, no hold check
scan_en                           none      held by case analysis, 0 in func
                                            and 1 in shift
================================= ========= ==================================

Three runs time the ports:

* The sign-off command on the row (``signoff/row.toml``) times it in func
  and shift mode at SS, TT and FF, with the row's extracted parasitics and
  the blocks' timing models of each corner. Its worst setup slack is
  +24.0 ps (func, SS) and its worst hold slack +24.2 ps (func, FF), in
  layout-5.
* Flat timing (``make flat-timing``) times the row with the netlist and
  parasitics of all blocks, in func and shift mode at SS and FF. It was not
  run at TT.
* The sign-off command on each block times the block's budgets of the
  specification, in both modes at SS, TT and FF.

Worst slack on the port paths in the flat timing of layout-5
(``build/checks/flat/func_ss.rpt`` and ``func_ff.rpt``, func mode):

=============== ============== ============== ============== ==============
paths           setup, SS      hold, SS       setup, FF      hold, FF
=============== ============== ============== ============== ==============
from the ports  +8.6 ps        +76.0 ps       +210.5 ps      +34.8 ps
to the ports    +51.3 ps       +225.5 ps      +177.6 ps      +131.8 ps
=============== ============== ============== ============== ==============

At SS the worst setup path from the ports runs from noc_tx_tready into the
center's egress beat registers, and the worst hold path from noc_rx_tdata
into the center's ingress input registers. The other worst paths start or
end at south ports.

Scan
----

The row has 37 chains. Shift mode holds scan_en high and runs both clocks
at 10 ns (100 MHz). No chain mixes clocks, and the scan ports of each chain
lie on the south edge beside the clock pin of its block. The chains below
were traced through the routed netlists by the scan shift check of
layout-5 (``build/checks/scan/row/trace.json``). An inverting chain
returns the complement of what was shifted in.

=============== ================= ========== ================ ==========
chains          block             clock      flops a chain    inverting
=============== ================= ========== ================ ==========
4i to 4i+3      u_tile_i          core_clk   3,890            no
32              u_center          core_clk   4,468            no
33 to 35        u_center          core_clk   4,469            yes
36              u_center          noc_clk    2,972            no
=============== ================= ========== ================ ==========

The chains hold 145,327 flops, and the longest takes 44.69 us to load at
100 MHz. ``make scan-shift`` shifts a pattern through each chain of the
final netlists without cell delays, with the resets held and then released,
and compares each chain's length and polarity with the trace. The scan
ports are timed in shift mode against the scan budget of the specification
(Timing budgets), and for hold only in func mode. In shift mode the
sign-off command gives a worst setup slack of +589.2 ps (tile), +235.1 ps
(center) and +317.0 ps (row) at SS, layout-5.

The chip NoC port
-----------------

The chip NoC port is AXI4-Stream on noc_clk, 256 bits each way with two
flit slots a beat (interface description, NoC port). Its 588 pins sit in
the middle of the south edge (Pin orders). All NoC inputs are registered in
the center except noc_tx_tready, which decides at once whether the egress
beat registers load (specification, NoC bridge), so it has the least setup
slack of the row's inputs (see Port budgets and timing).

The chip NoC must keep to the ordering rule of the interface description: it
sends no reduction flit ahead of the forward flits that the reduction waits
on. noc_clk must not be faster than core_clk, because the count of freed
egress entries assumes that a bank's read pointer, as the core side sees it,
moves at most once per core_clk cycle (specification, NoC bridge).

Power-virus testbench
---------------------

The row testbench (``tb/row_tb.sv``, with the reference model
``model/row_model_pkg.sv``) runs the power virus as ``+test=virus``. The
sixteen engine and memory-tile neighbors and the chip NoC send reduction
flits of one group at full rate, with random payloads. Its tree joins them
in each tile and at the center, which is the root, and the sums fork back
to all engine and memory-tile ports. The chip NoC also sends forward flits
of a second group that fork to the north and south ports of each tile. The
testbench checks each delivered flit against the model, counts the flits at
the row's ports over the power window against the load bounds of the
specification (Power virus), and prints the window as
``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``.

``make bench`` builds the testbench on the RTL and runs all the runs listed
in ``designs/row.json``, the virus run among them
(``build/bench/test=virus.log``). The built testbench runs the virus alone
as ``build/bench/obj/bench +test=virus +period_ns=0.68``. The sign-off
command runs it on each level's final netlist and takes the power of the
window from that run. ``make netlist-latency`` runs the testbench on the
final netlists in the same way for the latency and sustained runs.

In layout-5 (``build/signoff/row/bench/run.test=virus.log``) the window
ran from 207 ns to 1,227 ns (1,500 core_clk cycles) of a run 1,695 ns long.
Each engine and memory-tile output carried 1,500 flits in the window. The
lanes of each tile were busy in at least 1,484 of those cycles and those of
the center in at least 1,444, every load met its bound, and 34,707 flits
matched the model.

Open and unchecked
------------------

* The row is 1,560.384 um long, 18.1 times its height against a target of
  about 14. At the required start utilization of 68% the block widths
  follow from the frozen RTL's 43,199 (tile) and 48,465 (center)
  synthesized cells, against the planned 38,000 and 30,000. Three attempts
  are recorded (Outline attempt 1: fewer inserted cells, Outline attempt 2:
  a start utilization raised by what was freed, Outline attempt 3: the
  highest start utilization that routes). The first freed space in the
  blocks but cannot shorten the row, and is carried into layout-5 and 6. The
  other two shorten the row only by starting above 68%, at best to
  1,273.5 um (14.7 times) at 84%, and were taken no further than global
  route. signoff/pending lists the outline.
* The global routes that go into detailed routing are 4 tracks over
  capacity in the tile and 35 in the center in layout-6 (Whole run of
  layout-6). Both blocks then route with no violation, and signoff/pending
  lists both.
* Four mutants of the sign-off command's sample survive the testbench
  (Surviving mutants), and the five runs that catch eight others are not in
  the sign-off lists, which allow 12 runs.
* The drop in the bumps, the package and the chip above the bump feed
  points is not measured, and the shares leave no part of the limit for it.
* Only static drop is computed. Dynamic drop and current density
  (electromigration) are not checked at any level.
* Power comes from activity without cell delays, so glitch power is left
  out. Power and drop in scan shift are not measured.
* The kit has no antenna rules and no LVS deck. The sign-off command traces
  the GDS's metal and vias to the cells' pins without extracting devices,
  and at the row it traces to the blocks' pins only. Its DRC deck ran on a
  sample of windows (36 of 153 in the tile, 38 of 189 in the center, 283 of
  1,413 in the row, layout-5).
* Flat timing was not run at TT, and the row's timing models were not
  compared with flat timing of the row.
* scan_en is held by case analysis in both modes, so its change between
  shift and capture is not timed at the row.
* No test patterns were generated, and no fault coverage is measured.
* The row was built and checked in orientation N only.
* The neighbors' side of each port budget, and the chip clock distribution
  to the row's clock ports and to the neighbors, are outside this design.
