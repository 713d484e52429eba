Surviving mutants
=================

The sign-off command's mutants check draws the same 30 mutants, and 20 more
in control logic, at each level on every run. In the whole run of layout-5
(L5) the bars passed at every level, and 22 mutants survived: 7 in the tile,
7 in the center and 8 in the row. Each survivor was read against its RTL
line and the mutated netlist that the check writes, and either answered by
a new testbench run or shown to change no port in any reachable state.

New runs
--------

Five runs were added to the testbench. The sign-off command's design check
allows at most 12 runs in a level's list, which the existing runs fill, so
the new runs are not in the lists of designs/ and the sign-off command's
bench, coverage and mutants checks of the release do not run them.
``make bench-mutants`` runs them in Verilator, and CI runs that target. A
first release run with the five runs in the lists (17 runs) failed the
design check at every level and was stopped.

===================== ==========================================================
run                   what it checks
===================== ==========================================================
counters              each error counter of tiles 0, 3, 6 and 7 is cleared
                      alone, and every counter reads back its own count
egress                two queued flits always leave the NoC egress in one beat,
                      a 4,000-flit reduction stream into the NoC at 30% tready
                      drains, and one stream then runs at full rate
arbitration           the grants at every tile output from up to six inputs
                      follow the allocator's rules (round-robin pointer, stall,
                      reservation with its 16-cycle limit and hold-off), and no
                      output idles while its inputs wait
arbitration_links     the same at the center's two links and for two joining
                      streams
arbitration_reset     the first grants after a core reset
===================== ==========================================================

The arbitration runs replay the grants seen at one output against the
allocator rules of the specification from every start state, drop the start
states that predict another grant, and fail when none is left. Every new run
passes on the RTL in Verilator (1.1 to 7.2 s a run) and in the four-state
simulator, and each was seen to fail on the mutant it answers, both on a
hand-mutated copy of the RTL and on the mutated netlist of the check. With
the new runs the gate-level simulation check passed at the tile (34 items,
run with ``--only gatesim``) on the netlists of L5.

Survivors
---------

Caught by a new run, with the failure seen on the mutated netlist:

====== ===== ================================================ ============================================================
level  #     mutant                                           run and message
====== ===== ================================================ ============================================================
tile   4     stalled[7] inverted in the first-stalled search  arbitration: "requester 3 granted where the allocator
                                                              rules give 5"
tile   27    a constant bit of the priority order             arbitration_reset: "north3_tx idle for 2 cycles from cycle
                                                              959 while its inputs wait"
tile   31    error_index == k inverted in the counter clear   counters: "register 0c2 of block 3 reads 00000000,
                                                              expected 00000002"
center 5     a constant bit of granted - 1 in the NoC         egress: "reduction stream hangs: 2809 flits still queued"
             flit accept
center 96    empty_odd stuck at 1 in the beat former          egress: "one lone flit and eight queued ones left in 6
                                                              beats, 3 of them pairs, not in 5 beats with 4 pairs"
center 105   first_stalled inverted in the reservation        arbitration: "requester 4 granted where the allocator
                                                              rules give 2"
row    97    first_stalled stuck at 1                         arbitration: "arbitration streams hangs: 23 flits still
                                                              queued"
row    105   a pointer term of the priority order             arbitration_reset: "unexpected flit vc 0 head 2140" (two
                                                              heads merged)
====== ===== ================================================ ============================================================

Shown to change no port in any reachable state:

====== ===== =============================================================================
level  #     reason
====== ===== =============================================================================
tile   2     a configuration flit reaches a tile's east input only from the east, where
             its target is always reachable, so config_source of port 1 is always 0
tile   104   the pointer is one-hot from reset, and the mux input forced to 0 is 0 for
             every one-hot value
center 15    a head that can win a join is a group-mode reduction flit, whose bit 14 is 0
center 102   as tile 104
row    8     when byte 0 is the first non-empty byte its count is at most 3, so bit 2 is
             0 wherever the mux uses it
row    19    at the east input the east bit is always removed as the arrival port, and
             east_columns is used nowhere else
row    27    the stuck node forces channel 1 only at tile 0's west output, which is tied
             off and never loads (inferred from the runs that pass, the port index was
             not traced)
row    100   an unpaid arrival needs granted = 0 while the link is live, which no run
             reached and which the credit rules exclude
row    101   pointer[0] forced high matters only for an all-zero pointer, which the
             one-hot pointer never holds
====== ===== =============================================================================

Still open
----------

Four survivors have no run that catches them, and they stay listed as
weaknesses of the testbench:

* tile 108 and row 91: one reservation-order term, which changes a grant only
  while the reservation pointer is 0, 1 or 2. The arbitration checker leaves
  the reservation state open, and some start state of the unmutated rules
  reproduces the mutant's grants. A checker that tracks the reservation state
  cycle by cycle from a reset would catch it.
