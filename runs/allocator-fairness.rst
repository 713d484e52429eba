Allocator fairness
==================

A bench case with three inputs of every tile toward a slow engine or memory
tile (both channels of the opposite port and the west link, the sink taking a
flit every other cycle) starved one input. On the allocator with a reservation
for stalled forks only, north1 gave the memory tile's forward channel none of
100 flits in 200 cycles:

::

   north0_tx: 50 forward, 50 reduction, -1 west of 100
   north1_tx: 0 forward, 50 reduction, 50 west of 100
   Error: north1_tx gives one of its inputs only 0 of 100 flits in 200 cycles

The grant pointer moves past the highest-priority eligible requester of the
whole block. The engine input, which streams east every cycle, is that
requester in most cycles, so the pointer keeps landing behind it and the same
requester ahead of the other is always first when a north credit returns.

Three changes were tried in turn on the noc run.

============================================== ========================= =====
allocator                                      lowest forward share      bench
============================================== ========================= =====
reservation for stalled forks, in grant        0 of 100 (north1)         fail
order (before)
any requester without credit, in an order      12 of 100 (south1), then  fail
after the last holder                          0 (north7) with hand-over
as above, and a requester that lost in the     12 of 100 (south3), 24    pass
cycle before                                   to 25 elsewhere
============================================== ========================= =====

The reservation now serves any stalled requester, in an order of its own
that starts after the last holder, and passes on in the cycle that its
holder is granted. A requester that lost the arbitration in the cycle before
counts as stalled, so an input that is eligible only when a credit returns
still gets its turn. The loss is registered, so the grant path gains no
logic. The bench case checks at least 10 of 100 flits for each of the three
inputs (30 of 100 at tile 0, which has two). Shares are still uneven at
tile 3, whose east neighbor is the center: 12 forward flits from the engine
against 38 from the west link. All 12 bench runs pass, with the sustained and
latency figures unchanged (link_rate_pct 100, reduce_rate_pct 100, 4 and 11
cycles). The timing of the allocator is judged after the layout that follows.
