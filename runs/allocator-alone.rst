Allocator alone at SS
=====================

The allocator was synthesized and timed alone at SS, with registers at its
inputs and outputs as in the tile, before the rest of the tile was written.
It serves 9 requesters over 4 ports and must check credits on every branch,
grant round robin and update the credits in one cycle.

The first version made two arbitration passes, held credits as binary
counters and read the buffer heads through a multiplexer. It needed about
610 to 680 ps. It was restructured to a single pass in which a requester
loses to any eligible requester of higher priority that shares a port with
it, thermometer-coded credits whose nonzero test is one flop, and head
registers in the buffers.

=========================== ================= =================
version                     period reached    slack at 680 ps
=========================== ================= =================
two passes, binary credits  610 to 680 ps     0 to +70 ps
single pass, thermometer    434 ps            +109 ps
=========================== ================= =================

The figures are synthesis estimates with the speed goal, RTL of commit
2025e7e. With the default goal the synthesis tool relaxes the clock to the
period and trades the spare time for area, so it reports 0 ps of slack.
