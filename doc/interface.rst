Gannet-DPD interface
====================

This note gives what is seen at the ports and registers of `gannet_dpd`, fully enough to verify the block from its pins. The function, formats and arithmetic are in the specification (*Gannet-DPD specification*, sections "Data formats" and "Force computation"). Where requests can meet on one address or resource, the outcome is given below, or the order is stated to be free.

Ports
-----

=================  =====  ========  =========================================================================
Port               Dir    Clock     Meaning
=================  =====  ========  =========================================================================
clk                in     -         Core clock, 0.9375 ns
rst_n              in     async     Core reset, active low
in_valid           in     clk       An input beat is offered
in_ready           out    clk       The engine takes the beat at this edge
in_data[127:0]     in     clk       A record, or two list words
in_mask[3:0]       in     clk       Tiles that import the record, or the tile that takes the list beat
in_list            in     clk       1 for a list beat
in_last            in     clk       1 on the last record beat of a pass
out_valid          out    clk       An output beat is offered
out_ready          in     clk       The integrator takes the beat at this edge
out_data[255:0]    out    clk       Four force totals, slots 4k to 4k+3
out_last           out    clk       1 on the last beat of a pass
apb_pclk           in     -         APB clock, 100 MHz, asynchronous to clk
apb_presetn        in     async     APB reset, active low
apb_psel           in     apb_pclk  APB select
apb_penable        in     apb_pclk  APB access phase
apb_pwrite         in     apb_pclk  1 for a write
apb_paddr[11:0]    in     apb_pclk  Byte address, bits 1:0 ignored
apb_pwdata[31:0]   in     apb_pclk  Write data
apb_prdata[31:0]   out    apb_pclk  Read data, valid in the access phase
apb_pready         out    apb_pclk  1 when the access completes
apb_pslverr        out    apb_pclk  1 with pready for an unmapped address or a write to a read-only register
scan_en            in     -         Scan shift enable, 0 in functional mode
test_mode          in     -         Test mode, 0 in functional mode
scan_in[39:0]      in     clk       Scan chain inputs (tile t chain c on bit 8t+c, spine 32 to 38, APB 39)
scan_out[39:0]     out    clk       Scan chain outputs
=================  =====  ========  =========================================================================

A transfer on a valid/ready port takes place at a rising edge of `clk` at which valid and ready are both high. Once the source raises valid it holds valid and the beat unchanged until the transfer. `in_ready` and `out_valid` come from registers, gated by the core reset.

Particle input
--------------

A pass is an optional list phase followed by a record phase.

* A list beat has `in_list` = 1. `in_mask` names the tile (one-hot), and `in_data` carries list words 2n (bits 63:0) and 2n+1 (bits 127:64), where n counts that tile's list beats in the pass. `in_last` is 0.
* A record beat has `in_list` = 0. `in_mask` names the importing tiles (any subset, zero included), and bits 127:118 of `in_data` are zero. The beat's slot is its position among the record beats of the pass, from 0.
* `in_last` = 1 marks the last record beat. The next beat belongs to the next pass.

`in_ready` comes from the distributor's two-entry input buffer, so it falls a cycle or two after its cause and stays low for as long as the buffer is full. It is low:

