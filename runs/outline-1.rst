Outline attempt 1: fewer inserted cells
=======================================

The row is 1,560.4 um long, 18.1 times its height, against about 14 in the
requirements. At 68% utilization after the scan swap a tile is 163.9 um wide
and the center 200.2 um. Between that start and the routed, filled block of
layout-4 the flow added 16 points of the core, and this attempt asked where
they came from and whether their causes could be removed.

Where the cells came from
-------------------------

``make layout-LEVEL-census`` counts the cells of a saved stage by kind and
sorts the hold buffers by the start and the end of the path that each pads.
On the routed databases of layout-4 (after the ECO):

================ ================== ==================
kind             tile               center
================ ================== ==================
registers        15,562, 43.8%      20,886, 47.7%
logic            25,532, 23.2%      26,133, 19.4%
clock gates      166, 0.3%          193, 0.3%
hold buffers     12,615, 8.1%       17,864, 9.4%
repair buffers   8,159, 4.8%        11,095, 4.8%
repair remaps    1,873, 1.6%        1,056, 0.7%
clock buffers    1,247, 2.2%        1,629, 2.4%
taps             1,491, 0.3%        1,790, 0.3%
decap and fill   33,367, 15.6%      42,028, 15.1%
================ ================== ==================

Registers, logic, clock gates and taps are the 68% of the start. Clock
buffers and repair took 8.6 points in the tile and 7.9 in the center, and
hold buffers the rest. The hold buffers padded these paths:

=============================== ========== ==========
padded path                     tile       center
=============================== ========== ==========
scan hop, register to SI        6,310      11,670
north and south inputs          3,744      \-
chip NoC inputs                 \-         3,527
link inputs (west, east)        2,157      2,151
other                           404        516
=============================== ========== ==========

Scan hops. The chains were stitched by location after the first placement,
before the clock tree. A trace of every hop on the routed databases found
that 12,459 of the tile's 15,560 hops join flops behind different clock
gates, and half of those (5,879) carried hold buffers, while only 82 of the
2,487 hops within one clock leaf did. Between gated branches the capture
flop was clocked up to 23 ps after the launch flop at FF, against a clock to
QN of 28 ps, a hold time of 9.5 ps and the 8 ps of hold uncertainty:

::

   u_word_queue.g_lane[1].held_b[6]/CLK    118.8   (launch, gated branch of lane 1)
   hold66925/Y, hold66926/Y                174.6   (two padding buffers, 27.6 ps)
   u_word_queue.g_row[1].row_c[1][7]/CLK   141.7   (capture, gated branch of row 1)
   slack (MET)                              19.5

Inputs. The port registers sit on their own branch about 116 ps after the
clock pin at FF and 190 ps at SS (the specification, Port registers), and
an engine or memory-tile input may change 5 ps after the pin. Hold repair
therefore padded every north and south input bit with 12 to 13 BUFx4 and
BUFx2 cells, sized for SS, where the branch is slowest, and the link inputs
(80 ps) with about seven. The minimum of 0 ps at the row's ports is a
locked limit of the row, so the cause stays. The cells that pad it can be
cheaper: the kit's delay cells give about 1.7 times a BUFx4's delay in the
same width (HB4xp67 LVT 31.6 ps at FF and 56.1 ps at SS against 19.0 and
32.4 ps), and the platform bars every ``*xp*`` cell.

The ECO. After detailed routing the ECO stage padded every end that met hold
narrowly (917 ends in the center), which added 1,008 cells to the routed
center, routed 2,292 nets again and put a 25.6 ps delay cell on a NoC input
path that had +12.7 ps of setup slack. That path ended the ECO at -17.1 ps.

Changes
-------

* Scan chains keep the flops of one clock gate together (flow/scan_stitch.tcl).
  Within each chain's stripe the snake order stays, and the flops of a gate
  follow the first of them, so that a chain changes branch once a gate.
* The ECO pads only the ends that miss its 2 ps hold margin, and keeps its
  3 ps setup margin while it pads.
* Tried and dropped: hold repair with the LVT delay cells HB1xp67 to HB4xp67.
  In run B2 they cut the hold buffers to 3,693 and 3,868 and left both blocks
  closed, but the row's route stage then failed on every memory-tile input:

  ::

     -4.9     1     south5_rx_data[14]      u_tile_5/south_rx_data[14]
     ...      the tile's setup arc at the pin: 284.6 ps, of 280 that the row leaves

  The chain on that input (four HB4xp67, one HB3xp67, one HB1xp67) took
  169 ps at FF and 445 ps at SS (481 ps with the late derate), 2.6 times as
  long, because the delay cells' slow slews grow faster with the corner than
  a buffer's. Sized for hold at FF, it left 125.8 ps of hold slack at SS and
  only 8.3 ps of setup slack in the tile, which the row's reading of the pin
  (its own tree's late and early derates, with no common-path credit at a
  reference pin) needs 25 ps of. The BUFx4 and BUFx2 chains of layout-4 bind
  at SS for hold and leave the inputs their setup.

Runs
----

Every run is at 68% utilization after the scan swap (68.3% in the tile and
67.9% in the center), so the block widths and the row length stay as in
layout-4. Runs A and B stop at the route stage, which judges a layout at
global route. B2 and layout-5 are the whole flow at 4 to 12 threads, with
the layer adjustments of the global-route record (Global routes without
overflow).

