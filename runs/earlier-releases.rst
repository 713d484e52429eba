Earlier releases
================

Release 2.0 is commit d97e832 and release 1.0 is commit 79704d6. Each was
declared from one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in an
empty build folder of a fresh clone of its commit, and the same command at
that commit rebuilds it. Their whole runs are recorded in "Whole run of layout-7"
(release 2.0) and "Whole run of layout-6" (release 1.0), and the runs index
lists the runs behind them. The figures below are those that the README carried for each release.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0 (d97e832)
     - release 1.0 (79704d6)
     - run
   * - reduction throughput (reduce_rate_pct)
     - 100
     - 100
     - 100
     - bench sustained; netlist-sustained
   * - forward link rate (link_rate_pct)
     - 100
     - 100
     - 100
     - bench sustained; netlist-sustained
   * - forward latency (fwd_latency_cycles)
     - at most 5
     - 4
     - 4
     - bench latency; netlist-latency
   * - reduction latency (reduce_latency_cycles)
     - at most 11
     - 11
     - 11
     - bench latency; netlist-latency
   * - power virus on the final netlists
     - passes, load asserted
     - passes; 2.4, 4.4, 2.4
     - passes; 2.3, 4.4, 2.4
     - netlist-activity
   * - virus power, tile / center / row
     - power plan: tile 31.6, center 34.6 mW
     - 35.09 / 38.44 / 324.8 mW
     - 38.7 / 42.9 / 358.4 mW
     - signoff power
   * - leakage at TT, tile / center
     - \-
     - 0.213 / 0.154 mW
     - \-
     - signoff power
   * - row length
     - about 14 x 86.4 um (at most 1,252.8 um as the specification takes it)
     - 1,243.4 um
     - 1,560.4 um, 18.1 x
     - layout-7 and layout-6
   * - placed cells of the row
     - about 334,000
     - 457,525
     - 541,079
     - slvt-share
   * - tile cells (plan 38,000)
     - 76,000 (sign-off size check)
     - 35,161
     - 43,199
     - synthesis at SS
   * - center cells (plan 30,000)
     - 60,000 (sign-off size check)
     - 43,108
     - 48,465
     - synthesis at SS
   * - setup / hold slack, tile, both modes, SS TT FF
     - 0 / 0
     - +14.5 / +8.3 ps
     - +12.6 / +9.0 ps
     - signoff
   * - setup / hold slack, center, both modes, SS TT FF
     - 0 / 0
     - +14.9 / +7.2 ps
     - +15.3 / +8.9 ps
     - signoff
   * - setup / hold slack, row on the blocks' views
     - 0 / 0
     - +60.7 / +28.5 ps
     - +10.6 / +24.7 ps
     - signoff
   * - static drop, tile, worst rail, virus power
     - 0.5%
     - 0.353%
     - 0.345%
     - signoff ir
   * - static drop, center, worst rail, virus power
     - 0.5%
     - 0.394%
     - 0.356%
     - signoff ir
   * - static drop, row, worst rail, virus power
     - 1.9%
     - 1.350%
     - 1.113%
     - signoff ir
   * - static drop, block and row together, per rail
     - 2.4% at virus power, 3% at 1.25 x
     - 1.716%, 2.145%
     - 1.464%, 1.830%
     - layout-7 and layout-6 (Hot-spot fixes)
   * - flat timing of the row, func SS setup / hold
     - 0 / 0
     - +8.0 / +20.9 ps
     - +5.7 / +21.6 ps
     - flat-timing
   * - flat timing, FF hold / skew between blocks
     - 0 / 20 ps
     - +7.1 / 16.4 ps
     - +9.2 / 11.7 ps
     - flat-timing
   * - equivalence of the routed netlists to the RTL
     - proved
     - proved
     - proved
     - equiv
   * - outline (die area goal)
     - tile 13,150, center 16,060, row 134,820 um2
     - the same
     - 13,147 / 16,057 / 134,817
     - signoff goals
   * - global route before detailed routing
     - no overflow
     - 1 / 5
     - 4 / 35
     - layout-7 and layout-6
   * - SLVT share, tile / center / whole row
     - at most 28% (power plan: 20%)
     - 26.3% / 12.9% / 24.3%
     - 17.7% / 14.1% / 17.1%
     - slvt-share
   * - tile utilization after the scan swap / placed
     - 68% / 76%
     - 68.1% / 74.6%
     - 68.3% / 72.8%
     - utilization
   * - mutants caught, tile / center / row
     - sign-off's mutants check
     - 90.0% each
     - 86.7% / 90.0% / 90.0%
     - signoff mutants
   * - coverage, lines / branches, every level
     - 90% / 90%
     - 100% / 99.6% or more
     - 100% / 99.6% or more
     - signoff coverage
