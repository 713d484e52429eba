Second full pass (layout-4)
===========================

The layouts of layout-3 were rebuilt from an empty build folder on the
commits that hold that pass, and the sign-off command's checks that layout-3
had left open were run on them. Four changes followed, each judged on a run
of the checks that it concerned before the whole runs.

Port registers and the mean arrival
-----------------------------------

The clocks check holds every register on a port path within 34 ps (5% of
the period) of the block's mean clock arrival. The port registers sit on a
branch of their own about 60 ps ahead of that mean, because every budget of
the block counts from its clock pin and the row references each port group
to that pin. The sign-off command has a case for exactly this, registers
clocked apart for pin timing, which takes a list and a reason. The block
configurations now list the link, engine and memory-tile port registers
there. On the rebuilt layouts the clocks check then passed at both blocks,
with 1,176 (tile) and 588 (center) registers listed, and it still holds the
center's NoC port registers to the mean.

Static drop
-----------

The first fix of this pass, an M6 pair along the north edge of both blocks,
left the tile's VSS at 0.524% and the center at 0.595% (VDD) and 0.581% (VSS)
(runs/ir-drop.rst). The drop map of that run showed a median of 0.10% and
single clock buffers at the top of the list wherever they stood, so the
loss lay in the rails' run to the nearest M5 pair and not in the grid above
it. The M5 pairs went from a 5.4 um to a 2.7 um pitch. The power and ir
checks on those layouts gave 0.299% / 0.364% (tile) and 0.444% / 0.396%
(center), VDD / VSS, within the 0.5% share. Both blocks routed without a
violation.

The tile's adders
-----------------

With the new grid the tile's flow setup after the ECO was -7.4 ps (TNS
-57.8 ps) in lane 0's first adder stage:

::

   -7.4   20   ...g_lane[0].u_lane.u_adder_ab.small_1[0]/CLK  ...u_adder_ab.count_8_2[9]/D
              library setup time -32.16 (SDFHx1_ASAP7_75t_R)

A third of that path's budget went to the setup time of an RVT scan flop,
and timing repair does not change registers. The ECO stage now moves the
registers at both ends of each path that still misses to the next faster
threshold of the same cell, and repairs again. That changed 20 registers
and left one path at -4.8 ps, whose registers were SLVT already and whose
launch branch sits 52 ps after the capture branch behind a clock gate.

Credit inputs of the row
------------------------

The row's slack check then failed on the rebuilt views:

::

   FAIL  slack  setup/func/SS: -0.002671 ns (at least 0), south5_tx_credit[1] to
                u_tile_5/south_tx_credit[1]; 8 of 5072 endpoints miss

Inside the tile, south_tx_credit reaches its register through the
synchronous reset's AND gate, so the clock stage had not counted it as a
port register and left it on the main tree, about 40 ps later than the port
branch at SS and 20 ps at FF. Against the input's minimum delay of 5 ps,
hold repair had then put 16 buffers on the path, and the tile's own setup
slack there was 1.4 ps. Its Liberty arc (284 ps) left the row nothing for
the derates of its own tree. The clock stage now counts a two-input AND that
drives only register data pins as the register's own reset gate. Sixteen
more registers per tile (the credit returns, far_up and in_valid) joined the
port branch, the tile's slack on that path became 69 ps, and the tile's flow
setup after the ECO became +3.3 ps, with the single path above closed too.

The reset port of the center
----------------------------

The whole run of the center on that layout failed one electrical item:

::

   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: noc_rst_n

Repair had put a buffer on noc_rst_n before the port buffers were added, so
the port counted as buffered, and later repair in the same stage took that
buffer out and left the port on the reset pins of its four reset flags. A
repair buffer on a port net whose loads reach logic is now kept as the
port's buffer. The change moved the placement of both blocks, and the
center's NoC input paths (noc_tx_tready into the beat forming registers)
came out of the ECO 3.9 ps short. Repair's estimate had read them 4 ps
better than the routed wires, so the ECO had swapped no register there. The
swap now takes the registers of every path with less than 10 ps in repair's
estimate, and skips paths that start at a port. The center then ended its
ECO at +0.3 ps, with 4 registers swapped, and the tile at +7.1 ps, with 3.

Whole runs
----------

``make signoff SIGNOFF_RECORD=--record`` at commit da30af4 rebuilt the views
and the row and ran the sign-off command on every level, then the project's
own checks. Figures are in runs/signoff.csv.

::

   SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS center: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======== ============ ============ =========== =================== ==========
level    setup slack  hold slack   power       static drop (worst) port skew
======== ============ ============ =========== =================== ==========
tile     +11.1 ps     +4.5 ps      40.0 mW     0.387%              9.5 ps
center   +9.2 ps      +2.8 ps      43.8 mW     0.399%              passes
row      +7.6 ps      +21.9 ps     369.9 mW    1.327%              \-
======== ============ ============ =========== =================== ==========

The drops of the levels add to 1.71% (tile and row) and 1.73% (center and
row), within the 2.4% at virus power (3% at 1.25 times) that the shares add
up to. Record is not applicable in these runs because they wrote the record.

The project's own checks:

=========================== ==================================================
check                       result
=========================== ==================================================
scan shift                  37 chains of the row shift as traced
unknown outputs after reset none, on the RTL and the final netlist of every level
latencies on the netlist    4 cycles forward, 11 through the reduction
sustained on the netlist    link_rate_pct 100, reduce_rate_pct 100
equivalence                 tile 1,094 points, row 8,165, proved; the center's
                            proof ended without an answer (pending)
flat timing, func SS        setup -18.2 ps (TNS -333.8 ps) from the row's
                            ports (pending), hold +7.1 ps
flat timing, func FF        setup +176.8 ps, hold +2.0 ps; shift mode passes
skew between blocks         12.6 ps at SS, 13.0 ps at FF, against 20 ps
SLVT share                  tile 20.4%, center 10.8%, whole row 18.9%
utilization                 tile 74.3% placed (84.4% routed and filled),
                            center 73.5% (84.9%)
=========================== ==================================================

Open after this pass: flat timing at func SS reads the paths from the row's
ports 18.2 ps short, where the row's own sign-off slack check passes, and
was not traced further; the center's equivalence proof needs a larger budget
or a proof by units. Neither was run again in this pass. Both were taken up
afterwards on the same layouts (runs/own-checks.rst).
