t1 to t17: the top routed on the routed tile's views
=====================================================

The top was taken from its floorplan to GDS on the hand-off views of the routed tile
(`make top-final`), with its clock tree from the south pin, the banks' clock pins on the register
tree and the tiles balanced by the insertion delay of their views. Each run changed what the one
before it showed to be the cause.

Pin access to the mirrored row
------------------------------

t1 placed the north row MX exactly on the spine's edge, and the router found no access to any of
the 307 pins of either mirrored copy::

   [ERROR DRT-0073] No access point for u_tile_2/ctl_done (dpd_tile). 614 pins have none
   (dpd_tile/acc_force[0] FS: 2, ...)

t2 turned the row R180 instead and failed the same way. Pin access alone was then run with the
north row moved in 4 nm steps over one M6 pitch (48 positions, on the placed top): the router reached
every pin while an M6 track of the top crossed the pin between 28 and 56 nm from its outer end, and
none otherwise. A lone tile with no cells around it had access everywhere, so the top's own cells
and grid take the other positions. Both rows are now placed by that rule, and the top's M6 straps
moved 0.62 um clear of both pin rows after one of them covered the south row's pins (t7, where
`u_tile_1` lost access in detailed routing).

Congestion along the spine
--------------------------

t5, with a 45.36 um spine, overflowed global routing::

   M6   880046   455407   51.75%   6 / 0 / 35566
   Total 5316150 1543813  29.04%  17 / 15 / 71218
   [INFO GRT-9011] Tightest area (229.1, 134.5) (231.4, 136.8) um: 356% ...; 8.8% of the die is above 100%.

The eight lane buses, the record broadcast and the drain all run along the spine. At 70.2 um (t6)
the first global route came to 0.7% of the die over capacity, at up to 111%. The repair that follows
it in the flow then buffered 31,751 nets with 40,410 buffers, sharpening the edges of long nets into
and over the tiles, and the second global route overflowed 30% of the die (935,930 in all). That
repair is skipped at the top, and timing is repaired after detailed routing instead.

Detailed routing
----------------

==========  ===========================================================  ==========
Run         Change                                                       Violations
==========  ===========================================================  ==========
t8          spine 70.2 um, no repair after global routing                1,160
t8, again   one more call of the router on its own result                1,224
t9          tile pins eight tracks apart and 0.3 um long                 691
t10         rows 2.16 um from the banks' pin sides                       589
t11         the first bank 8 nm west, off the M5 track through its pins  159
t12         the 108 nets named in the violations routed again            174, taken back
t13         tile pins ten tracks apart (tile r5)                         0
==========  ===========================================================  ==========

At t8, 535 violations lay on M6 along the tiles' pin rows, where neighbouring pins were landed on
from one M6 track and broke the end-of-line rules, and about 500 on M4 at the first bank's pin
column. Of the eight banks only the first had an M5 track running through its pins, and the router
took them up on that one column beside the ends of the bank's supply stripes. t11 could not be
extracted (`RCX-0577: 68 faults of the layout`), since shorts remained.

t13 routed clean and reached GDS. With no repair after global routing, its final report missed:

=========  ============  ============
Corner     Setup (clk)   Hold (clk)
=========  ============  ============
SS         -98.2 ps      -65.4 ps
FF         +188.7 ps     -75.3 ps
=========  ============  ============

t14 adds the repair of timing on extracted wires to the route stage, with 5 ps of setup and 8 ps of
hold margin, and closes the ports on the registered reset in both modes (RTL).

t15 to t17
----------

t15 repeated t14 with the test_mode net's repair asked for after routing, and came out the same: the
repair cannot buffer a port's net that crosses a tile with no row under it. Its whole sign-off run is
in signoff_top_t15.rst. t17 carries the fixes that run called for (commit 92fc1b2): each bank on a
clock buffer of its own, M5 straps over the banks, the scan and test ports on the west and east edges,
and 20% of each slew limit kept in hand by the repair after routing. It routed clean and reached GDS::

   slow max_delay   clk        10.15    apb_pclk   720.78
   slow min_delay   clk         8.87    apb_pclk    41.63
   fast min_delay   clk         8.44    apb_pclk     9.80
   max slew         u_tile_1/test_mode   320.00  505.32  -185.32 (VIOLATED), 31 pins in all

test_mode still runs unbuffered from the west edge to the four tiles, whose own designs do not read
it, and to the two reset synchronizers.
