Whole run of layout-10
======================

Layout-10 is the layout of the read-reply change and the join fix (RTL
commits b70c84d, 0002600 and 2f703b4), on the outline frozen at RTL freeze,
with the row's grid on the bump map of 50 um (Hot-spot fix 10). A read that
a tile answered turned back toward the center in a buffer whose other flits
go away from it, and the row hung under legal traffic; the center now holds
a read of a tile while reads of the other half are in flight
(specification, Configuration). The tile gained 547 cells in synthesis
(35,708 against 35,161), most of them from a synthesis that now meets its
own estimate of the clock (met with 1 ps to spare, against missed by 33 ps),
and the center 46 (43,154).

First builds and their fixes
----------------------------

``make handoff THREADS=8`` ran in the working checkout after each step below,
and ``signoff run --only slack,electrical`` on the blocks judged the result.

* The width rule of the floorplan gave the tile 132.084 um for the frozen
  130.356 um (7,161.9 um2 of cells with scan flops, against 7,082.8), which
  moved every pin and would have grown the row by 13.8 um. The package fixes
  the outline, so the block widths are now settings (commit a8e17a1). The tile
  starts at 68.9% after the scan swap and places at 76.1%, over the check's
  76%. It routed with 8 tracks over before detailed routing, against 10 at
  75.7% in layout-9, and the placed limit is now 77% (commit 395c973).
* The center's recovery lost 0.04 ps in each of three tiers from 16.09 ps
  and then failed its own end check at 15.99 ps, under its floor of 16 ps. A
  tier now goes back when a scenario under the floor has lost more than
  0.05 ps since the start.
* The tile's ECO read -8.3 ps with its west link tied on the global routes'
  estimate, against +4.2 ps on the extracted wires. The path runs from a west
  input register through the group table and the route into the empty-mask
  counter, and reads 32.6 ps untied: the router's timer slows it by 28 ps
  through its joint-input model under the tied inputs (Review of release 2.1,
  B1). The repair on the estimate resized 13,608 cells, and the routed tile
  read -9.5 ps untied in the crossbar. The ECO now repairs a tied link only
  where the extracted wires miss its margin, and the tile ends at +17.7 ps
  (+2.2 ps under column 0's constants).
* The center's sign-off hold read -0.07 ps at FF on a scan hop into an error
  counter's SI, which the global routes read at 11.75 ps and the extracted
  wires at 0.78 ps, above the ECO's hold margin of 11 ps. The center pads to
  13 ps like the tile (commit 33d3965), and read +2.1 ps.
* A trial with the tile's placement margin at 4 ps instead of 5 placed the
  tile at 75.5%, but ended the ECO at +10.3 ps (-1.4 ps under column 0's
  constants). It was not carried.

==================== ============ ============ ============ ===========
figure               first build  outline      tied repair  hold margin
                                  frozen       on wires     13 ps
==================== ============ ============ ============ ===========
tile width           132.084 um   130.356 um   130.356 um   130.356 um
tile ECO setup       +11.7 ps     -9.5 ps      +17.7 ps     +17.7 ps
tile sign-off        not run      not run      +23.5 /      +23.5 /
setup / hold                                   +10.7 ps     +10.7 ps
center sign-off      not run      not run      +16.6 /      +16.9 /
setup / hold                                   -0.07 ps     +2.1 ps
==================== ============ ============ ============ ===========

The reply change's last RTL commit (2f703b4, the ingress that sends nothing
in the cycle before the NoC side's up falls) came after these builds. The
center rebuilt on it reads +12.7 ps of setup and +11.2 ps of hold at
sign-off (slack alone).

Record run at 6926706
---------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
6926706 (39abe99 and a sentence of the specification) with an empty build
folder, in 5,941 s, beside ``.ci/run`` of the same commit at 4 threads. Every
level passed the sign-off command, which wrote runs/signoff.csv (774e798),
and every own check passed. Each stage of the blocks and the row gave the
figures of the first builds' last state above, to the digit, so the table
of layout runs in Runs holds them under this run.

::

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS center: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========= ========== ========== ========== ========= ========= ==========================================
level     setup SS   hold FF    power      drop VDD  drop VSS  worst place (VDD / VSS)
========= ========== ========== ========== ========= ========= ==========================================
tile      +23.5 ps   +10.7 ps   31.86 mW   0.299%    0.311%    a repair buffer at the west edge / an
                                                               east input register at the east edge
center    +12.7 ps   +11.2 ps   35.93 mW   0.358%    0.330%    a repair buffer at the west edge / a
                                                               cell at the east edge's south corner
row       +22.8 ps   +29.4 ps   296.5 mW   1.362%    1.362%    mid-height in u_tile_5 / a north port
                                                               buffer at the east end
========= ========== ========== ========== ========= ========= ==========================================

Setup is the least over both modes and SS, TT and FF (always func SS), hold
the least (always func FF). The tile's worst setup path runs from the
occupancy of reduction buffer 0 into its head's group register (layout-9:
+21.1 ps). The center's is the east link output east_tx_data[3] against its
budget (layout-9: +17.3 ps). The row's worst setup path is the memory-tile
input south7_rx_data[10] into u_tile_7 (layout-9: +26.0 ps at
south7_rx_data[6]), and its worst hold north4_rx_data[62] into u_tile_4.
Hot-spot fixes, section Last whole run, gives every corner, the drops at
1.25 times the virus power and the sums of the levels: the largest sum is
1.720% (2.150% at 1.25 times), on VDD through the center.

