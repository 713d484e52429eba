# Nipawin-NOC switch row

The switch row carries multicast and reduction traffic along one row of an AI
engine array, between an engine row to the north and a memory-tile row to the
south. Eight identical switch tiles and a center with the bridge to the chip
NoC form a strip about 1.2 mm long and 86.4 um tall in ASAP7, clocked at
1.47 GHz (0.680 ns) at the slow corner. Each tile forks forward flits to all
their branches in one cycle and joins reduction flits through FP32 adder
lanes. The design is specified in [doc/spec.rst](doc/spec.rst) and its ports
and registers in [doc/interface.rst](doc/interface.rst).

![the routed tile](doc/pictures/tile.png)

The routed tile, 163.9 um by 80.2 um: input buffers of the west port in
green, east in yellow, north in cyan and south in magenta, allocator,
crossbar and output registers in red, reduction lanes in blue, configuration
and group table in orange. The row is in [doc/pictures/row.png](doc/pictures/row.png).

## Status

The design is **not signed off**: the full sign-off command has not run on
any level yet. The RTL, the reference model, the testbench and the protocol
models exist at full size. At every level the sign-off command's design,
bench and mutants checks pass, and coverage reaches 100% of lines and over
99.6% of branches. The tile and the center are routed with no router
violation and merged to GDS; the row has its clock tree and routing on the
blocks' views. Open items stand in [signoff/pending](signoff/pending): the
port registers' distance from the blocks' mean clock arrival, the row's
length (1,560 um, 18 times its height, because both blocks are larger than
planned), the row's ten unconstrained endpoints on placement-stage views, and
the allocator's fairness between inputs that share an output. Figures below
come from the CI rehearsal (commit 40fc4cc, an empty build folder) unless a
row says otherwise; [runs/index.rst](runs/index.rst) has every run.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 | bench sustained, RTL | 40fc4cc |
| forward link rate (link_rate_pct) | 100 | 100 | bench sustained, RTL | 40fc4cc |
| forward latency (fwd_latency_cycles) | at most 5 | 4 | bench latency, RTL | 40fc4cc |
| reduction latency (reduce_latency_cycles) | at most 11 | 11 (LANES = 2) | bench latency, RTL | 40fc4cc |
| tile cells (plan 38,000) | 76,000 | 43,095 | synthesis at SS, LANES = 2 | 40fc4cc |
| center cells (plan 30,000) | 60,000 | 48,452 | synthesis at SS | 40fc4cc |
| row cells of its own (plan 1,000) | 1,000 | 2 ties (5,433 port buffers added in layout) | synthesis, layout-1 | 099d28b |
| setup slack at placement, tile, SS | at least -34 ps | -0.5 ps | layout-2 (CI rehearsal) | 40fc4cc |
| setup slack at placement, center, SS | at least -34 ps | +11.1 ps | layout-2 (CI rehearsal) | 40fc4cc |
| setup slack after routing, tile / center, SS (flow's estimate) | at least 0 | +7.3 / +11.0 ps | layout-2 (rebuilt from an empty build folder) | 40fc4cc / 3463bc2 |
| hold slack after routing, tile / center, SS and FF (flow's estimate) | at least 0 | +6.8 / +3.5 ps | layout-2 (rebuilt from an empty build folder) | 40fc4cc / 3463bc2 |
| row length | about 14 x 86.4 um | 1,560 um (18 x) | layout-1 | a9d0fcb |
| SLVT share after routing, tile / center | at most 28% | 16.2% / 8.5% | layout-2 (CI rehearsal) | 40fc4cc |
| mutants caught, tile / center / row (bars 26 of 30, 14 of 20) | pass | 27+18, 27+16, 26+15 | signoff --only mutants | 40fc4cc |
| coverage, lines / branches | 90% / 90% | 100% / 99.6% or more at every level | signoff --only coverage | 40fc4cc |
| sign-off setup / hold slack, tile | 0 / 0 | +14.8 / +6.5 ps | signoff --only slack, layout-2 | see runs/layout-2.rst |
| sign-off setup / hold slack, center | 0 / 0 | +17.2 / +3.4 ps | signoff --only slack, layout-2 | see runs/layout-2.rst |
| port registers from the mean clock arrival, tile / center, SS | 34 ps | 61 / 78 ps | signoff clocks, layout-2 | see runs/layout-2.rst |
| static IR drop at 1.25 x virus power | 3% per rail | not run | | |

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
| `make layout` | floorplan, power grid, scan, placement of every level and their pictures |
| `make check-floorplan` | holds the placed blocks to the floorplan and scan rules |
| `make model` | the Murphi protocol models (outside CI; needs Rumur) |
| `make ci` | the CI suite, the test command of this repository |

The sign-off command runs as `signoff run signoff/LEVEL.toml` for LEVEL tile,
center and row.
