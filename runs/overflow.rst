Global routes without overflow
==============================

layout-3 and layout-4 went into detailed routing with a global route that
was over its capacity on many gcell edges (4,411 and 1,654 tracks in the
tile, 2,993 and 2,908 in the center), and the stage gate passed any
overflow. Detailed routing ended clean each time, but the parasitics of
repair on global routes then did not see the detours that it took.
``make layout-LEVEL-census`` now draws the overflow of a stage's global
route as a map (congestion.png beside the stage's database), and counts it
in a south band, a north band (6 um each) and the middle.

Cause
-----

Every layer had its global routing capacity cut by 0.25 for the detailed
router. The router's own report of layout-4's final global route in the
center read:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              277324        154933           55.87%             2 /  0 / 1083
   M3              530150        225062           42.45%             0 /  1 /  6
   M4              398810        304561           76.37%             2 /  0 / 1591
   M5              350002        101304           28.94%             0 /  0 /  0
   M6              246400        200581           81.40%             2 /  0 / 1284
   M7              216006         68684           31.80%             0 /  0 /  0

and every edge over "had free tracks", that is, it was over the reduced
capacity only. The blocks are wide and 80 um tall, and the links, the
crossbar and the NoC bus run east to west, so the horizontal layers (M2,
M4, M6) carry most of the demand while the vertical ones stay under half
full. The maps of layout-4 show the overflow spread through the middle of
both blocks, with clusters at the south-west of the tile, and bands at the
north and south port pins where hold repair had put 12 to 13 buffers on
every engine and memory-tile input (Outline attempt 1).

.. figure:: pictures/overflow-tile-layout-4.png

   Overflow of the tile's global route before detailed routing, layout-4:
   1,654 tracks on 1,301 gcell edges (yellow one track, red four or more).

.. figure:: pictures/overflow-center-layout-4.png

   The center, layout-4: 2,908 tracks on 2,265 gcell edges.

Fix
---

M2 and M3, where pin access and the cells' own shapes take tracks that the
global router does not count, keep 0.25. The layers above keep 0.10 on the
horizontal M4 and M6 and 0.15 on the vertical M5 and M7. The fewer hold
buffers of attempt 1 emptied the port bands. Runs at the route stage on the
same clock tree database (run B of attempt 1):

=================================== ========== ==========
layer adjustment above M3           tile       center
=================================== ========== ==========
0.25 on every layer                 268        3,964
0.15                                33         281
0.10 on M4 and M6, 0.15 on M5, M7   3          47
the same, 100 rounds of rip-up      3          47
the same, M2 at 0.20                3          41
=================================== ========== ==========

A wider pitch of the center's NoC pins (0.192 um in place of 0.144 um)
gave 43 in the center and was not kept. Without the delay cells, which the
design dropped (Outline attempt 1), the tile's global route before detailed
routing was 1 track over and the center's 73, most of them along the NoC
pins and under the gated clock trees' roots. The center's placement density
then went from 0.70 to 0.55 (0.62 gave 9 tracks over but a setup miss of
2.3 ps after the ECO, and the tile at 0.70 gave 4 with +0.8 ps):

================================= =========== ============ ===========
center's placement density        overflow    setup (ECO)  utilization
================================= =========== ============ ===========
0.70                              73          +10.2 ps     78.4%
0.62                              9           -2.3 ps      78.6%
0.55                              10          +6.7 ps      78.1%
================================= =========== ============ ===========

What is left
------------

Layout-5 went into detailed routing with 1 track over in the tile and 10
in the center, each one track over an edge, and both routed with no
violation. The tile's one sits in the middle of the block. The center's sit
half along the south edge under the NoC input pins, where about 3,100 hold
buffers pad the NoC inputs, and half in the middle, on edges that the roots
of the gated clock trees cross. Both remain in signoff/pending, and the
stage gate lists them there.

.. figure:: pictures/overflow-tile-layout-5.png

   The tile, layout-5: 1 track on 1 gcell edge.

.. figure:: pictures/overflow-center-layout-5.png

   The center, layout-5: 10 tracks on 10 gcell edges.

The stage gate
--------------

flow/stage_gate.py now fails a routed stage on any overflow that
signoff/pending does not list, and CI runs it on the detailed-routing
stage of both blocks (``--only overflow``). On the reports of layout-4 it
failed as it should:

::

   FAIL     tile-detail-overflow: overflow 1654
   FAIL     center-detail-overflow: overflow 2908
   2 miss(es): tile-detail-overflow, center-detail-overflow

The row's global route had no overflow in layout-4 and has none in
layout-5. On the reports of layout-5 the gate passes with both rows
pending:

::

   pending  tile-detail-overflow: overflow 1 (...)
   pending  center-detail-overflow: overflow 10 (...)