The bench's virus window starts at 230 ns against 207 ns in layout-9 and
keeps its 1,500 cycles: the configuration's fence reads tile 0 and then tile
7, and the read of tile 7 now waits in the NoC ingress until tile 0's reply
has reached the center.

Release run at 774e798
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
774e798 (6926706 with the record) with an empty build folder, in 6,445 s.
It rebuilt every level, ran the sign-off command on each with its release
bars against runs/signoff.csv, and then the own checks. The make ended with
no failure, every part passing and every figure, run times aside, equal to
the record run's.
The record check held all 21 recorded figures of each level within their
bars. ``.ci/run`` passed in a fresh clone of 774e798 with an empty HOME in
3,205 s, beside this run.

::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS center: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Testbench case at a0588b6
-------------------------

The record run's mutants check left mutant 108 of the row alive, the
center's hold of west reads taken out (Surviving mutants, Layout-10).
Commit a0588b6 adds a case to the noc run that hangs it. In the release
run's build folder, with the checkout moved to a0588b6, ``signoff run
--only lock,design,bench,coverage,mutants,gatesim`` ran on each level with
an output folder of its own:

::

   SIGNOFF PARTIAL tile (not signed off): 6 passed; not run: size, equiv, rtl, ...
   SIGNOFF PARTIAL center (not signed off): 6 passed; not run: size, equiv, rtl, ...
   SIGNOFF PARTIAL row (not signed off): 6 passed; not run: size, equiv, rtl, ...

Every check that ran passed. The row caught 15 of 20 control mutants (14
in the record run), and the tile and the center kept their figures. The
layout does not depend on the testbench, so the other checks stand as the
record and release runs gave them, but no whole run was made at a0588b6.
``.ci/run`` passed in a fresh clone of a0588b6 with an empty HOME, at 8
threads, in 3,049 s.

Testbench at LANES = 3 (cae0960)
--------------------------------

Commit cae0960 adds ``make bench-lanes`` to CI: the row testbench on a copy
of the row whose tiles and center take LANES = 3, every run of the row's
sign-off list but the virus (Surviving mutants, The word queue at LANES =
3). The RTL and the layout are unchanged. Its eleven runs pass, with a
reduction latency of 11 cycles, and reduction and link rates of 100%.
``make bench-lanes-fault``, with last_word set by the word queue's reset,
passes: the reduction run fails at cycle 189 on an unexpected flit at
north1_tx. ``.ci/run`` passed in a fresh clone of cae0960 with an empty
HOME, at 8 threads, in 3,050 s; its function checks gave the mutants
figures of a0588b6 (27 of 30 at each level, 85%, 80% and 75% of control
mutants). No sign-off run was made at cae0960.

Own checks of the record run
----------------------------

=========================== ===================================================
check                       result
=========================== ===================================================
credit and ingress checks   pass
scan shift                  tile 4 chains, center 5, row 37 chains shift as
                            traced, with the resets held and released
unknown outputs after reset none, on the RTL and the final netlist of every level
latencies on the netlist    4 cycles forward, 11 through the reduction
sustained on the netlist    link_rate_pct 100, reduce_rate_pct 100
virus on the netlists       passes with its load bounds at every level
activity, virus against     tile 0.194 against 0.080, center 0.176 against
sustained                   0.039, row 0.185 against 0.074 toggles per net
                            per cycle
flat timing, func SS        setup +6.3 ps (inside u_tile_0), hold +23.5 ps
flat timing, func FF        setup +182.4 ps, hold +11.7 ps (inside u_center);
                            shift mode passes
skew between blocks         8.5 ps at SS, 8.7 ps at FF, against 20 ps
flat comparison             largest loss in the row 0.33 ps of setup (tile 0)
                            and 5.89 ps of hold (tile 0), against 18.5 and 9.0
SLVT share                  tile 11.4%, center 4.3%, whole row 10.3%
utilization                 tile 76.1% placed (79.2% routed and filled),
                            center 74.4% (78.2%), from 68.9% and 68.2%
equivalence                 tile 1,022 points, center 1,111, row 8,165, proved
delay cells                 no slew, load or slack miss at SS or FF, and no
                            router or sign-off line names one
spares                      every spare item passes at both blocks after the
                            ECO, worst reach 16.52 um (tile), 16.55 um
                            (center)
=========================== ===================================================

The flat comparison times tile 0 alone under the constants of its place at
+2.25 ps of setup at func SS (tile 3: +17.72 ps, the center +7.24 ps), and
the flat row reads +6.27 ps at the same endpoint: a head register of the
west input, whose link is tied at tile 0, into the empty-mask error
counter. Both run in the router's timer, whose joint-input model slows
paths under tied inputs (Review of release 2.1, B1). The flow's ECO read
+2.2 ps under column 0's constants, and the tile's own sign-off, which
holds no constant, reads +23.5 ps. In layout-9 the flat row had read
+8.7 ps inside the center and the comparison lost up to 15.2 ps in tile 0;
here the loss is 0.33 ps, and tile 0 is 4.0 ps better flat than alone.

The global routes before detailed routing are 8 tracks over in the tile
(seven inside the core, one in its north band) and 11 in the center (nine
along the NoC pins at its south edge, two inside), from ``make
layout-tile-census`` and ``layout-center-census`` with CENSUS_STAGE=detail
on the record run's build. Detailed routing ends with no violation in both,
and signoff/pending lists both.

Not run or not checked
----------------------

Flat timing was not run at TT. The drop at 1.25 times the virus power is
scaled from the computed drop. The power budget (make power-budget) was not
run on layout-10. No metal-only ECO was made on this base, so its procedure
is written but has not been run.
