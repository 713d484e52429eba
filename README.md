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

The routed tile (layout-7), 130.4 um by 80.2 um: input buffers of the west port in
green, east in yellow, north in cyan and south in magenta, allocator,
crossbar and output registers in red, reduction lanes in blue, configuration
and group table in orange. The row is in [doc/pictures/row.png](doc/pictures/row.png).

## Status

Release 2.0 is commit d97e832. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
ran from an empty build folder in a fresh clone of it (the whole run of
layout-7, [runs/layout-7.rst](runs/layout-7.rst)), so the sign-off command
held every level to its release bars against the record in runs/signoff.csv.
It gives SIGNOFF PASS for the tile (28 checks passed), the center (28)
and the row (30), and every own check passes in the same run, flat timing
of the row included. `.ci/run` passed in a fresh clone of d97e832 with an
empty HOME in 2,147 s.

Release 2.0 recovers area so that the row fits its place in the array. The
row is 1,243.4 um long, 14.4 times its height, where release 1.0's was
1,560.4 um (18.1 times). The specification takes the requirements' "about 14
times" as a length that rounds to 14 times the height, at most 1,252.8 um,
and the row meets it, 33 um above the plan's budget of 1,210 um. The RTL
changes keep the function, every rate and latency, LANES = 2 and the
released testbench, which runs unchanged
([runs/area-plan.rst](runs/area-plan.rst), attempts 1 to 3 in
runs/area-1.rst to area-3.rst):

* the input buffers hold 6 entries in place of 8, because the links between
  blocks grant a credit in the cycle of the allocator's pop, which brings
  their round trip to six cycles;
* at LANES = 2 the reduction unit holds words 2 and 3 of a join in their own
  registers in place of a queue of two joins, and has 5 result slots in
  place of 8;
* the channels between the blocks are 2.7 um wide in place of 5.4 um.

The plan was reviewed before its RTL was committed, and its findings are in
[doc/design_review.rst](doc/design_review.rst) (A1 to A9). Two project
checks came with it: `make credit-check` holds one link receiver to the
credit rule under random limits, and `make ingress-check` measures the chip
NoC into the center on one channel at full rate. The sign-off bench lists of
the tile and the row take three runs for mutants in place of second seeds
([runs/mutants.rst](runs/mutants.rst)).

The design is not signed off against every target of the specification.
These items stay open in [signoff/pending](signoff/pending), and the
hand-off carries them:

* the global route before detailed routing is 1 track over in the tile
  and 5 in the center; detailed routing ends with no violation;
* the row places 457,525 cells, against about 334,000 in the requirements
  (541,079 in release 1.0): the planned sizes were corrected to the
  first synthesis (specification, Size), and the flow adds 34 to 40% to
  the synthesized cells in hold, repair, clock and port buffers and taps.

