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

The sign-off command passes at every level: SIGNOFF PASS for the tile, the
center and the row, in the whole runs of `make signoff` at commit da30af4
(runs/layout-4.rst). The design is **not yet signed off** as a whole,
because two of the project's own checks in that run missed, and both stand
in [signoff/pending](signoff/pending) with their figures:

* Flat timing of the row at func SS reads paths from the row's ports 18.2 ps
  short (TNS -333.8 ps), where the row's own sign-off slack check passes at
  +7.6 ps. Hold, FF and shift mode pass in flat timing.
* The equivalence proof of the center's routed netlist ended without an
  answer when its search used up its budget. The sign-off command's own
  equivalence check of the center passes; the tile and the row are proved.

Two more rows stay listed: the row is 1,560 um long, 18 times its height
against about 14, because both blocks are larger than planned, and the row's
layout report counts the blocks' raw reset pins as unconstrained. The RTL is
frozen at commit d530772. Figures below come from the run above, recorded in
runs/signoff.csv, unless a row says otherwise; [runs/index.rst](runs/index.rst)
lists every run.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-sustained | da30af4 |
| forward link rate (link_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-sustained | da30af4 |
| forward latency (fwd_latency_cycles) | at most 5 | 4 (RTL and final netlist) | bench latency; netlist-latency | da30af4 |
| reduction latency (reduce_latency_cycles) | at most 11 | 11, LANES = 2 (RTL and final netlist) | bench latency; netlist-latency | da30af4 |
| tile cells (plan 38,000) | 76,000 (sign-off size check) | 43,199 | synthesis at SS | da30af4 |
| center cells (plan 30,000) | 60,000 (sign-off size check) | 48,465 | synthesis at SS | da30af4 |
| setup / hold slack, tile, both modes, SS TT FF | 0 / 0 | +11.1 / +4.5 ps | signoff, layout-4 | da30af4 |
| setup / hold slack, center, both modes, SS TT FF | 0 / 0 | +9.2 / +2.8 ps | signoff, layout-4 | da30af4 |
| setup / hold slack, row on the blocks' views | 0 / 0 | +7.6 / +21.9 ps | signoff, layout-4 | da30af4 |
| static drop, tile, worst rail, virus power (40.0 mW) | 0.5% | 0.387% | signoff ir, layout-4 | da30af4 |
| static drop, center, worst rail, virus power (43.8 mW) | 0.5% | 0.399% | signoff ir, layout-4 | da30af4 |
| static drop, row, worst rail, virus power (369.9 mW) | 1.9% | 1.327% | signoff ir, layout-4 | da30af4 |
| static drop, block and row together, virus power | 2.4% (3% at 1.25 x) | 1.73% | layout-4 | da30af4 |
| flat timing of the row, func SS setup / hold | 0 / 0 | -18.2 / +7.1 ps | flat-timing | da30af4 |
| flat timing, FF hold / skew between blocks | 0 / 20 ps | +2.0 / 13.0 ps | flat-timing | da30af4 |
| row length | about 14 x 86.4 um | 1,560 um (18 x) | layout-4 | da30af4 |
| SLVT share, tile / center / whole row | at most 28% | 20.4% / 10.8% / 18.9% | slvt-share | da30af4 |
| tile utilization after the scan swap / placed | 68% / 76% | 68.3% / 74.3% | utilization | da30af4 |
| mutants caught, every level | pass | pass | signoff mutants | da30af4 |
| coverage, lines / branches | 90% / 90% | pass at every level | signoff coverage | da30af4 |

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
