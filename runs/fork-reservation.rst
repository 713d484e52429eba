Fork reservation
================

The noc run's case "fork reservation against two unicast streams" failed on
the first build (commit 960ac14): ten forks from north1 toward north2 and
south2 competed with two unicast streams while both neighbors accepted one
flit every two cycles with credits returning in alternate cycles. After 700
cycles 14 of the 20 fork copies still waited.

::

  cycle 2365: 14 fork copies from north1 still wait while the streams run

Only the requester at the round-robin pointer could take a reservation, and
after each grant the pointer landed on an idle reduction requester, so the
fork never reserved. The rule was changed to reserve for the first stalled
fork in round-robin order. That run then passed, but the routing and reset
runs hung with hundreds of flits queued: forks in neighboring tiles reserved
ports that each other's flits waited on, and neither reservation could be
granted.

::

  cycle 2060: column routing hangs: 577 flits still queued, 748 expected at the outputs

A reservation now lasts 16 cycles at most and is barred for 16 cycles after
a time-out (commit 24e009a).

=================== ===================== ============== ===============
run                 first build           first stalled  with time-out
=================== ===================== ============== ===============
noc                 fail (starved fork)   pass           pass
routing, 2 seeds    pass                  hang           pass
reset, 2 seeds      pass                  hang           pass
=================== ===================== ============== ===============

A branch whose credits return less often than once in 16 cycles can still
delay a fork without bound. No run checks the time-out bound itself.
