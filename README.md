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

The routed tile (layout-5), 163.9 um by 80.2 um: input buffers of the west port in
green, east in yellow, north in cyan and south in magenta, allocator,
crossbar and output registers in red, reduction lanes in blue, configuration
and group table in orange. The row is in [doc/pictures/row.png](doc/pictures/row.png).

## Status

`make signoff` from an empty build folder at commit ffe6968 (the whole run
of layout-5, [runs/layout-5.rst](runs/layout-5.rst)) gives SIGNOFF PASS for
the tile, the center and the row, and every own check passes in it but one:
flat timing of the row at func SS reads -2.4 ps inside tile 0, where the tile
alone signs off at +12.5 ps. Layout-5 keeps the outline of layout-4 with 5,675
fewer hold buffers in the tile and 11,021 fewer in the center, since the
scan chains now follow the clock gates (runs/outline-1.rst). The static
drop of each hot-spot fix is in runs/hotspots.rst.

These items stay open in [signoff/pending](signoff/pending), and the hand-off
carries them, so the design is not signed off against every target of the
specification:

* the row is 1,560.4 um long, 18.1 times its height against about 14. At the
  required 68% start after the scan swap, the widths follow from the frozen
  RTL's cells (43,199 in a tile, 48,465 in the center, against the planned
  38,000 and 30,000). Three attempts are recorded (runs/outline-1.rst to
  outline-3.rst): the best, a start of 84%, gave 1,273.5 um (14.7 times) at
  global route, but breaks the 68% start and was not carried, and about 14
  times would need 88.5%;
* flat timing at func SS, -2.4 ps (TNS -5.0 ps) inside tile 0;
* the global route before detailed routing is 1 track over in the tile and
  10 in the center, against 1,654 and 2,908 in layout-4; detailed routing
  ends with no violation (runs/overflow.rst).

The RTL is frozen at commit d530772. Figures below come from the whole run
of layout-5 at ffe6968 unless a row says otherwise, and
[runs/index.rst](runs/index.rst) lists every run. `.ci/run` passed in a
fresh clone of fbdedd2 with an empty HOME in 1,830 s. Release 1.0 is not
declared.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| reduction throughput (reduce_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-sustained | ffe6968 |
| forward link rate (link_rate_pct) | 100 | 100 (RTL and final netlist) | bench sustained; netlist-sustained | ffe6968 |
| forward latency (fwd_latency_cycles) | at most 5 | 4 (RTL and final netlist) | bench latency; netlist-latency | ffe6968 |
| reduction latency (reduce_latency_cycles) | at most 11 | 11, LANES = 2 (RTL and final netlist) | bench latency; netlist-latency | ffe6968 |
| power virus on the final netlists | passes, load asserted | passes at every level; 2.3, 4.4 and 2.4 times the sustained run's toggles (tile, center, row) | netlist-activity | ffe6968 |
| tile cells (plan 38,000) | 76,000 (sign-off size check) | 43,199 | synthesis at SS | ffe6968 |
| center cells (plan 30,000) | 60,000 (sign-off size check) | 48,465 | synthesis at SS | ffe6968 |
| setup / hold slack, tile, both modes, SS TT FF | 0 / 0 | +12.5 / +7.0 ps | signoff, layout-5 | ffe6968 |
| setup / hold slack, center, both modes, SS TT FF | 0 / 0 | +19.2 / +8.4 ps | signoff, layout-5 | ffe6968 |
| setup / hold slack, row on the blocks' views | 0 / 0 | +24.0 / +24.2 ps | signoff, layout-5 | ffe6968 |
| static drop, tile, worst rail, virus power (38.6 mW) | 0.5% | 0.358% | signoff ir, layout-5 | ffe6968 |
| static drop, center, worst rail, virus power (43.2 mW) | 0.5% | 0.399% | signoff ir, layout-5 | ffe6968 |
| static drop, row, worst rail, virus power (357.7 mW) | 1.9% | 1.280% | signoff ir, layout-5 | ffe6968 |
| static drop, block and row together, per rail | 2.4% at virus power, 3% at 1.25 x | 1.643%, 2.054% at 1.25 x | layout-5 | ffe6968 |
| flat timing of the row, func SS setup / hold | 0 / 0 | -2.4 (open) / +15.9 ps | flat-timing | ffe6968 |
| flat timing, FF hold / skew between blocks | 0 / 20 ps | +8.8 / 9.1 ps | flat-timing | ffe6968 |
| equivalence of the routed netlists to the RTL | proved | tile, center and row proved | equiv | ffe6968 |
| outline (die area goal) | tile 13,150, center 16,060, row 134,820 um2 | 13,147 / 16,057 / 134,817 um2 | signoff goals | ffe6968 |
| row length | about 14 x 86.4 um | 1,560.4 um (18.1 x), open | layout-5 | ffe6968 |
| global route before detailed routing | no overflow | 1 (tile) / 10 (center), open | layout-5 | ffe6968 |
| SLVT share, tile / center / whole row | at most 28% | 18.0% / 13.2% / 17.3% | slvt-share | ffe6968 |
| tile utilization after the scan swap / placed | 68% / 76% | 68.3% / 72.8% | utilization | ffe6968 |
| mutants caught, tile / center / row | sign-off's mutants check | 86.7% / 90.0% / 90.0%, pass | signoff mutants | ffe6968 |
| coverage, lines / branches, every level | 90% / 90% | 100% / 99.6% or more | signoff coverage | ffe6968 |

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
