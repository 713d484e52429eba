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

The routed tile (layout-9), 130.4 um by 80.2 um, with its spare cells in pale
yellow: input buffers of the west port in
green, east in yellow, north in cyan and south in magenta, allocator,
crossbar and output registers in red, reduction lanes in blue, configuration
and group table in orange. The row is in [doc/pictures/row.png](doc/pictures/row.png).

## Status

Release 2.2 is commit 05b1b6e. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
ran from an empty build folder in a fresh clone of it (the whole run of
layout-9, [runs/layout-9.rst](runs/layout-9.rst)), so the sign-off command
held every level to its release bars against the record in runs/signoff.csv.
It gives SIGNOFF PASS for the tile (28 checks passed), the center (28)
and the row (30), and every own check passes in the same run. `.ci/run`
passed in a fresh clone of 05b1b6e with an empty HOME in 2,351 s, beside
the release run.

Release 2.2 makes the base ready for metal-only ECOs and answers the review
of release 2.1 ([doc/design_review.rst](doc/design_review.rst), B1 to B4),
with no change of RTL, testbench, outline, bump or port budget:

* The tile holds 45 clusters of spare cells and the center 60, each of 14
  spares (two DFFHQNx1, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1,
  OAI22x1, XOR2x1, two INVx2 and a BUFx2) with two tie cells, 1.05% and
  1.08% of the blocks' cell area, every register within 16.7 um of a spare
  of each kind. The spares are placed after global placement, tied low,
  held out of repair, recovery, scan and the tree, and `make check-spares`
  holds them to the specification (Spare cells), which also gives the
  metal-only ECO procedure for this base. No ECO is made.
* The blocks keep derived margins against the row's flat timing. The
  router's timer reads some paths of tile 0 up to 15.2 ps worse in the row
  than alone, through a joint-input model that the sign-off command's timer
  lacks, and `make flat-compare` holds the compared endpoints to 18.5 ps of
  setup and 9.0 ps of hold. The tile's recovery keeps 25 ps.
* The reason for the kit's delay cells, which the platform bars for pin
  access, is written in the specification, and `make delay-cells` and
  `make delay-cells-access` show that the bar does not bite here.
* The tile's engine and memory-tile inputs are padded against a 14 ps
  minimum input delay on the global routes, which read their hold at least
  9 ps worse than the routed wires. The row's setup at those pins rises
  from +19.8 to +26.0 ps.

Against release 2.1, the tile draws 3.4% less under the virus and the row
2.9% less, every slack of the sign-off command is larger, and the row
places 1,023 fewer functional cells. These stay open, in
[signoff/pending](signoff/pending) where a check reads them:

* the row's scan shift run on the final netlists passed in the release run
  in 1,041 s of its 1,200 s time-out (3 s in release 2.1) and timed out in
  the record run after 37 of its 74 chain runs, all matched, because the
  spare flip-flops with a tied clock slow the simulator (the center's run
  takes 109 s with them and 1 s without);
* the center draws 36.09 mW, 0.07 mW over release 2.1's 36.02 mW, which
  release 2.2 was to keep with the spares' leakage (about 2 uW), because its
  ECO's setup repair resizes 7,083 cells on the global routes' estimate;
* the row's flat setup is +8.7 ps inside the center, 0.1 ps under release
  2.1's +8.8 ps, on a path that the center's recovery, which does not time
  it under the constants of its place, read at +16 ps (not on the pending
  list: the check passes), and the flat setup from the row's ports fell
  from +32.3 to +21.7 ps at noc_tx_tready;
* the global route before detailed routing is 10 tracks over in the tile
  (release 2.1: 1) and 4 in the center (9), one track an edge beside the
  tile's many-pin AO and OA cells and clock buffers and along the center's
  NoC pins; detailed routing ends with no violation;
* the row places 433,370 functional cells and 6,720 spares against about
  334,000 in the requirements, and the power plan's targets for the blocks
  (31.6 and 34.6 mW) are missed (31.85 and 36.09 mW).

