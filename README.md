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

The routed tile (layout-8), 130.4 um by 80.2 um: input buffers of the west port in
green, east in yellow, north in cyan and south in magenta, allocator,
crossbar and output registers in red, reduction lanes in blue, configuration
and group table in orange. The row is in [doc/pictures/row.png](doc/pictures/row.png).

## Status

Release 2.1 is commit 6ae3493. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
ran from an empty build folder in a fresh clone of it (the whole run of
layout-8, [runs/layout-8.rst](runs/layout-8.rst)), so the sign-off command
held every level to its release bars against the record in runs/signoff.csv.
It gives SIGNOFF PASS for the tile (28 checks passed), the center (28)
and the row (30), and every own check passes in the same run, flat timing
of the row included. `.ci/run` passed in a fresh clone of 6ae3493 with an
empty HOME in 2,207 s.

Release 2.1 lowers the power that the power virus draws, which sets the
static drop, without changing the RTL, the outline or any port budget. The
power plan ([runs/power-plan.rst](runs/power-plan.rst)) split release 2.0's
power by kind, unit and threshold (`make power-budget`), traced the tile's
SLVT share through the flow (`make slvt-trace`) and judged the levers. Its
review is in [doc/design_review.rst](doc/design_review.rst) (Q1 to Q7), and
five attempts are recorded in runs/power-1.rst to power-5.rst. The flow of
release 2.1:

* pads hold at the clock stage with the kit's delay cells (HB1xp67 to
  HB4xp67 in LVT) beside LVT buffers, and keeps to buffers in the later
  repairs, whose wires read hold worse than the routed ones;
* after the ECO's routing, moves SLVT cells to LVT and then LVT cells to
  RVT, of the same footprint, where every path keeps 20 ps of setup, with
  the tile timed under the constants of each of its eight places in the row.

By the sign-off command's power check, the tile draws 32.97 mW (35.09 in
release 2.0), the center 36.02 mW (38.44) and the row 305.4 mW (324.8),
6.1%, 6.3% and 6.0% less. The plan's target of 10% less in each block is
missed, and both misses stand in [signoff/pending](signoff/pending) with
their best figures. Delay cells on the tile's engine and memory-tile inputs
reach 9.6% in a trial but leave the row +4.2 ps of setup at those pins,
and in the center 43% of the power is registers that the virus clocks
every cycle. The plan's other targets are met: SLVT is 10.6% of the tile's
cells, 5.2% of the center's and 9.8% of the whole row's (26.3%, 12.9% and
24.3% in release 2.0), and the row places 434,393 cells (457,525). The
worst figures of the row's flat timing and the tile's slack keep release
2.0's margins. The center's setup slack is 0.4 ps below release 2.0's, the
flat timing's setup from the row's ports falls from +37.0 to +32.3 ps, and
the row's own setup slack from +60.7 to +19.8 ps, at the memory-tile inputs
whose padding the delay cells lengthened.

These items stay open in [signoff/pending](signoff/pending), and the
hand-off carries them:

* the global route before detailed routing is 1 track over in the tile
  and 9 in the center; detailed routing ends with no violation;
* the row places 434,393 cells, against about 334,000 in the requirements:
  the planned sizes were corrected to the first synthesis (specification,
  Size), and the flow adds 33% to the tile's synthesized cells and 27% to
  the center's in hold, repair, clock and port buffers and taps;
* the power plan's targets for the blocks, above.

