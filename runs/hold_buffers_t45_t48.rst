Hold buffers of t45 and t48: the top's clock arrivals
=====================================================

The top's hold buffers rose from 3,782 on t45 to 4,805 on t47 and t48 (t48 is t47 with four cells
swapped in the routed ECO stage). This record traces where the added buffers sit and what in the
clock tree goes with them. It decides no layout: t48 stays the base, and nothing here was changed in
the flow.

What was run
------------

- t45 was laid out again from commit d6202c6 (`make top-final PNR_THREADS=8` in a separate checkout,
  the tile r16 built with it). `make hold-buffers` on that DEF gave the same classes, buffers and areas
  as the recorded t45 (3,782 buffers), so the rebuild is t45. t48 is the layout in the project's
  checkout, and `make hold-buffers` on it gave the recorded 4,805.
- `make clock-arrivals` on each: the flat design of the flat timing check (both netlists, the top's
  SPEF and the tile's for each copy, the functional mode's constraints with the built tree), at FF
  and at SS, with the clock's earliest rising arrival at every register's and memory's clock pin,
  summed up by module (`scripts/clock_arrivals.tcl`, `scripts/clock_arrivals.py`).
  `make clock-arrivals-bad` shows the summary failing on a line without an arrival, a file cut short
  and a missing file.

Where the buffers are
---------------------

From `make hold-buffers` (buffers by class; the classes are those of `scripts/hold_buffers.py`):

==================================  ========  ========
Class                                   t45       t48
==================================  ========  ========
tile boundary                          1,126     1,945
macros                                 2,019     1,985
particle inputs                          480       542
others                                    68       230
scan shift                                69        77
other classes and mixed                   20        26
total                                  3,782     4,805
==================================  ========  ========

The tile boundary class grew by 819 buffers. Its endpoints are nearly the same (468 and 472): they are
the crossbar's registers that take the tiles' outputs (`u_crossbar.force_held` and
`u_crossbar.word_held`). Each such path got more buffers, not more paths.

Clock arrivals
--------------

Mean earliest arrival of the clock at the clock pins, in ps, from `make clock-arrivals`:

===============================  =========  =========  =========  =========
Group                             t45, FF    t48, FF    t45, SS    t48, SS
===============================  =========  =========  =========  =========
tile registers (all four tiles)      187.4      191.6      316.9      323.2
u_crossbar                           213.6      234.4      359.5      388.4
u_bank                               208.6      235.4      352.4      389.8
u_distributor                        208.2      232.8      353.5      387.6
u_drain                              222.5      236.3      370.9      388.0
core groups (``core_mean_ps``)       211.8      234.7      357.3      388.7
offset, core less tiles               24.4       43.0       40.4       65.6
===============================  =========  =========  =========  =========

The core groups are u_arb, u_bank, u_crossbar, u_distributor, u_drain and u_pass_ctrl. The tiles'
registers arrive 4 to 6 ps later on t48, and the top's core registers 23 ps later at FF and 31 ps
later at SS. A path from a tile's register into the crossbar launches on the tile's tree and is
captured on the top's, so its hold requirement grows with the offset: 18.6 ps more at FF on t48.
That is the tile boundary class's growth. The APB registers (u_apb_regs) arrive earlier on t48
(110.2 against 117.1 ps at FF) and are not on these paths.

The top's tree on `clk` reached its sinks with latencies from 185.1 to 416.3 ps on t45 and from
188.7 to 445.2 ps on t48 in the flow's clock tree stage (the range includes the tiles' clock pins,
which the tree balances by the insertion delay of the tile's views). The tree had 4,656 sinks on t45
and 4,682 on t48. What made the tree builder's tree on t48 longer was not traced.

Also seen
---------

In both layouts the read clocks of banks 0 and 7 (`u_bank_0.u_ram.u_macro/rclk`,
`u_bank_7.u_ram.u_macro/rclk`) arrive at about 116 to 120 ps at FF, against 238 to 273 ps for the
other six banks. The sign-off's slack check passes with them on t45 and t48. Why they are early was not
traced.

Open
----

- The larger offset goes with the 819 added buffers of the tile boundary class. A tree whose core
  registers sit closer to the tiles' arrival would need fewer; no setting of the tree was tried here.
- Flat timing's hold is +1.2 ps on t48 against +9.6 ps on t45. Whether its worst hold path moved
  with the offset was not checked.