Surviving mutants of the sign-off command's draw stay open as weaknesses
of the testbench, which is fixed for this release (runs/mutants.rst). Release 1.0 is commit
79704d6: `git checkout 79704d6` and `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in an empty build folder rebuild it, and
[runs/layout-6.rst](runs/layout-6.rst) records its figures.

The RTL of release 2.0 is frozen at commit eea946b. Figures below come from
the whole run of layout-7 at d97e832 unless a row says otherwise, and
[runs/index.rst](runs/index.rst) lists every run.

| target | limit | release 2.0 | release 1.0 (79704d6) | run |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 (RTL and final netlist) | 100 | bench sustained; netlist-sustained |
| forward link rate (link_rate_pct) | 100 | 100 (RTL and final netlist) | 100 | bench sustained; netlist-sustained |
| forward latency (fwd_latency_cycles) | at most 5 | 4 (RTL and final netlist) | 4 | bench latency; netlist-latency |
| reduction latency (reduce_latency_cycles) | at most 11 | 11, LANES = 2 (RTL and final netlist) | 11 | bench latency; netlist-latency |
| power virus on the final netlists | passes, load asserted | passes at every level; 2.4, 4.4 and 2.4 times the sustained run's toggles (tile, center, row) | passes; 2.3, 4.4, 2.4 | netlist-activity |
| row length | about 14 x 86.4 um (at most 1,252.8 um as the specification takes it) | 1,243.4 um, 14.4 x, closed | 1,560.4 um, 18.1 x | layout-7 |
| placed cells of the row | about 334,000 | 457,525, open | 541,079 | signoff placement |
| tile cells (plan 38,000) | 76,000 (sign-off size check) | 35,161 | 43,199 | synthesis at SS |
| center cells (plan 30,000) | 60,000 (sign-off size check) | 43,108 | 48,465 | synthesis at SS |
| setup / hold slack, tile, both modes, SS TT FF | 0 / 0 | +14.5 / +8.3 ps | +12.6 / +9.0 ps | signoff |
| setup / hold slack, center, both modes, SS TT FF | 0 / 0 | +14.9 / +7.2 ps | +15.3 / +8.9 ps | signoff |
| setup / hold slack, row on the blocks' views | 0 / 0 | +60.7 / +28.5 ps | +10.6 / +24.7 ps | signoff |
| static drop, tile, worst rail, virus power | 0.5% | 0.353% (35.1 mW) | 0.345% (38.7 mW) | signoff ir |
| static drop, center, worst rail, virus power | 0.5% | 0.394% (38.4 mW) | 0.356% (42.9 mW) | signoff ir |
| static drop, row, worst rail, virus power | 1.9% | 1.350% (324.8 mW) | 1.113% (358.4 mW) | signoff ir |
| static drop, block and row together, per rail | 2.4% at virus power, 3% at 1.25 x | 1.716%, 2.145% at 1.25 x | 1.464%, 1.830% | layout-7 (runs/hotspots.rst) |
| flat timing of the row, func SS setup / hold | 0 / 0 | +8.0 / +20.9 ps | +5.7 / +21.6 ps | flat-timing |
| flat timing, FF hold / skew between blocks | 0 / 20 ps | +7.1 / 16.4 ps | +9.2 / 11.7 ps | flat-timing |
| equivalence of the routed netlists to the RTL | proved | tile, center and row proved | proved | equiv |
| outline (die area goal) | tile 13,150, center 16,060, row 134,820 um2 | 10,453 / 13,917 / 107,430 um2 | 13,147 / 16,057 / 134,817 | signoff goals |
| global route before detailed routing | no overflow | 1 (tile) / 5 (center), open | 4 / 35 | layout-7 |
| SLVT share, tile / center / whole row | at most 28% | 26.3% / 12.9% / 24.3% | 17.7% / 14.1% / 17.1% | slvt-share |
| tile utilization after the scan swap / placed | 68% / 76% | 68.1% / 74.6% | 68.3% / 72.8% | utilization |
| mutants caught, tile / center / row | sign-off's mutants check | 90.0% / 90.0% / 90.0%, pass; survivors in runs/mutants.rst | 86.7% / 90.0% / 90.0% | signoff mutants |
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
| `make check-floorplan` | holds the placed levels to the floorplan and scan rules |
| `make equiv` | proves each level's routed netlist equal to its RTL |
| `make scan-shift x-reset netlist-latency` | scan shift through every chain, unknown outputs after reset, latencies on the final netlists |
| `make netlist-activity` | the virus and sustained runs on every final netlist, and their switching activity compared |
| `make layout-tile-census` (or center) | inserted cells by kind, hold buffers by what they pad, and a map of global-route overflow |
| `make pin-orders` | rewrites doc/pins from the routed layouts after a layout change |
| `make flat-timing slvt-share utilization` | flat timing of the row with every block's parasitics, SLVT share, block utilization |
| `make signoff` | everything above from a clean checkout, then the sign-off command at every level and the own checks |
| `make model` | the Murphi protocol models (outside CI; needs Rumur) |
| `make ci` | the CI suite, the test command of this repository |

The sign-off command runs as `signoff run signoff/LEVEL.toml` for LEVEL tile,
center and row. Every own check prints a verdict for each key and fails on a
miss that signoff/pending does not list; each is seen to fail on a bad input
(`make scan-shift-fault`, `make x-reset FAULT=1`, `make checks-faults`,
`make equiv-fault`, `make bench-fault`, `make netlist-activity-fault`,
`make credit-check-fault`, `make ingress-check-fault`).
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
