# Nipawin-NOC switch row

The switch row carries multicast and reduction traffic along one row of an AI
engine array, between an engine row to the north and a memory-tile row to the
south. Eight identical switch tiles and a center with the bridge to the chip
NoC form a strip 1.24 mm long and 86.4 um tall in ASAP7, clocked at
1.47 GHz (0.680 ns) at the slow corner. Each tile forks forward flits to all
their branches in one cycle and joins reduction flits through FP32 adder
lanes. The design is specified in [doc/spec.rst](doc/spec.rst) and its ports
and registers in [doc/interface.rst](doc/interface.rst).

![the routed tile](doc/pictures/tile.png)

The routed tile (layout-10), 130.4 um by 80.2 um, with its spare cells in pale
yellow: input buffers of the west port in
green, east in yellow, north in cyan and south in magenta, allocator,
crossbar and output registers in red, reduction lanes in blue, configuration
and group table in orange. The row is in [doc/pictures/row.png](doc/pictures/row.png).

## Status

The design of commit 6926706 is laid out as layout-10 and signed off at
every level. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` ran from an
empty build folder in a fresh clone of 6926706 and wrote runs/signoff.csv
(commit 774e798, [runs/layout-10.rst](runs/layout-10.rst)). It gives SIGNOFF
PASS for the tile (27 checks passed), the center (27) and the row (29), and
every own check passes in the same run. `make signoff THREADS=8
SIGNOFF_FLAGS=--release` then ran from an empty build folder in a fresh
clone of 774e798 and held every level to its release bars against that
record: SIGNOFF PASS for the tile (28), the center (28) and the row (30),
every own check passing and every recorded figure equal to the record's. `.ci/run`
passed with an empty HOME in fresh clones of 6926706 (2,873 s) and 774e798
(3,205 s), beside those runs, and of a0588b6 (3,049 s at 8 threads). No release number has been given to
layout-10: release 2.2 (commit 05b1b6e) is the last release.

Layout-10 changes the RTL for the first time since release 2.0, with two
fixes, and lays the design out again on the same outlines and pins:

* A read of a tile is answered by a reply that returns toward the center on
  the forward channel. With forward flows crossing the center both ways,
  replies in flight in both halves could close a ring of full buffers and
  hang the row for good. The NoC ingress now sends a read of a tile only
  while no read of the other half is unanswered (specification,
  Configuration), the Murphi reply model shows the hold free of deadlock
  and the old rule deadlocking, and the testbench's crossing-flow cases hung
  the old RTL and pass on the new one.
* A join that can fire in the cycle in which a flush drops its group's heads
  now fires, and the flush drops only the heads that remain.
* The row's bumps lie 50 um apart, in columns every 50 um that alternate
  VDD and VSS, as the package fixes them, and the row's grid has M8 pairs
  every 5.4 um and seven M9 straps a bump column (hot-spot fix 10). The
  row drops 1.362% against its 1.9% share (1.227% on the 25 um columns of
  release 2.2).
* The scan shift check runs both clocks in one process, so the row's run
  takes 5 s with every spare simulated (1,041 s in release 2.2), and a row
  netlist with two blocks' chains crossed is seen to fail it.
* The block outlines are frozen as settings, the placed-utilization limit
  of the floorplan check is 77% (the tile places at 76.1%), the ECO repairs
  a tied link input only where the extracted wires miss its margin, and the
  center's ECO pads hold to 13 ps like the tile's.

These stay open, in [signoff/pending](signoff/pending) where a check reads
them:

* the global route before detailed routing is 8 tracks over in the tile
  (release 2.2: 10) and 11 in the center (4), one track an edge, nine of
  the center's along its NoC pins; detailed routing ends with no violation;
* the row places 434,447 functional cells and 6,720 spares against about
  334,000 in the requirements;
* the power plan's targets for the blocks (31.6 and 34.6 mW) are missed
  (31.86 and 35.93 mW).

The margins are thin in three places, all passing. The center's sign-off
setup is +12.7 ps at its east link output (release 2.2: +17.3 ps). The
row's flat setup is +6.3 ps inside tile 0, on the path from its tied west
link into the empty-mask counter, which the flat comparison reads at
+2.3 ps alone under tile 0's constants; both use the router's timer, whose
joint-input model slows paths under tied inputs, while the tile's own
sign-off reads +23.5 ps. The row's flat setup from its ports is +19.5 ps
at noc_tx_tready.

The record run's mutants check left one new survivor in the row, in the
center's hold of west reads. Commit a0588b6 adds a testbench case that
catches it, and the sign-off command's bench, coverage, gate-level and
mutants checks passed on it at every level (runs/layout-10.rst). The
survivors of release 2.2 stay open as weaknesses of the testbench
(runs/mutants.rst).

The row's blocks take LANES = 2, so the reduction unit's word queue, which
only LANES = 1 and 3 build, ran in no test, and a fault in its reset passed
every CI test at 60266ca. `make bench-lanes`, in CI from commit cae0960,
runs the row testbench on a copy of the row whose blocks take LANES = 3:
every run of the sign-off list but the virus. Its eleven runs pass, and
seven of them fail with that fault (`make bench-lanes-fault`,
runs/mutants.rst, The word queue at LANES = 3). No mutant has been drawn
in the code that only LANES = 3 builds, no run builds LANES = 1 or 4, and
the virus does not run at LANES = 3. `.ci/run` passed with an empty HOME in
a fresh clone of cae0960 (3,050 s at 8 threads).

Release 2.2 is commit 05b1b6e, release 2.1 6ae3493, release 2.0 d97e832 and
release 1.0 79704d6: `git checkout` the commit and `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in an empty build folder rebuild it. Their figures
are in [runs/layout-9.rst](runs/layout-9.rst),
[runs/earlier-releases.rst](runs/earlier-releases.rst) and
[runs/layout-8.rst](runs/layout-8.rst). No metal-only ECO has been made on
any of them, so no ECO script or patch is kept.

