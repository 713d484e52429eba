# Nipawin-NOC switch row

The switch row carries multicast and reduction traffic along one row of an AI
engine array, between an engine row to the north and a memory-tile row to the
south. Eight identical switch tiles and a center with the bridge to the chip
NoC form a strip 1.56 mm long and 86.4 um tall in ASAP7, clocked at
1.47 GHz (0.680 ns) at the slow corner. Each tile forks forward flits to all
their branches in one cycle and joins reduction flits through FP32 adder
lanes. The design is specified in [doc/spec.rst](doc/spec.rst) and its ports
and registers in [doc/interface.rst](doc/interface.rst).

![the routed tile](doc/pictures/tile.png)

The routed tile (layout-6), 163.9 um by 80.2 um: input buffers of the west port in
green, east in yellow, north in cyan and south in magenta, allocator,
crossbar and output registers in red, reduction lanes in blue, configuration
and group table in orange. The row is in [doc/pictures/row.png](doc/pictures/row.png).

## Status

Release 1.0 is commit 79704d6. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
ran from an empty build folder in a fresh clone of it (the whole run of
layout-6, [runs/layout-6.rst](runs/layout-6.rst)), so the sign-off command
held every level to its release bars against the record in
runs/signoff.csv. It gives SIGNOFF PASS for the tile (27 checks passed), the center (27)
and the row (29), and every own check passes in the same run, flat timing
of the row included. `.ci/run` passed in a fresh
clone of 79704d6 with an empty HOME in 2,110 s. The commits after
79704d6 hold the records, documents and pending list of that run, and
`make bench-mutants`, the testbench runs that answer surviving mutants
([runs/mutants.rst](runs/mutants.rst)). CI calls that target from b2d451f
on, and no CI rehearsal has run since; the target passed on its own.

The design is not signed off against every target of the specification.
These items stay open in [signoff/pending](signoff/pending), and the
hand-off carries them:

* the row is 1,560.4 um long, 18.1 times its height against about 14. At the
  required 68% start after the scan swap, the widths follow from the frozen
  RTL's cells (43,199 in a tile, 48,465 in the center, against the planned
  38,000 and 30,000). Three attempts are recorded (runs/outline-1.rst to
  outline-3.rst): the best, a start of 84%, gave 1,273.5 um (14.7 times) at
  global route, but breaks the 68% start and was not carried, and about 14
  times would need 88.5%;
* the global route before detailed routing is 4 tracks over in the tile and
  35 in the center (1,654 and 2,908 in layout-4); detailed routing ends with
  no violation (runs/overflow.rst).

Layout-6 carries hot-spot fixes 6, 8 and 9: the large clock buffers stand
under the M5 pairs, the lanes' gated banks are split over two buffers, and
the row has a fourth M9 strap of each net between the bump columns, with
every M9 strap 2.0 um wide. Each fix has a run record, and
[runs/hotspots.rst](runs/hotspots.rst) lists them with each level's drop.
Four mutants of the sign-off command's sample survive the testbench, and
runs/mutants.rst lists them with their reasons.

The RTL is frozen at commit d530772. Figures below come from the whole run
of layout-6 at 79704d6 unless a row says otherwise, and
[runs/index.rst](runs/index.rst) lists every run.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-sustained | 79704d6 |
| forward link rate (link_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-sustained | 79704d6 |
| forward latency (fwd_latency_cycles) | at most 5 | 4 (RTL and final netlist) | bench latency; netlist-latency | 79704d6 |
| reduction latency (reduce_latency_cycles) | at most 11 | 11, LANES = 2 (RTL and final netlist) | bench latency; netlist-latency | 79704d6 |
| power virus on the final netlists | passes, load asserted | passes at every level; 2.3, 4.4 and 2.4 times the sustained run's toggles (tile, center, row) | netlist-activity | 79704d6 |
| tile cells (plan 38,000) | 76,000 (sign-off size check) | 43,199 | synthesis at SS | 79704d6 |
| center cells (plan 30,000) | 60,000 (sign-off size check) | 48,465 | synthesis at SS | 79704d6 |
| setup / hold slack, tile, both modes, SS TT FF | 0 / 0 | +12.6 / +9.0 ps | signoff, layout-6 | 79704d6 |
| setup / hold slack, center, both modes, SS TT FF | 0 / 0 | +15.3 / +8.9 ps | signoff, layout-6 | 79704d6 |
| setup / hold slack, row on the blocks' views | 0 / 0 | +10.6 / +24.7 ps | signoff, layout-6 | 79704d6 |
| static drop, tile, worst rail, virus power (38.7 mW) | 0.5% | 0.345% | signoff ir, layout-6 | 79704d6 |
| static drop, center, worst rail, virus power (42.9 mW) | 0.5% | 0.356% | signoff ir, layout-6 | 79704d6 |
| static drop, row, worst rail, virus power (358.4 mW) | 1.9% | 1.113% | signoff ir, layout-6 | 79704d6 |
| static drop, block and row together, per rail | 2.4% at virus power, 3% at 1.25 x | 1.464%, 1.830% at 1.25 x | layout-6 | 79704d6 |
| flat timing of the row, func SS setup / hold | 0 / 0 | +5.7 / +21.6 ps | flat-timing | 79704d6 |
| flat timing, FF hold / skew between blocks | 0 / 20 ps | +9.2 / 11.7 ps | flat-timing | 79704d6 |
| equivalence of the routed netlists to the RTL | proved | tile, center and row proved | equiv | 79704d6 |
| outline (die area goal) | tile 13,150, center 16,060, row 134,820 um2 | 13,147 / 16,057 / 134,817 um2 | signoff goals | 79704d6 |
| row length | about 14 x 86.4 um | 1,560.4 um (18.1 x), open | layout-6 | 79704d6 |
| global route before detailed routing | no overflow | 4 (tile) / 35 (center), open | layout-6 | 79704d6 |
| SLVT share, tile / center / whole row | at most 28% | 17.7% / 14.1% / 17.1% | slvt-share | 79704d6 |
| tile utilization after the scan swap / placed | 68% / 76% | 68.3% / 72.8% | utilization | 79704d6 |
| mutants caught, tile / center / row | sign-off's mutants check | 86.7% / 90.0% / 90.0%, pass; 4 survivors open (runs/mutants.rst) | signoff mutants | 79704d6 |
| coverage, lines / branches, every level | 90% / 90% | 100% / 99.6% or more | signoff coverage | 79704d6 |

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
| `make bench-mutants` | the runs for surviving mutants, outside the sign-off list, in Verilator |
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
`make equiv-fault`, `make bench-fault`, `make netlist-activity-fault`).
The stage gate (flow/stage_gate.py) fails a routed stage on overflow that
signoff/pending does not list, and failed so on layout-4.

The notes for chip integration are in [doc/integration.rst](doc/integration.rst),
and the pin orders of every level in doc/pins.

## RTL freeze

The RTL is frozen at commit d530772. From there an RTL change needs a reason
from a report, a review or a failing test, given in its commit and in runs/.
