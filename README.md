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

The routed tile (layout-4), 163.9 um by 80.2 um: input buffers of the west port in
green, east in yellow, north in cyan and south in magenta, allocator,
crossbar and output registers in red, reduction lanes in blue, configuration
and group table in orange. The row is in [doc/pictures/row.png](doc/pictures/row.png).

## Status

The whole run of `make signoff` at commit 48551de gives SIGNOFF PASS for
the tile, the center and the row, and every one of the project's own checks
passes in it (runs/own-checks.rst). That run rebuilt the block views and the
row, and took the blocks' layouts of layout-4 (runs/layout-4.rst) from the
build folder, since the flow that made them is unchanged. The tile's layout
was rebuilt once on the way and came out identical. The sign-off command's
record check matched runs/signoff.csv at every level.

One item stays open in [signoff/pending](signoff/pending), and the hand-off
carries it: the row is 1,560 um long, 18 times its height against about 14,
because both blocks are larger than planned (43,199 and 48,465 synthesized
cells against 38,000 and 30,000). The outline target is missed, so the
design is not signed off against every target of the specification.

The RTL is frozen at commit d530772. Figures below come from the run above
unless a row says otherwise, and [runs/index.rst](runs/index.rst) lists
every run.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-sustained | 48551de |
| forward link rate (link_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-sustained | 48551de |
| forward latency (fwd_latency_cycles) | at most 5 | 4 (RTL and final netlist) | bench latency; netlist-latency | 48551de |
| reduction latency (reduce_latency_cycles) | at most 11 | 11, LANES = 2 (RTL and final netlist) | bench latency; netlist-latency | 48551de |
| tile cells (plan 38,000) | 76,000 (sign-off size check) | 43,199 | synthesis at SS | 48551de |
| center cells (plan 30,000) | 60,000 (sign-off size check) | 48,465 | synthesis at SS | 48551de |
| setup / hold slack, tile, both modes, SS TT FF | 0 / 0 | +11.1 / +4.5 ps | signoff, layout-4 | 48551de |
| setup / hold slack, center, both modes, SS TT FF | 0 / 0 | +9.2 / +2.8 ps | signoff, layout-4 | 48551de |
| setup / hold slack, row on the blocks' views | 0 / 0 | +7.6 / +21.9 ps | signoff, layout-4 | 48551de |
| static drop, tile, worst rail, virus power (40.0 mW) | 0.5% | 0.387% | signoff ir, layout-4 | 48551de |
| static drop, center, worst rail, virus power (43.8 mW) | 0.5% | 0.399% | signoff ir, layout-4 | 48551de |
| static drop, row, worst rail, virus power (369.9 mW) | 1.9% | 1.327% | signoff ir, layout-4 | 48551de |
| static drop, block and row together, virus power | 2.4% (3% at 1.25 x) | 1.73% | layout-4 | 48551de |
| flat timing of the row, func SS setup / hold | 0 / 0 | +4.1 / +7.1 ps | flat-timing | 48551de |
| flat timing, FF hold / skew between blocks | 0 / 20 ps | +2.0 / 13.0 ps | flat-timing | 48551de |
| equivalence of the routed netlists to the RTL | proved | tile, center and row proved | equiv | 48551de |
| row length | about 14 x 86.4 um | 1,560 um (18 x) | layout-4 | 48551de |
| SLVT share, tile / center / whole row | at most 28% | 20.4% / 10.8% / 18.9% | slvt-share | 48551de |
| tile utilization after the scan swap / placed | 68% / 76% | 68.3% / 74.3% | utilization | 48551de |
| mutants caught, tile / center / row | sign-off's mutants check | 86.7% / 90.0% / 90.0%, pass | signoff mutants | 48551de |
| coverage, lines / branches, every level | 90% / 90% | 100% / 99.6% or more | signoff coverage | 48551de |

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
| `make layout-tile-eco`, `layout-center-eco` | floorplan, grid, scan, placement, clock tree, routing and ECO of a block |
| `make layout-row-route` | the row on the routed blocks' views, through detailed routing |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level, and the pictures |
| `make check-floorplan` | holds the placed levels to the floorplan and scan rules |
| `make equiv` | proves each level's routed netlist equal to its RTL |
| `make scan-shift x-reset netlist-latency` | scan shift through every chain, unknown outputs after reset, latencies on the final netlists |
| `make flat-timing slvt-share utilization` | flat timing of the row with every block's parasitics, SLVT share, block utilization |
| `make signoff` | everything above from a clean checkout, then the sign-off command at every level and the own checks |
| `make model` | the Murphi protocol models (outside CI; needs Rumur) |
| `make ci` | the CI suite, the test command of this repository |

The sign-off command runs as `signoff run signoff/LEVEL.toml` for LEVEL tile,
center and row. Every own check prints a verdict for each key and fails on a
miss that signoff/pending does not list; each is seen to fail on a bad input
(`make scan-shift-fault`, `make x-reset FAULT=1`, `make checks-faults`,
`make equiv-fault`).

## RTL freeze

The RTL is frozen at commit d530772. From there an RTL change needs a reason
from a report, a review or a failing test, given in its commit and in runs/.