Figures below come from the record run of layout-10 at 6926706 unless a row
says otherwise, and [runs/index.rst](runs/index.rst) lists every run.

| target | limit | layout-10 (6926706) | release 2.2 (05b1b6e) | run |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 (RTL and final netlist) | 100 | bench sustained; netlist-sustained |
| forward link rate (link_rate_pct) | 100 | 100 (RTL and final netlist) | 100 | bench sustained; netlist-sustained |
| forward latency (fwd_latency_cycles) | at most 5 | 4 (RTL and final netlist) | 4 | bench latency; netlist-latency |
| reduction latency (reduce_latency_cycles) | at most 11 | 11, LANES = 2 (RTL and final netlist) | 11 | bench latency; netlist-latency |
| power virus on the final netlists | passes, load asserted | passes at every level; 2.4, 4.5 and 2.5 times the sustained run's toggles (tile, center, row) | passes; 2.4, 4.4, 2.5 | netlist-activity |
| virus power, tile / center / row | power plan: tile 31.6, center 34.6 mW | 31.86 / 35.93 / 296.5 mW, plan open | 31.85 / 36.09 / 296.6 mW | signoff power |
| leakage at TT, tile / center | \- | 0.107 / 0.065 mW | 0.115 / 0.057 mW | signoff power |
| spare cells, tile / center | about 1% of cell area | 630 + 90 ties (1.05%) / 840 + 120 ties (1.07%), reach 16.5 / 16.6 um | 1.05% / 1.08%, reach 16.7 / 16.6 um | check-spares, census |
| row length | about 14 x 86.4 um (at most 1,252.8 um as the specification takes it) | 1,243.4 um, 14.4 x | 1,243.4 um | layout-10 |
| placed cells of the row | about 334,000 | 434,447 functional and 6,720 spares, open | 433,370 and 6,720 | slvt-share |
| tile cells (plan 38,000) | 76,000 (sign-off size check) | 35,708 | 35,161 | synthesis at SS |
| center cells (plan 30,000) | 60,000 (sign-off size check) | 43,154 | 43,108 | synthesis at SS |
| setup / hold slack, tile, both modes, SS TT FF | 0 / 0 | +23.5 / +10.7 ps | +21.1 / +11.4 ps | signoff |
| setup / hold slack, center, both modes, SS TT FF | 0 / 0 | +12.7 / +11.2 ps | +17.3 / +10.6 ps | signoff |
| setup / hold slack, row on the blocks' views | 0 / 0 | +22.8 / +29.4 ps | +26.0 / +27.0 ps | signoff |
| static drop, tile, worst rail, virus power | 0.5% | 0.311% | 0.309% | signoff ir |
| static drop, center, worst rail, virus power | 0.5% | 0.358% | 0.339% | signoff ir |
| static drop, row, worst rail, virus power | 1.9% | 1.362%, bumps 50 um apart | 1.227%, bump columns 25 um apart | signoff ir |
| static drop, block and row together, per rail | 2.4% at virus power, 3% at 1.25 x | 1.720%, 2.150% at 1.25 x | 1.564%, 1.955% at 1.25 x | runs/hotspots.rst |
| flat timing of the row, func SS setup / hold | 0 / 0 | +6.3 / +23.5 ps | +8.7 / +25.5 ps | flat-timing |
| flat timing, FF hold / skew between blocks | 0 / 20 ps | +11.7 / 8.7 ps | +11.0 / 10.2 ps | flat-timing |
| blocks alone against the row, largest loss of setup / hold | 18.5 / 9.0 ps (specification) | 0.33 / 5.89 ps | 15.2 / 6.4 ps | flat-compare |
| equivalence of the routed netlists to the RTL | proved | tile, center and row proved | proved | equiv |
| outline (die area goal) | tile 13,150, center 16,060, row 134,820 um2 | 10,453 / 13,917 / 107,430 um2 | the same | signoff goals |
| global route before detailed routing | no overflow | 8 (tile) / 11 (center), open | 10 / 4 | layout-10 |
| SLVT share, tile / center / whole row | at most 28% (power plan: 20%) | 11.4% / 4.3% / 10.3% | 11.7% / 3.3% / 10.5% | slvt-share |
| tile utilization after the scan swap / placed | 68% / 77% | 68.9% / 76.1% | 68.1% / 75.7% | utilization |
| scan shift through every chain, final netlists | passes | passes; the row's run 5 s | passes; the row's run 1,041 s | scan-shift |
| mutants caught, tile / center / row | sign-off's mutants check | 90.0% / 90.0% / 90.0% of all, 85% / 80% / 70% of control (row 75% with the case of a0588b6), pass; survivors in runs/mutants.rst | 90.0% each | signoff mutants |
| coverage, lines / branches, every level | 90% / 90% | 100% / 99.6% or more | 100% / 99.6% or more | signoff coverage |