Surviving mutants of the sign-off command's draw stay open as weaknesses
of the testbench, which is fixed for this release (runs/mutants.rst).
Release 2.0 is commit d97e832 and release 1.0 is commit 79704d6:
`git checkout d97e832` (or 79704d6) and `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in an empty build folder rebuild it, and
[runs/layout-7.rst](runs/layout-7.rst) and
[runs/layout-6.rst](runs/layout-6.rst) record their figures.

The RTL is frozen at commit eea946b, as for release 2.0. Figures below come
from the whole run of layout-8 at 6ae3493 unless a row says otherwise, and
[runs/index.rst](runs/index.rst) lists every run.

| target | limit | release 2.1 | release 2.0 (d97e832) | release 1.0 (79704d6) | run |
|---|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 (RTL and final netlist) | 100 | 100 | bench sustained; netlist-sustained |
| forward link rate (link_rate_pct) | 100 | 100 (RTL and final netlist) | 100 | 100 | bench sustained; netlist-sustained |
| forward latency (fwd_latency_cycles) | at most 5 | 4 (RTL and final netlist) | 4 | 4 | bench latency; netlist-latency |
| reduction latency (reduce_latency_cycles) | at most 11 | 11, LANES = 2 (RTL and final netlist) | 11 | 11 | bench latency; netlist-latency |
| power virus on the final netlists | passes, load asserted | passes at every level; 2.4, 4.4 and 2.5 times the sustained run's toggles (tile, center, row) | passes; 2.4, 4.4, 2.4 | passes; 2.3, 4.4, 2.4 | netlist-activity |
| virus power, tile / center / row | power plan: tile 31.6, center 34.6 mW | 32.97 / 36.02 / 305.4 mW, open | 35.09 / 38.44 / 324.8 mW | 38.7 / 42.9 / 358.4 mW | signoff power |
| leakage at TT, tile / center | \- | 0.111 / 0.072 mW | 0.213 / 0.154 mW | \- | signoff power |
| row length | about 14 x 86.4 um (at most 1,252.8 um as the specification takes it) | 1,243.4 um, 14.4 x | 1,243.4 um | 1,560.4 um, 18.1 x | layout-8 |
| placed cells of the row | about 334,000 | 434,393, open | 457,525 | 541,079 | slvt-share |
| tile cells (plan 38,000) | 76,000 (sign-off size check) | 35,161 | 35,161 | 43,199 | synthesis at SS |
| center cells (plan 30,000) | 60,000 (sign-off size check) | 43,108 | 43,108 | 48,465 | synthesis at SS |
| setup / hold slack, tile, both modes, SS TT FF | 0 / 0 | +14.5 / +9.3 ps | +14.5 / +8.3 ps | +12.6 / +9.0 ps | signoff |
| setup / hold slack, center, both modes, SS TT FF | 0 / 0 | +14.5 / +8.5 ps | +14.9 / +7.2 ps | +15.3 / +8.9 ps | signoff |
| setup / hold slack, row on the blocks' views | 0 / 0 | +19.8 / +26.8 ps | +60.7 / +28.5 ps | +10.6 / +24.7 ps | signoff |
| static drop, tile, worst rail, virus power | 0.5% | 0.325% | 0.353% | 0.345% | signoff ir |
| static drop, center, worst rail, virus power | 0.5% | 0.378% | 0.394% | 0.356% | signoff ir |
| static drop, row, worst rail, virus power | 1.9% | 1.269% | 1.350% | 1.113% | signoff ir |
| static drop, block and row together, per rail | 2.4% at virus power, 3% at 1.25 x | 1.614%, 2.018% at 1.25 x | 1.716%, 2.145% | 1.464%, 1.830% | layout-8 (runs/hotspots.rst) |
| flat timing of the row, func SS setup / hold | 0 / 0 | +8.8 / +22.2 ps | +8.0 / +20.9 ps | +5.7 / +21.6 ps | flat-timing |
| flat timing, FF hold / skew between blocks | 0 / 20 ps | +9.0 / 16.4 ps | +7.1 / 16.4 ps | +9.2 / 11.7 ps | flat-timing |
| equivalence of the routed netlists to the RTL | proved | tile, center and row proved | proved | proved | equiv |
| outline (die area goal) | tile 13,150, center 16,060, row 134,820 um2 | 10,453 / 13,917 / 107,430 um2 | the same | 13,147 / 16,057 / 134,817 | signoff goals |
| global route before detailed routing | no overflow | 1 (tile) / 9 (center), open | 1 / 5 | 4 / 35 | layout-8 |
| SLVT share, tile / center / whole row | at most 28% (power plan: 20%) | 10.6% / 5.2% / 9.8% | 26.3% / 12.9% / 24.3% | 17.7% / 14.1% / 17.1% | slvt-share |
| tile utilization after the scan swap / placed | 68% / 76% | 68.1% / 74.6% | 68.1% / 74.6% | 68.3% / 72.8% | utilization |
| mutants caught, tile / center / row | sign-off's mutants check | 90.0% / 90.0% / 90.0%, pass; survivors in runs/mutants.rst | 90.0% each | 86.7% / 90.0% / 90.0% | signoff mutants |
| coverage, lines / branches, every level | 90% / 90% | 100% / 99.6% or more | 100% / 99.6% or more | 100% / 99.6% or more | signoff coverage |

By the power budget at TT (`make power-budget` on the record run's build,
whose layouts the release run repeats), the tile's virus power splits into
5.09 mW of clock network, 13.73 of registers, 14.61 of combinational cells
and 0.11 of leakage (release 2.0: 5.10, 13.72, 16.65, 0.21), and the
center's into 6.36, 15.60, 14.56 and 0.07 (6.40, 16.05, 16.44, 0.15). Hold
cells take 0.98 mW of the tile's power (2.42 in release 2.0), in 3,613
cells (6,431).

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
| `make check-floorplan` | holds the placed levels to the floorplan and scan rules |
| `make equiv` | proves each level's routed netlist equal to its RTL |
| `make scan-shift x-reset netlist-latency` | scan shift through every chain, unknown outputs after reset, latencies on the final netlists |
| `make netlist-activity` | the virus and sustained runs on every final netlist, and their switching activity compared |
| `make layout-tile-census` (or center) | inserted cells by kind, hold buffers by what they pad, and a map of global-route overflow |
| `make pin-orders` | rewrites doc/pins from the routed layouts after a layout change |
| `make flat-timing slvt-share utilization` | flat timing of the row with every block's parasitics, SLVT share, block utilization |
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
`make credit-check-fault`, `make ingress-check-fault`, `make power-budget-fault`).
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
