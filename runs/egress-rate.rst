Egress rate toward the chip NoC
===============================

The bridge was first built with a 16-flit egress FIFO and 8 credits per
channel. In the bridge's own simulation a single stream of forward flits
toward the NoC reached 0.76 flit per core_clk cycle, while traffic on both
channels reached full rate.

A credit returns about 10.5 core_clk cycles after it is granted: the core's
sender, the input register and FIFO write, the write pointer's crossing into
noc_clk, the beat, and the read pointer's crossing back. Eight credits cover
76% of that loop. This is the case of design-review finding R3 (a center
root sending results toward the NoC on the forward channel only).

The banks were doubled to 16 flits each (32 in all), with 16 credits per
channel and credit counters in the center that count to 16 (commit
1ce0a03).

================================ ========= =========
stream toward the NoC            before    after
================================ ========= =========
one channel                      0.76      1.00
both channels                    1.00      1.00
center cells (synthesis, SS)     45,600    49,134
================================ ========= =========

The testbench's sustained run then measured reduce_rate_pct 100 for the
all-reduce rooted at the center with the NoC in its fork mask. Sharing 16
entries between the channels (at most 12 each) would reach the same rate
with less storage and was not tried.