* center 2: a reservation-order term that shows only when the west forward
  and west reduction requesters of the center stall together on missing
  credit. It needs a credit-limited center link and a checker that models
  credits.
* tile 96 and center 95: load_valid stuck at 1 in the link output changes
  tx_data only in cycles with tx_valid low. The interface defines the data
  only with valid high, so no port check can fail on it.

The mutants check of the testbench with the new runs in the lists, run
alone at each level on the layouts of L5, gave these figures:

====== ======================= =======================
level  all mutants             control mutants
====== ======================= =======================
tile   29 of 30 (26 in L5)     17 of 20 (17 in L5)
center 28 of 30 (27 in L5)     18 of 20 (16 in L5)
row    27 of 30 (27 in L5)     17 of 20 (15 in L5)
====== ======================= =======================

The release run of layout-6, without the new runs in the lists, gives the
sign-off figures of L5 again (Whole run of layout-6).

Release 2.0
-----------

The area recovery changed link_input, switch_core and reduction_unit, and
the command draws its mutants from each expression's text, so part of the
draw moved. With the sign-off lists of release 1.0 the tile caught 25 of 30
(the bar is 26) in a CI rehearsal at ff26d4e. In the lists of the tile and
the row the second seeds of routing, reduction and reset then gave way to
three of the runs above that answer release 1.0's survivors, and
``make bench-extra`` runs the five runs of the testbench that the row's list
leaves out. The lists were judged with ``signoff run --only
design,bench,coverage,mutants`` on the RTL of 39408c7, and the center's in
the sign-off run at ff26d4e:

====== ========================================= ============ ============
level  runs in place of the second seeds         all          control
====== ========================================= ============ ============
tile   arbitration, counters, arbitration_links  27 of 30     17 of 20
center none (the list of release 1.0)            27 of 30     16 of 20
row    arbitration, counters, arbitration_links  27 of 30     15 of 20
====== ========================================= ============ ============

The center keeps its list, which meets both bars with one mutant to spare
on the first. With
arbitration, arbitration_links and egress it caught 26 of 30 and 18 of 20,
and with counters in place of egress 26 and 17. Survivors of these draws,
the center's from its kept list:

====== ===== ================================================ ============================================================
level  #     mutant                                           status
====== ===== ================================================ ============================================================
tile   0     bit 5 of the south forward buffer's sent head    open, not analyzed
             stuck at 0
tile   2     config_source of port 1                          unreachable, as tile 2 of release 1.0
tile   26    a constant bit of the priority order             as tile 27 of release 1.0, which arbitration_reset caught,
                                                              a run in no list; not run again
tile   95    load_valid stuck at 1 in the link output         open, as tile 96 of release 1.0
tile   104   pointer[6] stuck at 0 in the priority order      unreachable, as tile 104 of release 1.0
tile   106   a reservation-order term                         open, as tile 108 of release 1.0
center 2     a reservation-order term                         open, as center 2 of release 1.0
center 5     a constant bit of granted - 1 in the NoC flit    as center 5 of release 1.0, which egress caught, a run in
             accept                                           no list; not run again
center 14    bit 14 of a join head stuck at 0                 unreachable, as center 15 of release 1.0
center 95    load_valid stuck at 1 in the link output         open, as center 95 of release 1.0
center 96    empty_odd stuck at 1 in the beat former          as center 96 of release 1.0, which egress caught, a run in
                                                              no list; not run again
center 103   pointer[3] stuck at 0 in the priority order      unreachable, as center 102 of release 1.0
center 106   first_stalled inverted in the reservation        as center 105 of release 1.0, which arbitration caught, a
                                                              run in no list of the center; not run again
row    6     the test enable of the operand pair's gate       shows only in scan shift, which no functional run drives
             stuck at 0
row    19    a constant bit in the egress credit count        open, not analyzed
row    34    a constant bit of the priority order             as tile 27 of release 1.0, which arbitration_reset caught,
                                                              a run in no list; not run again