* from the cycle in which a core reset acts until the bank sweep after it is over,
* for a few cycles at the start of each pass, while the three config beats go to the tiles,
* after the beat with `in_last`, until the end-of-records beat has gone and the next pass may start (the previous pass's drain has started),
* when a list beat follows a list beat that named the same tile, since each tile takes at most one list beat every other cycle.

The source must not rely on the length of these stalls, only on the handshake.

List beats to one tile may come back to back. Each is taken and stored, at most one every other cycle.

Force output
------------

After all updates of a pass have reached the banks, the drain sends ceil(N/4) beats for a pass of N records, in slot order, one a cycle while `out_ready` is high. `out_last` marks the last beat. Beat k holds slot 4k+q in bits 64q+62 to 64q (x in the low 21 bits, then y, then z), with bit 64q+63 zero. Slots at and above N in the last beat are zero.

The next pass's list and record beats may be taken while the drain runs. Its output follows its own drain.

Registers
---------

All registers are 32 bits wide, in the `apb_pclk` domain. The APB slave has no wait states: `apb_pready` is 1 in every access phase while the APB domain is out of reset. Unmapped addresses read 0 and give `apb_pslverr` = 1. A write to a read-only register is ignored and gives `apb_pslverr` = 1. Bits above a field read 0 and ignore writes.

========  ============  ======  ============  ===================================================================
Address   Name          Access  Reset         Fields
========  ============  ======  ============  ===================================================================
0x000     COMMIT        RW      0x0000_0000   Bit 0: write 1 to commit the configuration. Reads 1 while a commit is pending.
0x004     STATUS        RO      0x0000_0000   Bits 15:0: error flags of the last drained pass, tile t in bits 4t+3 to 4t
                        (W1C)                 (bit 0 ERR_RECORDS, 1 ERR_PARTNER, 2 ERR_NO_LISTS, 3 ERR_LIST).
                                              Bit 16: record overflow. Sticky and write-one-to-clear in the metal
                                              revision (see below).
0x008     PASSES        RO      0x0000_0000   Bits 15:0: passes drained since the last core reset, modulo 2^16
0x00C     REVISION      RO      see below     Bits 7:4: stepping. Bits 3:0: metal revision.
0x010+4m  REPULSION_m   RW      0x6400_6400   m = 0 to 7. Bits 15:0: repulsion[2m]. Bits 31:16: repulsion[2m+1].
0x030     DISSIPATION   RW      0x67EC_0480   Bits 15:0: gamma. Bits 31:16: sigma.
0x034     SEED          RW      0x0000_0000   Bits 23:0: seed
0x038     STEP_BASE     RW      0x0000_0000   Bits 23:0: step of the first pass after a commit
========  ============  ======  ============  ===================================================================

A commit copies REPULSION, DISSIPATION, SEED and STEP_BASE into holding registers at the write to COMMIT. Writes to the configuration registers after that change only the registers, not the commit in flight. A write of 1 to COMMIT while a commit is pending is ignored.

STATUS and PASSES change only when a status snapshot arrives from the core, which happens at the end of each drain. They read 0 after an APB reset until the next snapshot.

The block ships in three revisions, which software tells apart by REVISION:

========  ========  ==================  ===================================================================
Revision  REVISION  Bank arbitration    STATUS
========  ========  ==================  ===================================================================
Base      0x10      Round robin         Flags of the last drained pass. Read-only: a write is ignored and
                                        gives `apb_pslverr` = 1.
ECO       0x20      Totals first,       As in the base revision.
                    bounded drain
Metal     0x21      As in ECO           Sticky: the flags of every drained pass are ORed in. A write sets no
                                        flag, clears each bit written as 1 and gives no `apb_pslverr`.
========  ========  ==================  ===================================================================

A read returns the value that the register holds in its setup phase. In the metal revision a flag that the core delivers in the access phase of a clearing write stays set, and one delivered earlier is cleared by it. In that revision every drained pass also delivers its own snapshot: the engine does not start the next pass's drain while the last pass's snapshot still waits to enter the crossing, which can delay back-to-back short passes by up to about 60 core cycles each. In the base and ECO revisions a snapshot that waits is replaced by a newer one, so when two drains end within one crossing handshake (about 60 core cycles) STATUS shows only the later pass's flags, while PASSES counts both.

Timing at the ports
-------------------

The budgets are counted from the mean clock arrival at the block's registers.

==================  =====================  ======================
Ports               Input delay (max/min)  Output delay (max/min)
==================  =====================  ======================
in_*                375 ps / 0             375 ps / 0
out_*               469 ps / 0             469 ps / 0
apb_*               4.5 ns / 0             4.5 ns / 0
==================  =====================  ======================

Every port is driven by a BUFx4 cell and loaded with 4 fF in the sign-off constraints.

Resets
------

* `rst_n` is asserted asynchronously and synchronized in both directions. The core reset acts three rising edges after `rst_n` is first sampled low, and ends three edges after `rst_n` is first sampled high. No transfer on the particle input or force output completes from the edge at which the reset acts until the reset has ended (and, for the input, until the sweep of 128 cycles is over).
* Both resets must act at power-on, with both clocks running. After that either may act alone, and a reset whose pin is low at a single edge acts like a longer one.
* `apb_presetn` is treated the same way on `apb_pclk`. `apb_pready` is low from the edge at which the APB reset acts until it ends. An access whose setup phase falls before the last cycle of the reset completes in the first cycle after it with `apb_pslverr` 0: a write is taken and a read returns 0. A snapshot from a drain that ends before an APB reset ends can be lost. Every later one arrives.
* A status snapshot that has not reached the APB domain when the core reset acts can be lost, and one that still waits to enter the crossing always is. STATUS and PASSES then keep their values until the first drain after the reset, which delivers PASSES = 1.
* A beat taken before the core reset acts is lost with the pass that it belonged to. When a core reset acts, the source may withdraw the beat that it offers and withdraws the rest of that pass. A beat offered after the sweep is the first beat of a new pass. The host gives that pass a list phase for every tile, since a core reset invalidates the stored lists.

Arbitration revisions
---------------------

The base and ECO revisions differ in the bank arbiters (*Gannet-DPD specification*, sections "Arbitration" and "Arbitration ECO"), and the metal revision arbitrates as the ECO revision does. REVISION tells them apart. Apart from it and STATUS, only the order in which updates reach the banks differs, and the force totals are the same in all three. What each revision guarantees to a waiting request:

=====================================================  ==========================  ============================================
Contention at one bank                                 Base                        ECO
=====================================================  ==========================  ============================================
Both kinds request in two consecutive cycles           No guarantee between kinds  Each kind is granted in one of the two
Only one total requests, among reactions               Round robin                 Granted when first shown
Only one reaction requests, totals in every cycle      Round robin                 Refused at most once, granted within 3 cycles
All eight lanes request in every cycle, one kind       Refused at most 7 times,    Refused at most 7 times, within 21 cycles
                                                       within 21 cycles
Other patterns                                         No bound                    No bound
=====================================================  ==========================  ============================================

Contention and ordering
-----------------------

==================================================  =======================================================================
Case                                                Outcome
==================================================  =======================================================================
Several lanes request one bank in a cycle           The arbiter grants one lane, by round robin in the base revision and by
                                                    the rule below in the ECO revision. The others retry. The order in
                                                    which updates reach a slot is free, and the total is exact because the
                                                    sums wrap. The grant reaches the tile in the cycle after the request
                                                    in both revisions.
Back-to-back updates to one slot                    Each update is applied exactly once. The second takes the first's sum
                                                    from the bank pipeline.
An i-force total and a reaction meet at one bank    Base: round robin, like any two requests. ECO: the total wins, unless
                                                    a total won that bank in the previous cycle, when the reaction wins.
Totals, or reactions, meet at one bank              Round robin in both revisions. The ECO revision keeps one order for
                                                    both kinds, so a request of one kind can be passed over for as long
                                                    as the other lanes keep a pattern that favours another lane.
Core reset and the arbiters                         The order restarts at lane 0 and the ECO's record of a total's win is
                                                    cleared, so the first contention after a reset goes to the lowest
                                                    total in the ECO revision and the lowest lane in the base.
List beats back to back to one tile                 All are stored. The second waits a cycle at the input.
Commit written during a pass                        It takes effect at the start of the next pass that begins after the core
                                                    sees the request, never between the config beats of one pass. A commit
                                                    whose write to COMMIT completes at least two core cycles before the
                                                    first input beat of a pass is taken applies to that pass, one whose
                                                    write completes after that beat applies to the next pass, and one in
                                                    between may apply to either. After an APB reset, a write that
                                                    completes in one of the first three cycles counts here as completing
                                                    in the fourth.
Second commit while one is pending                  Ignored. COMMIT reads 1 until the first completes.
APB reset while a commit is pending                 The core's configuration is either unchanged or the committed one, never
                                                    the defaults or a mixture. Which of the two is free.
Core reset while a commit is pending                The next pass takes the pending commit, from its step base. A core
                                                    reset that acts within three core cycles after COMMIT falls to 0 can
                                                    also keep that commit for the next pass. A commit written after it
                                                    applies once, to the first pass that starts after the core sees it.
Core reset in mid-traffic                           Beats taken before the reset acts are lost. The engine returns to idle,
                                                    clears the banks and the stored lists, and uses the default
                                                    configuration until the next commit. APB registers are unchanged.
APB reset in mid-traffic                            The current and later passes run on. APB registers return to their
                                                    defaults. The core's configuration is unchanged.
Access in the first cycle after a reset ends        Taken normally: `in_ready` rises when the sweep is over, and
                                                    `apb_pready` in the first access phase after the APB reset ends.
More than 256 records for one tile                  The tile stores the first 256 and flags ERR_RECORDS.
More than 1,024 record beats in a pass              Beats past 1,024 are taken and dropped, and STATUS bit 16 is set. The
                                                    drain sends 256 beats.
A partner beyond the tile's received records        The pair is dropped and flags ERR_PARTNER, once the end of the record
                                                    phase is known, even if the tile imported none of the last beats.
A replay with no stored lists                       The tile issues nothing and flags ERR_NO_LISTS. Its slots receive no
                                                    updates from it.
Lists longer than the list memory                   Words past 255, and the partners in them, are dropped with ERR_LIST.
==================================================  =======================================================================
