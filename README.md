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

The design is **not signed off**. The RTL, the reference model and the
testbench exist at full size, and every level is placed on its floorplan.
Clock trees and global routing run on the tile and the center; detailed
routing, GDS and the full sign-off have not run yet. Open items stand in
[signoff/pending](signoff/pending).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 | bench sustained, RTL | 099d28b |
| forward link rate (link_rate_pct) | 100 | 100 | bench sustained, RTL | 099d28b |
| forward latency (fwd_latency_cycles) | at most 5 | 4 | bench latency, RTL | 099d28b |
| reduction latency (reduce_latency_cycles) | at most 11 | 11 (LANES = 2) | bench latency, RTL | 099d28b |
| tile cells (plan 38,000) | 76,000 | 42,856 | synthesis at SS, LANES = 2 | 099d28b |
| center cells (plan 30,000) | 60,000 | 48,338 | synthesis at SS | 099d28b |
| row cells of its own (plan 1,000) | 1,000 | 2 ties (5,433 port buffers added in layout) | synthesis, layout-1 | 099d28b |
| setup slack at placement, tile, SS | at least -34 ps | +28.7 ps | layout-1 | a9d0fcb |
| setup slack at placement, center, SS | at least -34 ps | +22.9 ps | layout-1 | a9d0fcb |
| setup slack after routing, tile / center, SS | at least 0 | -62.3 / -39.7 ps | layout-1 | a9d0fcb |
| row length | about 14 x 86.4 um | 1,560 um (18 x) | layout-1 | a9d0fcb |
| SLVT share, tile / center | at most 28% | 15.1% / 9.2% | layout-1, placement | a9d0fcb |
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
| `make layout` | floorplan, power grid, scan, placement of every level and their pictures |
| `make check-floorplan` | holds the placed blocks to the floorplan and scan rules |
| `make model` | the Murphi protocol models (outside CI; needs Rumur) |
| `make ci` | the CI suite, the test command of this repository |

The sign-off command runs as `signoff run signoff/LEVEL.toml` for LEVEL tile,
center and row.
