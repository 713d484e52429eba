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

The routed tile (layout-3), 163.9 um by 80.2 um: input buffers of the west port in
green, east in yellow, north in cyan and south in magenta, allocator,
crossbar and output registers in red, reduction lanes in blue, configuration
and group table in orange. The row is in [doc/pictures/row.png](doc/pictures/row.png).

## Status

The design is **not signed off**. The whole sign-off command has run on every
level. The tile and the center each end in SIGNOFF FAIL with 24 checks
passed, the static drop failed and the port-register skew open. The row's
last whole run passes 28 checks, DRC, LVS, static drop and timing among them,
and fails only `levels`, because the blocks do not pass (runs/layout-3.rst). Every miss stands in [signoff/pending](signoff/pending)
with its figure. The RTL is frozen at commit 6c487bd. Figures below come from
the whole sign-off runs of the tile (layout of commit a33e6c4's flow), the
center (dc810b6) and the row (its last flow change), recorded in
runs/signoff.csv, unless a row says otherwise;
[runs/index.rst](runs/index.rst) lists every run.

Closed at the blocks: the testbench on RTL, synthesized and final netlists
(gatesim from three random starts and all ones), coverage, mutants,
equivalence and the RTL comparison, structure, crossings, placement, grid,
routing, LVS, DRC, setup and hold in both modes at SS, TT and FF, electrical
rules, constraints and exceptions. The project's own checks pass: scan shift
through all 37 chains, no unknown control output after reset, both latencies
and the sustained rates on the final netlists, equivalence of every level's
routed netlist, SLVT share, utilization and clock skew across blocks.

Open:

* Static drop of the blocks: the tile drops 0.518% (VDD) and 0.635% (VSS) and
  the center 0.564% and 0.636%, against a share of 0.5% each, at clock
  leaves, after two hot-spot fixes; a third (an M6 pair on the north edge)
  brought the tile's VDD within its share in a trial. The row drops 1.23% and
  1.35% against 1.9%, so the levels together stay within the 2.4% that the
  shares add up to (runs/ir-drop.rst).
* Port registers are 57 to 72 ps ahead of their block's mean clock arrival,
  against sign-off's 34 ps, because they sit on a branch of their own so that
  the outputs meet their budgets (doc/spec.rst, Port registers).
* The row is 1,560 um long, 18 times its height against about 14, because both
  blocks are larger than planned.
* The tile's adders are 1.6 ps short of setup in the flow's own timing and
  1.7 ps short in flat timing of the row; the tile's sign-off slack check
  passes.
* The row's layout counts the blocks' raw reset pins as unconstrained; the
  sign-off command's constrained check passes.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-latency | 6c487bd / dc810b6 |
| forward link rate (link_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-latency | 6c487bd / dc810b6 |
| forward latency (fwd_latency_cycles) | at most 5 | 4 (RTL and final netlist) | bench latency; netlist-latency | 6c487bd / dc810b6 |
| reduction latency (reduce_latency_cycles) | at most 11 | 11, LANES = 2 (RTL and final netlist) | bench latency; netlist-latency | 6c487bd / dc810b6 |
| tile cells (plan 38,000) | 114,000 (sign-off size check) | 43,199 | synthesis at SS | 6c3e1db |
| center cells (plan 30,000) | 90,000 (sign-off size check) | 48,465 | synthesis at SS | 6c3e1db |
| setup / hold slack, tile, both modes, SS TT FF | 0 / 0 | +5.8 / +2.4 ps | signoff, layout-3 | a33e6c4 |
| setup / hold slack, center, both modes, SS TT FF | 0 / 0 | +15.6 / +2.5 ps | signoff, layout-3 | dc810b6 |
| setup / hold slack, row on the blocks' views | 0 / 0 | +46.8 / +24.9 ps | signoff, layout-3 | see runs/layout-3.rst |
| static drop, row VDD / VSS, virus power (375 mW) | 1.9% | 1.23% / 1.35% | signoff ir, layout-3 | see runs/ir-drop.rst |
| flat timing of the row, func SS setup | 0 | -1.7 ps (inside the tiles) | flat-timing | see runs/layout-3.rst |
| flat timing, hold at FF / skew between blocks | 0 / 20 ps | +2.6 ps / 12.8 ps | flat-timing | see runs/layout-3.rst |
| static drop, tile VDD / VSS, virus power (40.7 mW) | 0.5% | 0.518% / 0.635% | signoff ir, layout-3 | a33e6c4 |
| static drop, center VDD / VSS, virus power (44.0 mW) | 0.5% | 0.564% / 0.636% | signoff ir, layout-3 | dc810b6 |
| port registers from the mean arrival, tile / center, SS | 34 ps | 57 / 72 ps | signoff clocks, layout-3 | a33e6c4 / dc810b6 |
| row length | about 14 x 86.4 um | 1,560 um (18 x) | layout-3 | dc810b6 |
| SLVT share, tile / center / whole row | at most 28% | 17.3% / 11.9% / 16.5% | slvt-share | dc810b6 |
| tile utilization after the scan swap / placed | 68% / 76% | 68.3% / 74.1% | utilization | dc810b6 |
| mutants caught, every level (bars 85% of 30, 70% of 20) | pass | pass | signoff mutants | 6c487bd |
| coverage, lines / branches | 90% / 90% | pass at every level | signoff coverage | 6c487bd |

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

The RTL is frozen at commit 6c487bd. From there an RTL change needs a reason
from a report, a review or a failing test, given in its commit and in runs/.