* layout-4: the signed-off layouts, flow of commit 48551de.
* A: scan chains by clock gate.
* B: A and the delay cells.
* B2: B, the ECO change and the layer adjustments, through the row's routing.
* layout-5: A, the ECO change, the layer adjustments and the center's
  placement density of 0.55, through the row's routing (commit ffe6968).

====== ======== ====== ======== ======== ======= ======== ===========
level  run      stage  setup ps TNS ps   hold ps overflow utilization
====== ======== ====== ======== ======== ======= ======== ===========
tile   layout-4 place  -30.2    -1,880   \-      \-       74.3%
tile   layout-4 clock  +9.1     0        +10.0   \-       82.0%
tile   layout-4 detail +7.7     0        +4.2    1,654    83.3%
tile   layout-4 eco    +7.1     0        +5.0    \-       84.4%
tile   A        clock  +5.6     0        +10.0   \-       78.9%
tile   A        route  -13.5    -101.7   +9.1    1,148    79.1%
tile   B        clock  +7.7     0        +10.0   \-       76.6%
tile   B        route  -5.1     -17.9    +9.4    268      77.5%
tile   B2       eco    +8.3     0        +9.5    3        77.5%
tile   layout-5 place  -55.4    -4,358   \-      \-       72.8%
tile   layout-5 clock  +5.6     0        +10.0   \-       78.9%
tile   layout-5 detail +4.3     0        +9.3    1        80.1%
tile   layout-5 eco    +10.3    0        +8.8    \-       80.1%
center layout-4 place  -49.9    -35,872  \-      \-       73.5%
center layout-4 clock  +0.1     0        -60.2   \-       82.3%
center layout-4 detail -4.2     -8.2     +0.1    2,908    84.4%
center layout-4 eco    +0.3     0        +2.0    \-       84.9%
center A        clock  +1.3     0        +10.0   \-       77.6%
center A        route  +1.4     0        +7.6    2,631    78.5%
center B        clock  +8.8     0        +10.0   \-       76.0%
center B        route  +4.5     0        +9.2    3,964    76.7%
center B2       eco    +6.4     0        +8.1    47       76.7%
center layout-5 place  -144.6   -162,886 \-      \-       73.8%
center layout-5 clock  +13.5    0        +10.0   \-       77.2%
center layout-5 detail +6.7     0        +8.9    10       78.1%
center layout-5 eco    +6.7     0        +8.9    \-       78.1%
row    B2       route  -4.9     -172.0   +115.1  0        \-
row    layout-5 route  +24.3    0        +69.8   0        \-
====== ======== ====== ======== ======== ======= ======== ===========

Setup and hold are the flow's own figures at SS and FF on the stage's
parasitics (placement estimate, global routes, or extraction after detailed
routing), not the sign-off command's, and hold at placement is not judged.
The overflow of a detail or eco row is that of the global route before
detailed routing. Utilization counts every cell but fill and decap. The
sign-off command's figures of layout-5 are in its whole run's record.

Inserted cells after the ECO, layout-4 against layout-5:

================ =================== =================== =================== ===================
kind             tile, layout-4      tile, layout-5      center, layout-4    center, layout-5
================ =================== =================== =================== ===================
hold buffers     12,615 (8.1%)       6,940 (4.9%)        17,864 (9.4%)       6,843 (3.7%)
repair buffers   8,159 (4.8%)        7,833 (4.4%)        11,095 (4.8%)       7,101 (3.5%)
repair remaps    1,873 (1.6%)        1,057 (0.9%)        1,056 (0.7%)        806 (0.5%)
clock buffers    1,247 (2.2%)        1,233 (2.2%)        1,629 (2.4%)        1,694 (2.5%)
port buffers     not counted         68                  not counted         81
decap            13,287 (12.4%)      15,948 (16.7%)      15,985 (11.7%)      20,843 (18.6%)
fill             20,080 (3.2%)       20,513 (3.2%)       26,043 (3.4%)       25,174 (3.2%)
================ =================== =================== =================== ===================

The census of layout-4 ran before its port buffers had a pattern of their
own, and the layouts were rebuilt before it could run again, so they are
counted there among the logic. The hold buffers that are left pad the
inputs (5,597 in the tile, 5,559 in the center, of which 3,134 on the chip
NoC inputs, whose registers are on the noc_clk tree), the scan hops at a
change of clock gate (267 and 516), and 1,076 and 768 others (paths
inside the blocks, scan_in, and the tile's col_id). The inputs keep their padding
because their registers are clocked late and the row's minimum input delay
of 0 ps is a locked limit. The space that the hold buffers gave back went
to decap cells.

Result
------

The blocks keep their outlines, so the row stays 1,560.4 um long (18.1
times its height). With the start fixed at 68% after the scan swap, a
block's width follows from its synthesized cells alone, and no change to the
inserted cells can shorten the row. The attempt freed 4.3 points of the
tile's core and 6.8 of the center's after the ECO, and took most of the
overflow out of the port bands. It is carried into the design as layout-5.
Attempts 2 and 3 spend the freed space, and more, on a shorter row.