## Building

The project needs the ASAP7 kit and OpenROAD flow scripts at `$FLOW_HOME`,
the sign-off command `signoff`, Verilator, Yosys and the team's synthesis,
layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst)
names with their versions. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make synth` | synthesizes the tile, the center and the row at SS |
| `make bench` | runs the row testbench in Verilator, every run of the sign-off list |
| `make bench-sim` | the same runs in the four-state simulator |
| `make bench-extra` | the runs of the testbench outside the row's sign-off list, in Verilator |
| `make bench-lanes` | the row testbench on a copy of the row whose blocks take LANES = 3, every run of the sign-off list but the virus, in Verilator |
| `make credit-check`, `ingress-check` | a link receiver's credit rule under random limits; the chip NoC into the center on one channel at full rate |
| `make area-report` | area and flops of every unit of the tile and the center, flops at their scan twin's area |
| `make layout-tile-eco`, `layout-center-eco` | floorplan, grid, scan, placement, clock tree, routing and ECO of a block |
| `make layout-row-route` | the row on the routed blocks' views, through detailed routing |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level, and the pictures |
| `make check-floorplan` | holds the placed levels to the floorplan and scan rules, the spare cells included |
| `make check-spares` | holds the spare cells of the routed blocks to the specification, and to their places after placement |
| `make equiv` | proves each level's routed netlist equal to its RTL |
| `make scan-shift x-reset netlist-latency` | scan shift through every chain, unknown outputs after reset, latencies on the final netlists |
| `make netlist-activity` | the virus and sustained runs on every final netlist, and their switching activity compared |
| `make layout-tile-census` (or center) | inserted cells by kind, hold buffers by what they pad, and a map of global-route overflow |
| `make pin-orders` | rewrites doc/pins from the routed layouts after a layout change |
| `make flat-timing slvt-share utilization` | flat timing of the row with every block's parasitics, SLVT share with the spares counted apart, block utilization |
| `make flat-compare` | tiles 0 and 3 and the center timed alone against the row's flat timing, endpoint by endpoint and arc by arc (after `make flat-timing`) |
| `make delay-cells` | slew, load and slack of the kit's delay cells in the routed blocks, and the router's and sign-off's lines that name them (after the sign-off command); `make delay-cells-access` adds pin access analysis |
| `make power-idle power-budget` | an idle run of the row on the final netlists, then each block's power at TT by kind, unit and threshold at the virus, sustained and idle runs (after `make netlist-activity`) |
| `make slvt-trace` | the SLVT share of each block at every stage of its flow, with the setup slack of its SLVT cells at the last stage |
| `make signoff` | everything above from a clean checkout, then the sign-off command at every level and the own checks |
| `make model` | the Murphi protocol models (outside CI; needs Rumur) |
| `make ci` | the CI suite, the test command of this repository |

The sign-off command runs as `signoff run signoff/LEVEL.toml` for LEVEL tile,
center and row. Every own check prints a verdict for each key and fails on a
miss that signoff/pending does not list; each is seen to fail on a bad input
(`make scan-shift-fault`, `make x-reset FAULT=1`, `make checks-faults`,
`make equiv-fault`, `make bench-fault`, `make bench-lanes-fault`, `make netlist-activity-fault`,
`make credit-check-fault`, `make ingress-check-fault`, `make power-budget-fault`,
`make check-floorplan-fault`, `make flat-compare-fault`, `make delay-cells-fault`).
The stage gate (flow/stage_gate.py) fails a routed stage on overflow that
signoff/pending does not list, and failed so on layout-4.

The notes for chip integration are in [doc/integration.rst](doc/integration.rst),
and the pin orders of every level in doc/pins.

## RTL freeze

The RTL of release 1.0 was frozen at commit d530772, and that of release 2.0
is frozen at commit eea946b. Its changes (dbede2d and eea946b) had their
reason in the record Outline attempt 3 and the pending outline of release
1.0, and were reviewed before they were committed. From there an RTL change
needs a reason from a report, a review or a failing test, given in its
commit and in runs/.

The RTL of layout-10 is that of commit 2f703b4. Its changes (b70c84d,
0002600 and 2f703b4) fix a hang of the row under legal reads and a join
lost to a flush in the same cycle, each shown by a testbench case that
fails on the RTL before them, and the review of the read-reply change is in
[doc/design_review.rst](doc/design_review.rst) (C1 to C8).
