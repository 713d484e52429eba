Design review
=============

The plan of the switch row was reviewed against its requirements before any
design work, and a second set of cases was raised later against the plan. The
tables below keep each finding, its failing case, its severity, the change
made (or the reason for none) and the test or run that covers it. A test
marked *planned* does not exist yet.

First review
------------

===== =============================================== ======== ============================================= ===========================================
id    failing case                                    severity fix                                           covered by
===== =============================================== ======== ============================================= ===========================================
R1    a memory tile leaves reset before the row and   high     an ``up`` wire each way; credits granted only link model; bench run reset (neighbor
      grants credits that the row's zeroed counter             while the sender is up; both sides clear      resets before, after and during the row's)
      drops; a reset alone leaves the neighbor's old           their credit state when the far side falls
      credits, which overflow a buffer
R2    LANES below 4 broke the 11-cycle reduction      high     join check moved into RC; pipeline is 10       bench run latency at the chosen LANES;
      bound                                                    cycles at LANES 4 and 11 at 2 or 3            scratch builds at 2 and 3 (*planned*)
R3    a center root with the NoC in its fork mask     high     flit-wide egress FIFO, beats formed on the     bench run sustained (center root, NoC in
      ran at 68% through half-filled beats                     NoC side; port capacity stated                fork mask, reduce_rate_pct)
R4    a synchronized core reset left noc_rx_tready    high     tready is a noc_clk register closed through a  bench runs reset and reset_length (each
      high for two NoC cycles and discarded the                synchronizer; the bridge resets only after    reset at every NoC clock phase, AXI checker)
      beats it took; egress withdrew tvalid                    tready is low; a presented beat is held
R5    row port budgets taken from the clock port      high     row SDC references each port group to its     row timing at SS and FF; early run on the row
      missed the block trees' insertion                        block's clock pin; port registers within
                                                               60 ps of the block clock pin
R6    about 5,400 row port buffers had no place and   high     1.62 um north and 4.59 um south margins fed   row electrical and IR runs (*planned*)
      no power                                                 by the row's M7 straps
R7    a credit limit written 8, 4, 8 left the link    medium   grants while outstanding is below the         link model; bench runs sustained and config
      at 57%; a limit of 12 granted phantom credits            smaller of limit and D; writes outside 1..D
                                                               rejected and counted
R8    a table write while a flit of the group waits   medium   unexpected-branch flits dropped and counted;  join model; bench run config
      at a branch that is no longer expected blocks            writes to a busy entry rejected; flush write;
      that buffer                                              mixed joins counted
R9    a fork toward a tied-off end link hangs the     medium   route logic never sends west from tile 0 or   bench run routing
      west half                                                east from tile 7; empty masks counted
R10   reduction partials ahead of operands from the   medium   per-channel core-side buffers after the        bench run noc (hang watchdog, outcome of
      NoC deadlock a shared ingress FIFO                       ingress FIFO; ordering rule for the chip NoC  the stated rule)
R11   a center clock branch matched by cells tracks   medium   the center's branch matches a tile's wire     flat row timing at SS and FF (*planned*)
      the tiles badly across corners                           length and stages
R12   the tile was sized before the scan swap         medium   tile sized from the area after the scan swap  floorplan check after the scan swap
R13   IR-drop shares favour the wrong level           medium   row 1.9%, blocks 0.5% each                    early row IR run (*planned*)
R14   the cells ceiling is twice the planned count    low      none: the ceiling bounds synthesis variance;  cell counts in the README
                                                               counts are reported against the plan
===== =============================================== ======== ============================================= ===========================================

Second review
-------------

===== =============================================== ======== ============================================= ===========================================
id    failing case                                    severity fix                                           covered by
===== =============================================== ======== ============================================= ===========================================
S1    a group flit right behind a table write on the  high     writes are applied in RC, so every flit that  bench run config
      same port is routed with the old entry                   passes RC after the write sees the new entry
S2    a write held at a busy entry blocks the forward high     writes are never held: a write to a busy      join model; bench run config
      channel and can hang the row                             entry is rejected and counted; a flush write
                                                               drops the group's waiting flits
S3    a fork starves while two unicast streams take   high     one fork reservation per block bars other     bench run review
      its branches' credits in alternate cycles                requesters from its branches' forward credits
S4    noc_rx_tready falls asynchronously into a       high     tready is driven from a noc_clk register;     bench run reset (tready checked against
      running NoC                                              the bridge's internal reset waits until       noc_clk edges)
                                                               tready has been low at an edge
S5    the egress Gray pointer steps by two, so two    high     egress FIFO in even and odd banks, each       bridge checks of single-bit pointer steps
      bits change at once                                      pointer moving by at most one per noc_clk
S6    registers are readable but no read or reply     medium   a read flag in the header and a reply flit on bench run config
      path exists                                              the forward channel toward the NoC, built
                                                               in place of the read in its input buffer
===== =============================================== ======== ============================================= ===========================================