row    91    a reservation-order term                         open, as row 91 of release 1.0
row    100   unpaid stuck at 0 in the egress credits          unreachable, as row 100 of release 1.0
row    101   pointer[0] stuck at 1 in the priority order      unreachable, as row 101 of release 1.0
row    103   the pop select of the early grant inverted       caught by make credit-check ("channel 1 granted with 6
                                                              outstanding, 0 popped, limit 6"), which the command does
                                                              not run
row    106   pointer[2] stuck at 1 in the priority order      as row 105 of release 1.0, which arbitration_reset caught,
                                                              a run in no list; not run again
====== ===== ================================================ ============================================================

"Open, not analyzed" marks a survivor that was neither answered by a run
nor shown to be unreachable. The testbench is fixed for release 2.0, so no
run was added for them.

Release 2.1
-----------

Release 2.1 keeps release 2.0's RTL and testbench, and changes only the
layout flow. The record run at cdc773f drew the same mutants as the release
run of release 2.0 and left the same survivors at every level (6 in the
tile, 7 in the center and 8 in the row, by the numbers above), with 27 of
30 caught at each level. No run was added for them.

Release 2.2
-----------

Release 2.2 keeps the RTL and testbench of releases 2.0 and 2.1, and adds
spare cells and timing changes to the layout flow. The record run at
3d174fe drew the same mutants and left the same survivors at every level as
release 2.1 (6 in the tile, 7 in the center and 8 in the row), with 27 of
30 caught at each level. No run was added for them.

Layout-10
---------

The read-reply change and the join fix touched join_control, route_compute,
switch_center and the NoC bridge, so part of the draw moved. The record run
at 6926706 caught 27 of 30 at each level, and 17, 16 and 14 of 20 control
mutants (tile, center, row). Its survivors are release 2.2's (center 15 is
release 2.2's center 14, bit 14 of a join head) and one new one in the row:

====== ===== ================================================ ============================================================
level  #     mutant                                           status
====== ===== ================================================ ============================================================
row    108   reads_out != 0 stuck at 0 in the center's hold   caught by the noc run from a0588b6 ("bursts of reads of
             of west reads, so a read of the west half no     tiles 5 and 2 hangs: 102 flits that the row took are not
             longer waits for the reads of the east half      delivered, 26 of them read replies")
====== ===== ================================================ ============================================================

With this mutant in a copy of the RTL, the noc run of the testbench in
Verilator hung in its first crossing case at seed 1, but missed it on seeds
9, 10, 14 and 15 of 1 to 16, and the mirror mutant of the east hold on seed
14. A copy of the row rebuilt as the mutants check builds its netlists also
hung at seed 1. Why the sign-off command's own simulation of the mutant ran
through was not found. Commit a0588b6 adds a case to the noc run: the same
crossing flows, with a burst of four reads of tile 5 and then of tile 2
every 30 cycles, so that each burst reaches the ingress while replies of
the other half are on their way. It hung both mutants on every seed tried
(1 to 128 with the case alone, 1 to 64 in the whole noc run) and passes on
the RTL, in Verilator and in the four-state simulator, and it lengthens the
noc run by 765 cycles, about 0.5 s.

``signoff run --only lock,design,bench,coverage,mutants,gatesim`` on each
level, in the build folder of the release run at 774e798 with the checkout
at a0588b6, passed every check it ran, and the row caught mutant 108 (15
of 20 control mutants). The tile and the center kept their figures and
survivors. No whole run was made at a0588b6, and the other survivors stay
as release 2.2 left them.

The word queue at LANES = 3
---------------------------

The row builds every block at LANES = 2, so the reduction unit's word queue,
built only at LANES = 1 and 3, is in no netlist that a run of the testbench
simulates, and the sign-off command draws no mutant in it. A one-line fault
in its reset, ``last_word <= 1'b1`` for ``last_word <= 1'b0``, passed every
test of CI at 60266ca. By the RTL, last_word then stays high in the first
cycle after reset, and the unit's completion delay line raises sum_valid six
cycles later with no join in the unit.

Commit cae0960 adds ``make bench-lanes``, in CI: the row testbench on a copy
of the row whose tiles and center take LANES = 3, the model at LANES = 3,
every run of the row's sign-off list but the virus. The eleven runs pass on
the RTL. With the fault in a copy of the word queue, seven of them fail:

================== ===========================================================
run                first error with the fault
================== ===========================================================
sustained          cycle 2533, north3_tx: unexpected flit
latency            cycle 2238: reduction hangs, 2 flits expected at the outputs
routing            cycle 2065, south2_tx: unexpected flit
reduction          cycle 189, north1_tx: unexpected flit
config             cycle 3805: join after flush hangs, 1 flit expected
noc                cycle 9927, south3_tx: unexpected flit
arbitration_links  cycle 5066, north7_tx: unexpected flit
================== ===========================================================

reset, reset_min, arbitration and counters pass with the fault.
``make bench-lanes-fault`` builds the bench with the fault and passes only
when the reduction run fails on an unexpected flit.

Not done: no mutant was drawn in the word queue or in the LANES = 3 code of
the reduction unit and the assembler, so their other faults are not known
to be caught; no run builds LANES = 1 or 4; the virus does not run at
LANES = 3, because its NoC stream brings half a partial a cycle, which meets
its load bounds of LANES/4 only at LANES = 2.
