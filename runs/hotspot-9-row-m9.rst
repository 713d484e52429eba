Hot-spot fix 9: M9 straps of the row
====================================

In the whole run of layout-5 (L5) the row's worst drop lay at mid-height
between the two bump rows, inside u_tile_6 (VDD, 8.18 mV) and u_tile_0 (VSS,
8.96 mV), and every tile and the center read 7.2 to 9.0 mV at that height.
The sign-off command feeds each block's current into the row's grid at the
block's M7 supply pins, and its current file shows where that current goes:
from the M7 pins to the M8 strap of the net at y = 43.0 um, a few um along
M8 to the nearest M9 strap of the net, and then 19 um down or 25 um up that
M9 strap to the feed points of the bumps. Each bump column had three M9
straps of 1.6 um (at x - 6, x and x + 6 um), and M9 has 0.401 ohm a square
in the sign-off command's rules, so the climb in M9 took about 6 of the
8 mV. The M8 and M7 segments read a fraction of that, and the via stacks
carried under 2.2 mA each.

The fix adds one M9 strap of each net halfway between its bump column and
the next column of the other net (at x + 12.5 um) and widens every M9 strap
to 2.0 um, the widest that the deck's M9 width rule allows (``m9_strap_width``
and ``m9_strap_offsets`` in flow/settings.tcl). A first try with seven
straps at a 3 um pitch lost every second strap, because the grid generator
leaves out a strap within about 5 um of another of its net, and the
sign-off command then found no wire under the feed points at x - 6 um. The
feed points stay the nine points of each bump that the specification gives,
so the added strap carries current only through the M8 straps. No bump
moved, and the outline is unchanged.

Run R9 rebuilt the row from its grid stage on the blocks and views of L5,
in a worktree of commit bc7a8e2 with this change, and ran the sign-off
command's power and ir checks alone:

::

   PASS  power        4 of 4 items passed, 78 s
   PASS  ir           2 of 2 items passed, 110 s
   drop/VDD pass 0.97629 % (at most 1.9), 6.83 mV at u_tile_6 (1306.54, 44.685)
   drop/VSS pass 1.1099 % (at most 1.9), 7.77 mV at u_tile_0 (86.652, 44.685)

Before and after
----------------

=========================== ============================== ==============================
figure                      before (L5, whole run)         after (R9, power and ir)
=========================== ============================== ==============================
VDD drop                    1.169%, 8.18 mV                0.976%, 6.83 mV
VSS drop                    1.280%, 8.96 mV                1.110%, 7.77 mV
worst place VDD             u_tile_6 at mid-height         u_tile_6 at mid-height
worst place VSS             u_tile_0 at mid-height         u_tile_0 at mid-height
power (virus)               357.75 mW                      357.75 mW
setup, flow after routing   +24.3 ps                       +24.3 ps
hold, flow after routing    +69.8 ps                       +69.8 ps
setup / hold, sign-off      +24.0 / +24.2 ps               not measured
overflow, router violations 0 / 0                          0 / 0
=========================== ============================== ==============================

The row's power in R9 is the blocks' power from L5's block reports with the
row's own cells, so it equals L5's. R9 ran no timing check of the sign-off
command, and its slack in both modes at SS and FF was not measured. The
flow's figures are those of its routing stage at SS. The worst place stayed
at mid-height, where the blocks' current enters, and it is now 16% (VDD)
and 13% (VSS) lower. The whole run of layout-6 carries the fix, on the
blocks of fixes 6 and 8 and with the row's shared port buffers fixed, and
gave 0.979% (VDD) and 1.113% (VSS) at the same places, with setup +10.6 ps
and hold +24.7 ps from the sign-off command (func SS and func FF, the least
over both modes and every corner) and no overflow or router violation (Whole
run of layout-6). The row's setup is lower than in layout-5 because the
tiles' views changed, not because of the grid.