Surviving mutants of the sign-off command's draw stay open as weaknesses
of the testbench, which is fixed for this release (runs/mutants.rst).
Release 2.1 is commit 6ae3493, release 2.0 d97e832 and release 1.0
79704d6: `git checkout` the commit and `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in an empty build folder rebuild it. Their figures
are in [runs/earlier-releases.rst](runs/earlier-releases.rst) and
[runs/layout-8.rst](runs/layout-8.rst).

The RTL is frozen at commit eea946b, as for releases 2.0 and 2.1. Figures
below come from the whole run of layout-9 at 05b1b6e unless a row says
otherwise, and [runs/index.rst](runs/index.rst) lists every run.

| target | limit | release 2.2 | release 2.1 (6ae3493) | run |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 (RTL and final netlist) | 100 | bench sustained; netlist-sustained |
| forward link rate (link_rate_pct) | 100 | 100 (RTL and final netlist) | 100 | bench sustained; netlist-sustained |
| forward latency (fwd_latency_cycles) | at most 5 | 4 (RTL and final netlist) | 4 | bench latency; netlist-latency |
| reduction latency (reduce_latency_cycles) | at most 11 | 11, LANES = 2 (RTL and final netlist) | 11 | bench latency; netlist-latency |
| power virus on the final netlists | passes, load asserted | passes at every level; 2.4, 4.4 and 2.5 times the sustained run's toggles (tile, center, row) | passes; 2.4, 4.4, 2.5 | netlist-activity |
| virus power, tile / center / row | release 2.1 plus the spares' leakage; power plan: tile 31.6, center 34.6 mW | 31.85 / 36.09 / 296.6 mW, center and plan open | 32.97 / 36.02 / 305.4 mW | signoff power |
| leakage at TT, tile / center | \- | 0.115 / 0.057 mW | 0.111 / 0.072 mW | signoff power |
| spare cells, tile / center | about 1% of cell area | 630 + 90 ties (1.05%) / 840 + 120 ties (1.08%), reach 16.7 / 16.6 um | none | check-spares, census |
| row length | about 14 x 86.4 um (at most 1,252.8 um as the specification takes it) | 1,243.4 um, 14.4 x | 1,243.4 um | layout-9 |
| placed cells of the row | about 334,000 | 433,370 functional and 6,720 spares, open | 434,393 | slvt-share |
| tile cells (plan 38,000) | 76,000 (sign-off size check) | 35,161 | 35,161 | synthesis at SS |
| center cells (plan 30,000) | 60,000 (sign-off size check) | 43,108 | 43,108 | synthesis at SS |
| setup / hold slack, tile, both modes, SS TT FF | 0 / 0 | +21.1 / +11.4 ps | +14.5 / +9.3 ps | signoff |
| setup / hold slack, center, both modes, SS TT FF | 0 / 0 | +17.3 / +10.6 ps | +14.5 / +8.5 ps | signoff |
| setup / hold slack, row on the blocks' views | 0 / 0 | +26.0 / +27.0 ps | +19.8 / +26.8 ps | signoff |
| static drop, tile, worst rail, virus power | 0.5% | 0.309% | 0.325% | signoff ir |
| static drop, center, worst rail, virus power | 0.5% | 0.339% | 0.378% | signoff ir |
| static drop, row, worst rail, virus power | 1.9% | 1.227% | 1.269% | signoff ir |
| static drop, block and row together, per rail | 2.4% at virus power, 3% at 1.25 x | 1.564%, 1.955% at 1.25 x | 1.614%, 2.018% | layout-9 (runs/hotspots.rst) |
| flat timing of the row, func SS setup / hold | 0 / 0 | +8.7 / +25.5 ps | +8.8 / +22.2 ps | flat-timing |
| flat timing, FF hold / skew between blocks | 0 / 20 ps | +11.0 / 10.2 ps | +9.0 / 16.4 ps | flat-timing |
| blocks alone against the row, largest loss of setup / hold | 18.5 / 9.0 ps (specification) | 15.2 / 6.4 ps | 17.9 / 8.6 ps (compared on 2.1's layouts) | flat-compare |
| equivalence of the routed netlists to the RTL | proved | tile, center and row proved | proved | equiv |
| outline (die area goal) | tile 13,150, center 16,060, row 134,820 um2 | 10,453 / 13,917 / 107,430 um2 | the same | signoff goals |
| global route before detailed routing | no overflow | 10 (tile) / 4 (center), open | 1 / 9 | layout-9 |
| SLVT share, tile / center / whole row | at most 28% (power plan: 20%) | 11.7% / 3.3% / 10.5% | 10.6% / 5.2% / 9.8% | slvt-share |
| tile utilization after the scan swap / placed | 68% / 76% | 68.1% / 75.7% | 68.1% / 74.6% | utilization |
| scan shift through every chain, final netlists | passes | passes; the row's run 1,041 s of its 1,200 s time-out (timed out in the record run), open | passes (row 3 s) | scan-shift |
| mutants caught, tile / center / row | sign-off's mutants check | 90.0% / 90.0% / 90.0%, pass; survivors in runs/mutants.rst | 90.0% each | signoff mutants |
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
`make equiv-fault`, `make bench-fault`, `make netlist-activity-fault`,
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
