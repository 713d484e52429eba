First full sign-off pass
========================

The first whole run of the sign-off command on the tile (the layout of
commit 40fc4cc's flow, rebuilt at fa1c93c) failed nine checks. Its lines, with
the cause found and the fix that followed:

::

   FAIL  crossings  core_rst_n (asynchronous) to u_reset_synchronizer.stage_second_n (core_clk)
   FAIL  electrical slew/func/SS: 92 pins over; worst ...u_clock_gate.u_icg/SE 0.4892 ns (at most 0.32)
   FAIL  electrical port_buffers: 4 ports meet logic with no buffer or pad between: west_rx_up, ...
   FAIL  equiv      15537 of 15539 registers' next states differ from the synthesised netlist
   FAIL  rtl        96 registers of the RTL have no partner: ...u_adder_ab.exponent_count_8_2[1], ...
   FAIL  lvs, drc   1541482 wires, vias or pins of the database are missing from the GDS
   FAIL  gatesim    synth/test=config: register 0c5 of block 6 reads 00000001, expected 00000002
   FAIL  ir         drop/VDD: 0.75857 % (at most 0.5), 5.31 mV at clkbuf_leaf_41_port_clock_core_clk
   OPEN  clocks     port_skew/func/SS/core_clk: 0.060458 ns (at most 0.034)

* crossings: the reset synchronizer had no [[crossing]] entry. The tile, the
  center and the row now list their resets, and the center its bridge (the
  reset handshake's flags and the Gray pointers as synchronizers, gated by the
  bridge's clears, and the FIFO words as qualified data). The center's
  crossings check passes.
* electrical: the functional SDC holds scan_en at 0, so repair never saw the
  scan enable tree. The layout now leaves scan_en free and times it as an
  input that changes half a cycle after each clock's edge (cross-clock
  launches cut), so that repair builds its tree and no SE pin is
  unconstrained. A first version gave the center's SE pins one delay for each
  clock, which timed them across clocks: placement TNS went to -1.7 us and
  the adders lost 100 ps. Ports that meet logic now get a buffer of their own
  after placement.
* equiv and rtl: scan is now listed under [[inserted]]. The adders' byte
  counts were unpacked arrays, whose register names differ between the RTL
  and the netlist; they are packed now, with the logic unchanged.
* lvs and drc: the GDS was older than the database in that build folder; the
  rebuilt GDS passes both.
* gatesim: the synthesized netlist in that build folder was older than the
  RTL; the rebuilt one passes 24 of 24.
* ir: see below.

Two faults were found by the project's own checks on the hand-off netlists
and the routed databases, not by the sign-off command:

* The clock stage moved registers onto the port clock branch when the first
  driver of their clock net was not a clock gate. Once the tree is built that
  driver is a tree buffer, so the center's 584 NoC beat registers left their
  three clock gates. The netlist latency run saw unknown slot-1 bits on
  one-flit beats, and equivalence failed from the clock stage on. The branch
  now skips any register with a clock gate anywhere up its tree, and the
  center proves equal.
* The functional SDC's case analysis does not switch off the scan flops' SI
  setup checks, so scan_in was timed at the south budget into the center's
  first scan flops (59 ps short before parasitics), and scan_out from
  registers on the main tree (23 ps short). In func mode no register takes
  scan_in and nothing reads scan_out, so their setup checks are cut in the
  func SDCs and only hold is kept.

The second whole run (the flow of bc9529b) passed equiv, rtl, lvs, drc,
routing, gatesim and slack, and stopped at power:

::

   FAIL  electrical port_buffers: 5 ports meet logic with no buffer or pad between: east_rx_valid, ...
   FAIL  parasitics SS: 74 of 63874 loaded nets have no or partial parasitics: east_tx_credit[0], ...
   ERROR power      the parasitics do not fit the layout (instance east_tx_credit\[0\]_port53987:A not found)

The port buffers carried the bus bit's brackets in their names, which the
parasitics did not match, and timing repair had removed five of them again.
They are now named without brackets and kept from repair.

The third whole run of the tile (commit a33e6c4's flow, with the ECO stage)
and the second of the center (dc810b6's flow) each passed 24 checks:

::

   SIGNOFF FAIL tile (not signed off): 24 passed; failed: ir; open: clocks
     setup_slack_ns=0.005797 hold_slack_ns=0.002413 power_mw=40.698
     fail drop/VDD: 0.51814 % (at most 0.5), 3.63 mV at clkbuf_leaf_10_port_clock_core_clk (53.352, 79.11)
     fail drop/VSS: 0.63457 % (at most 0.5), 4.44 mV at clkbuf_leaf_18_port_clock_core_clk (91.098, 79.92)
     fail port_skew/func/SS/core_clk: 0.056792 ns (at most 0.034) ... mean 0.2341
   SIGNOFF FAIL center (not signed off): 24 passed; failed: ir; open: clocks
     setup_slack_ns=0.015576 hold_slack_ns=0.002453 power_mw=43.986
     fail drop/VDD: 0.56357 % (at most 0.5), 3.94 mV at clkbuf_leaf_2_core_clk (87.966, 45.63)
     fail drop/VSS: 0.63586 % (at most 0.5), 4.45 mV at clkbuf_leaf_1_core_clk (82.08, 44.28)
     fail port_skew/func/SS/core_clk: 0.072067 ns (at most 0.034) ... mean 0.2447

Gate-level simulation, equivalence, the RTL comparison, crossings, LVS, DRC,
routing, parasitics, slack, electrical rules and the constraints checks pass
at both blocks. The layouts of the flow rebuilt from an empty build folder at
4 threads (the CI rehearsal) have the same DEF as these, to the byte.

Static drop
-----------

The first run's drop map (signoff's VDD.voltage.csv, binned by 16 by 10 um)
showed three regions: a band along the east edge, 12 um beyond the last M7
pair (5.2 to 5.3 mV), the clock root buffers in the middle (5.1 to 5.2 mV),
and the north band of port registers and hold buffers (3.8 to 4.3 mV). The
M7 supply pairs went from a 10.8 um to a 5.4 um pitch, centered in the block
width, so that no edge is more than half a pitch from a pair.

Port registers and the mean arrival
-----------------------------------

The port clock branch was delayed at its root by buffers until its mean came
within 12 ps of the main tree's (194 ps to 244 ps against 255 ps, flow
estimate). The tile then missed setup by 38.7 ps after routing, in the
adders' leading-zero paths, where the same netlist without the delay met it
by 7.1 ps. Why the internal paths lost was not traced. The delay was taken
out again, and the clocks check stays open.

The row
-------

The row's whole runs, on the blocks' views of the runs above:

=================== =========================================================
row flow            failed checks and cause
=================== =========================================================
bc9529b             (stopped) the netlist reader refused a cell and a net both
                    named clock_center_half; scan_en reached the nine blocks
                    unbuffered, 1.24 ns at u_tile_7/scan_en against 0.32 ns
fd8db0c             ir: VSS 4.77% (33.4 mV) at NoC port buffers in the top row
                    of the south margin under the center; crossings: scan_in
                    is asynchronous once its setup is cut in func mode
6b7e3f0             crossings: the reset scheme wants flip-flops behind a raw
                    reset, and the row has only the blocks' pins; drc: 18,605
                    V6 spacing markers in the rails' via stacks to M7;
                    levels: the blocks' runs say FAIL
=================== =========================================================

The fixes, in order: tree buffers named apart from their nets, repair of the
shared ports' nets with the wire estimate taken after scan_en's release from
case analysis, cells kept out of the margin rows next to the blocks, scan_in
listed as static and the raw resets as other, and the blocks' M6 to M7 cut
pitch in the rails' stacks. In the run of 6b7e3f0 the row passed 26 checks,
among them slack (+46.8 ps setup, +24.9 ps hold), electrical, ir (VDD 1.23%,
VSS 1.35% against 1.9%), LVS, gatesim and mutants. The crossings check passes
with the entries as committed (``--only crossings``).

The last whole run of the row (flow of the commit that sets the rails' cut
pitch) gave::

   PASS  slack        36 of 36 items passed
   PASS  crossings    6 of 6 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.23%, VSS 1.35%)
   PASS  drc          3 of 3 items passed
   FAIL  levels       switch_tile, switch_center: report.json says FAIL
   SIGNOFF FAIL row (not signed off): 28 passed; failed: levels

The project's own checks
------------------------

Run on the final netlists and databases of these layouts (``make scan-shift
x-reset netlist-latency flat-timing slvt-share utilization equiv``):

=========================== ==================================================
check                       result
=========================== ==================================================
scan shift                  37 chains of the row (4 of each tile, 5 of the
                            center) shift as traced, resets held and released
unknown outputs after reset none, on the RTL and the final netlist of every level
latencies on the netlist    4 cycles forward, 11 through the reduction
sustained on the netlist    link_rate_pct 100, reduce_rate_pct 100
equivalence                 tile 1,094 points, center 1,171, row 8,165, all proved
flat timing, func SS        setup -1.7 ps inside the tiles' adders (pending)
flat timing, hold           +7.6 ps at SS, +2.6 ps at FF, both modes
skew between blocks         12.8 ps at SS and at FF, against 20 ps
SLVT share                  tile 17.3%, center 11.9%, whole row 16.5%
utilization                 tile 68.3% after the scan swap, 74.1% placed, 84.1%
                            routed and filled; center 67.9%, 71.7%, 85.1%
=========================== ==================================================
