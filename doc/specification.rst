Gannet-DPD specification
========================

Gannet-DPD computes the pairwise forces of one dissipative particle dynamics (DPD) step for one engine of the simulation accelerator. A pass loads up to 1,024 particle records, replays the stored neighbor lists in four tiles, sends every reaction force and every i-force total through an eight-input crossbar into eight accumulator banks, and then drains the force totals in slot order. The design is ASAP7, with the core clock at 1,066.7 MHz (0.9375 ns), met at SS, 0.63 V, 100 C.

The block contains four hardened `dpd_tile` partitions (`u_tile_0` to `u_tile_3`) and the `gannet_dpd` top with its own logic and eight SRAM banks. The number of pair pipelines per tile is the parameter `PIPES_PER_TILE` (the tile's `PIPES`), planned at 2 and accepted from 1 to 3. All figures below are for 2.

The ports, registers and the outcome of every contention are given in the interface document (*Gannet-DPD interface*). The bit-exact reference model is `model/dpd_model.py`.

Normal operation
----------------

A pass on the particle input has an optional list phase followed by a record phase.

* List beats (`in_list` = 1) carry two 64-bit list words each, for the tile that `in_mask` names. A list phase replaces all stored lists of the tiles it names. A pass without list beats for a tile replays the lists stored for that tile.
* Record beats (`in_list` = 0) carry one particle record each, and `in_mask` names the tiles that import it. `in_last` marks the last record beat of the pass. Records come in cell order, the order in which the lists were built.

The distributor numbers the record beats of a pass from 0 (the slot), writes the slot into the record, and broadcasts it to the importing tiles. Each tile stores its records in arrival order, so a tile's local record number is the order in which it received the record (0 to 255).

For each local record i with a nonzero partner count, the tile's replay controller reads record i, then issues its pairs (i, j), one to each pair pipeline per cycle. A pipeline computes the force on i from j. The reaction force, the negated force, goes to the slot of j through the crossbar. The i-force accumulator sums the forces on i and sends the total to the slot of i once all pairs of i have left the pipelines. Every pair inside the cutoff therefore updates two slots, and every replayed i updates its own slot once, even when none of its pairs is inside the cutoff.

Each slot s is held in bank s mod 8 at address s div 8. The banks add each update to the slot with a wrapping 21-bit sum per component, so every order of updates gives the same result. When every tile has finished and the bank pipelines are empty, the drain reads the banks in slot order and sends four force totals per output beat, writing zero behind each read.

Data formats
------------

Record (128 bits, one input beat)

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
17:0       x         Position, unsigned, unit rc/1024
35:18      y         Position
53:36      z         Position
67:54      vx        Velocity, two's complement, unit 2^-10 rc per time unit
81:68      vy        Velocity
95:82      vz        Velocity
97:96      type      Bead type, 0 to 3
117:98     id        Particle ID, 20 bits
127:118    slot      Zero on input. The distributor writes the slot here.
=========  ========  ==========================================================

Position differences are taken modulo 2^18, so the box is periodic with a side of 256 rc.

Force (63 bits): x in bits 20:0, y in bits 41:21, z in bits 62:42, each a 21-bit two's complement value in units of 2^-10 of the DPD force unit. Sums wrap modulo 2^21.

Output beat (256 bits): beat k carries slots 4k to 4k+3. Slot 4k+q occupies bits 64q+62 to 64q, and bit 64q+63 is zero. A pass of N records sends ceil(N/4) beats, and `out_last` marks the last. Slots from N up to the end of the last beat read zero.

List memory of a tile (256 words of 64 bits):

* Words 0 to 21 hold the 5-bit partner counts of the 256 local records, twelve to a word. The count of record i is in word i div 12, bits 5(i mod 12)+4 to 5(i mod 12). Bits 63:60 of words 0 to 20 and bits 63:20 of word 21 are unused.
* Words 22 to 255 hold the partner indices (8-bit local record numbers), eight to a word, in order of i. Partner k of the whole list (counting from 0 over all records in order of i) is in word 22 + k div 8, bits 8(k mod 8)+7 to 8(k mod 8).
* The memory holds up to 1,872 partners against the average 1,536 of the target pass. A list phase must write at least words 0 to 21. Partners that would lie past word 255 are dropped and flagged.

A list beat carries word 2n in `in_data[63:0]` and word 2n+1 in `in_data[127:64]`, where n counts the list beats for that tile from 0 in the pass.

Lists are half lists: each pair appears once, in the list of one of its two records, and its force is applied to both records.

Configuration
-------------

===============  =======  =========================================================  ==========
Parameter        Bits     Meaning                                                    Default
===============  =======  =========================================================  ==========
repulsion[k]     16 each  a for bead types (ti, tj), k = 4 ti + tj, force units      25600 (25)
gamma            16       Dissipative coefficient, Q8.8                              1152 (4.5)
sigma            16       Random coefficient, force units, includes sqrt(3/dt)       26604
seed             24       Noise seed                                                 0
step             24       Step number of the pass                                    0
===============  =======  =========================================================  ==========

The repulsion table is indexed by the bead types of i and j in that order. Software writes a symmetric table.

The distributor sends the configuration to all four tiles as three config beats at the start of every pass:

* Beat 0: repulsion[k] in bits 16k+15 to 16k for k = 0 to 7.
* Beat 1: repulsion[8+k] in bits 16k+15 to 16k for k = 0 to 7.
* Beat 2: gamma in bits 15:0, sigma in bits 31:16, seed in bits 55:32, step in bits 79:56, zero above.

The core holds the step counter. A commit loads it from the step base register. It is sent in beat 2 of each pass and then incremented by one, modulo 2^24.

Force computation
-----------------

A pipeline computes the force on i from j with integer arithmetic. In the formulas, `>>` is a right shift of a nonnegative value and `>>>` an arithmetic right shift of a signed value (both round toward minus infinity), and `sat16(v)` limits v to the range -32768 to 32767. Every product is exact.

Cutoff

* d_c = (pos_i,c - pos_j,c) mod 2^18, read as an 18-bit two's complement value, for c = x, y, z.
* The pair is inside the cutoff when every d_c lies in -1023 to 1023 and s = d_x^2 + d_y^2 + d_z^2 satisfies 0 < s < 2^20. Other pairs leave the pipeline as bubbles and update nothing.

Inverse distance, by table and one Newton step

* e is the largest integer from 0 to 9 for which m = s * 4^e < 2^20. Then 2^18 <= m < 2^20.
* t = m >> 14 (16 to 63), and y0 = table[t], where table[t] = floor(2^14 * sqrt(64 / (t + 0.5)) + 0.5). The table is generated by `model/dpd_tables.py`.
* m16 = m >> 4.
* p = (y0 * y0) >> 15; q = (m16 * p) >> 15; h = 3 * 2^14 - q; y1 = (y0 * h) >> 15.
* y1 approximates 2^14 / sqrt(m / 2^20), so 1/r = y1 * 2^(e-24) per position unit.

Weight and unit vector

* rq = (m16 * y1) >> (14 + e), the distance r/rc in Q0.16.
* w = 65536 - rq, limited to the range 0 to 65535 (the weight 1 - r/rc in Q0.16).
* u_c = sat16((d_c * y1) >>> (9 - e)), the unit vector from j to i in Q1.15.

Noise

* lo = min(id_i, id_j), hi = max(id_i, id_j).
* a = lo XOR seed; b = hi XOR step (24-bit words, the IDs zero-extended).
* Four rounds, with rotations K = 5, 11, 17, 7: a = (a + b) mod 2^24, then b = rotl24(b, K[r]) XOR a.
* theta = bits 23:8 of the final b, read as a 16-bit two's complement value (Q0.15, uniform on -1 to 1).
* The hash is symmetric in i and j by construction.

Force magnitude

* dv_c = vel_i,c - vel_j,c (15-bit signed).
* rv = sat16((u_x * dv_x + u_y * dv_y + u_z * dv_z) >>> 15), the relative velocity along the unit vector.
* c = (repulsion[4 ti + tj] * w) >> 16.
* w2 = (w * w) >> 16; g = (gamma * w2) >> 16; dterm = (g * rv) >>> 8.
* sw = (sigma * w) >> 16; rterm = (sw * theta) >>> 15.
* f = sat16(c - dterm + rterm).

Force vector

* F_c = (f * u_c) >>> 15, sign-extended to 21 bits. This is the force on i.
* The reaction on j is -F_c modulo 2^21.

These are the Groot-Warren conservative, dissipative and random terms, a w r̂ - gamma w^2 (r̂ . v) r̂ + sigma w theta r̂, with the time step folded into sigma.

Tiles and replay
----------------

Tile input. The tile registers the broadcast at its port. A record beat is written to every record macro at the tile's next local index. A tile that has received 256 records of a pass drops later ones and flags `ERR_RECORDS`. A list beat writes its first word to the list macro and holds the second for the next cycle. The first list beat of a pass to a tile restarts the list at word 0 and marks the tile's lists valid. Words past 255 are dropped and flag `ERR_LIST`. The config beats load the tile's configuration registers. Config beat 0 of a pass also clears the tile's record count.

Replay. Replay starts once `ctl_start` is high and the tile has received a record beat or the end-of-records beat of the pass, so the list phase is over. The controller walks i from 0 to 255, skipping records with a zero count. For each i it reads record i from the record macros (one cycle), then issues two pairs a cycle: partner 2n of i to pipeline 0 and partner 2n+1 to pipeline 1, with pipeline 1 idle in the last cycle of an odd count. A pair waits until both its records have been received. A record write takes the record macros' port first, and replay loses that cycle.

After the end-of-records beat, a pair whose i or j is at or above the tile's received count is dropped and flags `ERR_PARTNER`. An i at or above the received count sends no total. A pass that finds no stored lists in the tile (none since the core reset) issues nothing and flags `ERR_NO_LISTS`.

Queues. The controller issues only when each lane's queue has room for every entry that can still land in it: the pairs in its pipeline and the i-force totals that can still be sent to it. The pipelines therefore never stall. The i-force accumulator sends totals to the two lanes in turn.

Lanes. Each lane keeps up to three requests in three holding registers and presents them in rotation, register n in the cycles whose number is n mod 3, from a flop at the tile port. A request that lost is presented again three cycles later, once its registered grant is known. A request is never presented while its grant is pending. No grant can be given twice. When all eight lanes request one bank in every cycle, the winners step through the lanes one a cycle, and since three and eight share no factor, a lane's registers take turns at winning that bank (see Arbitration below for the bounds).

The tile raises `ctl_done` once the pass's end-of-records beat has arrived, every pair has been issued and has left the pipelines, the queues are empty and the last registered grant has come back. It lowers `ctl_done` after `ctl_start` falls. `ctl_error` is valid while `ctl_done` is high and gives the pass's error flags.

Crossbar and banks
------------------

Each lane presents at most one request a cycle, with `acc_total` set for an i-force total. Each bank arbiter decodes `slot[2:0]`, picks one requesting lane by the rule of its revision (below) and registers the winner. The crossbar registers every lane's slot and force at the same edge, and the winner's are selected behind those registers, which keeps the wide select off the request-to-grant path. The eight arbiters' grants for a lane are ORed and registered in the spine, and the grant reaches the tile pin in the next cycle.

Each bank accepts one update a cycle. Its pipeline reads the slot, adds the force and writes the sum two cycles after the capture. A later update to the same slot takes the sum from the pipeline registers, so back-to-back updates to one slot are exact and the macro's read-during-write value is never used.

Arbitration
-----------

Two revisions of the bank arbiter ship. The base is the frozen RTL. The ECO revision is a patch on it for the integrator's second stepping, which needs totals to drain ahead of reactions. Both revisions give the grant in the cycle of the request, from the same registered request at the tile port, so in both the grant reaches the requesting tile no later than the cycle after its request. The force totals are the same in both, because the banks' sums wrap and every order of updates gives the same result.

Round robin. Both revisions keep the order of the eight lanes in 28 pairwise registers `leads[l][k]` (l < k, set when lane l comes ahead of lane k). After a grant to lane w the order starts at lane w+1 and ends at w. The order changes only in cycles with a request, and one order serves both kinds of request.

Base revision. The first requesting lane in the order is granted, whatever the kind of its request.

ECO revision. One more register, `total_won`, is set when a total was granted at the bank in the previous cycle. The requests of the preferred kind (totals when `total_won` is 0, reactions when it is 1) are the eligible ones if any is present, and otherwise every request is eligible. The first eligible lane in the order is granted.

==============================  ===========  ===============================================  ==================
Requests at the bank            total_won    Granted                                          total_won next
==============================  ===========  ===============================================  ==================
None                            0 or 1       Nothing                                          0
Totals only                     0 or 1       The first total in the order                     1
Reactions only                  0 or 1       The first reaction in the order                  0
Totals and reactions            0            The first total in the order                     1
Totals and reactions            1            The first reaction in the order                  0
==============================  ===========  ===============================================  ==================

In the base, a total and a reaction are ordered by the round robin alone, and so are several requests of one kind in both revisions.

Reset. A core reset clears `total_won`, `win_valid` and `win_lane`, and restores the order 0, 1, ..., 7 (every `leads[l][k]` set). The first contention after a reset therefore goes to the lowest lane among the totals in the ECO revision and among all requests in the base. No lane requests while the reset acts.

How long a request waits. A lane shows each holding register once in three cycles and shows a refused request again three cycles later, so a waiting request takes part in every third cycle only. We derived the following bounds, and the reference model's tests check each of them on the lane model.

* Between the kinds (ECO). In any two consecutive cycles in which both kinds request a bank, each kind is granted once. With `total_won` at 0 the first goes to a total and sets it, and with `total_won` at 1 the first goes to a reaction and clears it.
* A total that is shown to its bank when no other total requests that bank, in that cycle or the cycle before (ECO), is granted at once. `total_won` can be 1 only after a total won in the cycle before, and no total requested the bank then.
* A reaction that is the only reaction requesting its bank, while totals request it in every cycle (ECO), is refused at most once and granted within three cycles of its first showing. A refusal in cycle c means a total won in c. In c+1 and c+2 only totals request, so totals win both, and `total_won` is 1 in c+3, when the reaction is shown again.
* All eight lanes requesting one bank in every cycle (base). The winners step through the lanes one a cycle, so a lane wins once in eight cycles, and a request waits at most seven of its showings, 21 cycles after the first.

Outside these cases no bound holds, in either revision:

* A reaction is refused at every showing if the totals at its bank leave the cycle before each showing free. Lane 0 showing totals to the bank from two registers and another bank from its third refuses lane 5's lone reaction for good in the ECO revision.
* Requests of one kind have no bound among themselves in the ECO revision, because the order is shared. After each win of a total, the reactions start again at the lane after it. With lane 0 sending totals and lanes 1 and 2 reactions to one bank in every cycle, the grants go 0, 1, 0, 1 and lane 2 is never granted (the base gives 0, 1, 2). With random kinds and all eight lanes at one bank, the arbitration case of the ECO revision holds a request refused 61 times where the base case holds at most ten.
* In the base, six lanes that request a bank in every cycle and a seventh that requests it in one turn of three starve the seventh after its first win, because the winners repeat every six cycles. The ECO revision behaves the same when all requests are of one kind.

These long waits last only while the other lanes keep the same pattern. A bank with a request grants one in every cycle, so a pass, which holds a finite number of updates, always completes. The waits lengthen a pass and never change its result.

Pass control
------------

The pass controller sequences load, replay and drain with a four-phase handshake to the tiles.

1. The distributor starts a pass when `in_valid` is high, the core is out of reset and its bank sweep is over, and the previous pass's drain has started. It first takes a pending commit, then sends the three config beats to all tiles, and then accepts input beats.
2. `ctl_start` rises once the pass has started, the previous pass's drain has finished and every `ctl_done` is low.
3. After the beat with `in_last`, the distributor sends one end-of-records beat (`rec_kind` = 3) to all four tiles. The next pass may then start once this pass's drain has started.
4. When every `ctl_done` is high and every bank pipeline is empty, `ctl_start` falls and the drain starts.
5. The drain sends ceil(N/4) beats. When it ends, the pass's status goes to the APB side, and the banks are clear for the next pass.

The next pass's records load into the tiles while the drain runs, but its replay waits for `ctl_start`.

Configuration, commit and status
--------------------------------

`dpd_apb_regs` holds the configuration registers, the step base and the status in the `apb_pclk` domain. Software writes the registers and then writes COMMIT. The APB side copies the registers into commit holding registers and raises the commit request. The holding registers are not reset by the APB reset, and they change only while no commit is pending at the APB side.

The core takes a request that it has not acknowledged only at the start of a pass, before the config beats. It copies the holding registers into its own configuration, keeps the step base beside it, loads the step counter from it, and acknowledges. A commit therefore applies from the next pass and never between the config beats of one. The APB side lowers the request when it sees the acknowledge, and the core lowers the acknowledge when it sees the request low.

Resets meet the handshake in three places.

* After an APB reset the APB side counts the acknowledge only once a sample of it taken at least one APB cycle after the reset is low. The core may still hold the acknowledge for a commit taken before the reset, and it can raise it until it sees the request low, up to three core cycles after the reset clears the request, so such an acknowledge can still be in the synchronizer when a short reset ends. Three core cycles are well inside one APB cycle at the specified clocks. A commit written before the APB side is armed waits and then raises the request.
* A core reset that meets a commit's handshake keeps that commit. The core's configuration registers have no reset: a core reset marks the defaults due, and the next pass loads them at its start unless it takes a commit. In the first cycle of the reset the core reads its acknowledge and, through a synchronizer of its own, the APB side's copy of it. If either is high, COMMIT may still read 1, and the next pass takes that commit again: the configuration registers still hold it, and the step counter restarts from the kept step base. This retake reads no holding register. If the acknowledge was still high, the core holds it until that pass, so COMMIT reads 1 until then and no new commit can load the holding registers. If it had already fallen, COMMIT has fallen or falls within three core cycles of the reset, and a new commit may follow: a pass that starts after the core sees its request takes it, and an earlier one takes the kept commit. The core copies the holding registers only on a synchronized request that it has not acknowledged, so every commit is copied once.
* The APB reset reaches the core's side through another synchronizer and ends such a commit, so the next pass loads the defaults. It also gives the core's side of the handshake its first value, so both resets must act at power-on.

At the end of every drain the core sends a status snapshot to the APB side by a second four-phase handshake: the error flags of each tile, the record overflow flag of the distributor, and the count of finished passes. A handshake takes about 60 core cycles (two synchronizer stages each way on either clock). A snapshot that comes while a handshake runs waits in `dpd_cdc` for the next one. While the APB reset acts, the APB side still acknowledges each snapshot, so drains go on, but it loads none until it has seen the request low after the reset.

Revisions and STATUS (release 1.3). REVISION (0x00C) is read-only: bits 7:4 give the stepping and bits 3:0 the metal revision. Each bit is taken from its own TIEHI and TIELO pair in `dpd_revision_code`, beside `dpd_apb_regs`, so that a change of wiring alone can flip any bit. The base revision reads 0x10, the ECO revision 0x20 (the ECO rewires bits 4 and 5) and the metal revision 0x21. The revisions differ in STATUS as follows:

* Base and ECO. STATUS holds the last delivered snapshot's flags and is read-only. The waiting snapshot is the newest one, so when two drains end within one handshake the earlier pass's flags are never shown. Back-to-back passes of a few records can end their drains less than one handshake apart.
* Metal. STATUS is sticky: each delivered snapshot's flags are ORed in, and a write clears each bit written as 1 without `apb_pslverr`. The next state of a bit is its value with the write's clear applied, ORed with the arriving flag. A read returns the value that the register holds in its setup phase, and a write clears in its access phase. A flag that the core delivers in the access phase of a clearing write therefore stays set, and one delivered earlier is cleared by it. The pass controller starts no drain while a snapshot waits, so no snapshot is ever replaced. This costs a back-to-back short pass at most one handshake, and a pass of the workload nothing, since its drain starts about 2,000 cycles after the last one ended. Accumulating the waiting flags instead would have needed 17 more flops in the core domain; the held drain needs one AND term on the drain start.

A core reset clears the waiting snapshot and the handshake's core side. A snapshot that has not reached the APB side by then is lost, and STATUS and PASSES keep their values until the first drain after the reset.

Clocks, resets and test
-----------------------

Clocks

* `clk`, the core clock, 0.9375 ns. One tree from the `clk` pin on the south edge, rooted at the centre of the spine. Each tile's `clk` pin is at the middle of its port edge, so the four tile branches match by symmetry. The bank macros' clock pins are on the register tree.
* `apb_pclk`, 100 MHz, asynchronous to `clk`. It clocks only `dpd_apb_regs` and the APB side of `dpd_cdc`.

Resets. `rst_n` (core) and `apb_presetn` (APB) are active low and may be asserted at any time. Each passes through `dpd_reset_sync`, which synchronizes both its assertion and its release and drives the domain's synchronous reset from a register. That same register closes the domain's ports, so a port closes before the clock edge that resets the logic behind it. A reset acts three rising edges of its clock after its pin is first sampled low, and releases three edges after the pin is first sampled high.

* A core reset alone returns the core and the tiles to idle, invalidates the stored lists, restores the default configuration in the core until the next commit (unless the reset meets a commit's handshake, above), and sweeps all banks to zero (128 cycles) before `in_ready` rises. `in_ready` and `out_valid` are low from the cycle in which the reset acts until the sweep is over. APB registers keep their values, and a commit request that is still pending is taken by the next pass.
* An APB reset alone restores the APB register defaults, clears the commit request and the status, and never changes the core's configuration. `apb_pready` is low while the APB reset acts. A read whose setup phase falls in the last cycle of the reset returns the value that the register holds after it.
* Each tile registers its reset at its port like any other input, so in the functional mode the tiles take the core reset from the synchronizer's second stage, one cycle ahead of the top's logic. Both levels then reset in the same cycles, and a reset whose pin is low at a single edge returns the engine to idle like a longer one.

Functional flops have synchronous resets, because no ASAP7 scan flop has an asynchronous one. The commit holding registers, the core's configuration registers and the APB side's status acknowledge have none. The synchronizers' first stages are unscanned. Every clock-gate enable is forced on while its domain is in reset, so the synchronous reset reaches the flops behind a gate.

Test. Full scan, both domains, no chain mixes clocks. Eight chains per tile, seven chains for the spine's core-domain flops and one for the APB domain (`scan_in[39:0]`, `scan_out[39:0]`; tile t chain c on bit 8t+c, spine on bits 32 to 38, APB on bit 39). In the `shift` mode every clock runs at 10 ns with `scan_en` = 1 and `test_mode` = 1. Clock gates take `scan_en` as their test enable, and `test_mode` bypasses the reset synchronizers for the logic. The ports (`in_ready`, `out_valid`, `apb_pready`, `apb_pslverr`) are closed by the synchronizers' registered output in both modes, so no path runs from a reset pin to an output port in scan shift. Clock gates sit on each pair pipeline, each bank pipeline, the drain and each tile memory, and synthesis adds one for every set of 8 or more tile register bits that share an enable (release 1.2). At the top, `scan_in`, `scan_en` and `test_mode` stand on the west edge and `scan_out` on the east edge, beside the spine: from the south edge their nets crossed a tile's height with no row for a buffer (run t15).

Errors
------

Errors never stop a pass. The pass completes with the faulty part dropped, and the flags show in the status.

===============  =====================================================================  =================================
Flag             Cause                                                                  Effect
===============  =====================================================================  =================================
ERR_RECORDS      More than 256 records for one tile in a pass                           Later records are not stored
ERR_PARTNER      After end-of-records, a pair names a record at or above the count      The pair is dropped
ERR_NO_LISTS     A pass replays a tile that has no stored lists                         The tile issues nothing
ERR_LIST         List words past word 255, or partners that would lie past it           Those words or pairs are dropped
Record overflow  More than 1,024 record beats in a pass                                 Later beats are accepted and dropped
===============  =====================================================================  =================================

A pair that meets the causes of both ERR_LIST and ERR_PARTNER flags both.

Units
-----

Tile (`dpd_tile`)

* `dpd_tile_input` registers the broadcast, writes records and list words, holds the configuration and counts the records.
* `dpd_replay_ctrl` walks the count table, reads the records, issues pairs and holds the queue credits.
* `dpd_pair_pipe` (one per pipeline, each beside its own `dpd_sram_256x128`) computes the force of a pair, with `dpd_pair_hash` for theta and `dpd_rsqrt` for the inverse distance.
* `dpd_iforce_acc` sums the forces on i and queues the totals.
* `dpd_req_queue` (one per lane) is the lane's queue with the three-register retry.

Top (`gannet_dpd`)

* `dpd_distributor` registers the input, numbers the slots, inserts the config and end-of-records beats, and stalls list beats.
* `dpd_pass_ctrl` sequences load, replay and drain, and sweeps the banks after a core reset.
* `dpd_apb_regs` and `dpd_cdc` hold the registers and carry commit and status across the clocks.
* `dpd_crossbar` routes the eight lanes to the eight `dpd_bank_arbiter` instances and returns the grants.
* `dpd_bank` (eight) holds one `dpd_sram_128x64_2clk` and its read-add-write pipeline.
* `dpd_drain` reads four banks a cycle, sends one output beat a cycle and writes zero behind each read.

Common wrappers: `dpd_sram_256x128`, `dpd_sram_256x64` and `dpd_sram_128x64_2clk` around `fakeram_256x128`, `fakeram_256x64` and `fakeregfile_128x64` (both clocks of the last on `clk`), `dpd_clock_gate` around the ICG cell, `dpd_sync` and `dpd_reset_sync`. The kit's models of the two fakerams serve as they are. The kit's model of fakeregfile_128x64 has pins that do not match its LEF, so the project's own model (`rtl/models/dpd_fakeregfile_128x64_model.v`) stands for that macro.

Floorplan
---------

Release 1.1 lays out the same netlists as release 1.0 on smaller outlines. Release 1.0's tile was 174.258 x 134.46 um (23,431 um2), laid out at 50% starting utilization from the first synthesis's 7,885 um2 of cells and 3,511 um2 of macros (two 16.72 x 84 um record macros and one 16.72 x 42 um list macro; an earlier figure of 3,440 um2 was wrong). Routed (run r7) it held about 7,150 um2 of cells, 47% of its 22,769 um2 core, and its top was 370.548 x 344.7 um (127,728 um2).

Tile, release 1.1: 152.01 x 116.91 um (1.30:1, 17,772 um2), core 149.85 x 114.75 um (2,775 sites by 425 rows, 17,195 um2). The outline is derived as follows:

* Utilization. At least 60% of the core for cells and macros means a core of at most (7,150 + 3,511) / 0.60 = 17,768 um2 at r7's cell area. The placed tile holds about 7,025 um2 of cells (run r8, 61.4% at detailed placement), since shorter wires need fewer and smaller buffers.
* Port edge. Every port is on the north edge, on M5, at least ten M5 tracks (0.48 um) apart, the clock pin included, so that the top can land on each from M6 without end-of-line conflicts with its neighbours. The placed pins are 0.084 um long (the pin placer does not take the 0.3 um asked for), and the top lands on each from the one M6 track across its middle. The 309 pins need 147.84 um, which sets the die's width at no less than about 150 um, and 152.01 um leaves 0.72 um at the west end and 2.95 um at the east end (run r9). The clock pin is at the middle, with the placer's slots within ten tracks of it excluded. The 152 lane ports (`acc_*`) fill the 80 um within 40 um of the middle (79.7 um, with 14 other pins among them), and the other 143 pins stand on either side. At 1.3:1 the width sets the height at 116.91 um.
* Macros. The two record macros stand flush with the west and east core edges at the south, pins facing inward (the west one MY), and take 84 of the core's 114.75 um of height. The list macro stands flush with the south edge at the centre, with the replay controller beside it. Each pipeline sits in its macro's half and flows north toward the ports; the i-force accumulator and the request queues sit at the middle of the port edge.
* M6 band. A band along the port edge, from 0.5 um below two thirds of the height (y = 77.44 um) to the edge, 39.47 um deep, holds no tile shape, straps included. The abstract leaves it open for the top's record broadcast and force drain, and the top keeps a third of the tile's M6 tracks. Signals route M1 to M6.
* Supply. M1 and M2 rails, M5 straps 0.6 um wide every 2.7 um, and M6 straps outside the band, which are the supply pins; their count follows the band (`flow/dpd_tile/pdn.tcl`). The same power flows in 24% less area, so the current density rises by 1.32 times. The last M6 pair ends at y = 72.3 um, so the M5 straps carry the supply alone over the top 43.5 um of the core, against 44.9 um in release 1.0, and the drop scales with that length squared (0.94 times). This estimate (about 1.25 times release 1.0's 0.82% on VSS) did not hold: the sign-off of the routed tile gave 0.54% on both rails (run r8), since release 1.0's drop was not all in the band. The runs table gives the figure of each layout.
* Congestion. At 61% the tile's global route used 34.4% of its resources, its tightest area was at 97% of what detailed routing can fill, no part of the die was above 100%, and detailed routing left no violation (runs r8 and r9).

Top, release 1.1: 326.052 x 309.69 um (100,975 um2), from the tile's outline, the 12 um channels and a spine of 70.2 um. Every place that depends on the tile is computed from its abstract by the floorplan scripts, none is a constant fitted to one tile:

* Width: 2 x 152.01 um of tiles, an 11.664 um channel between the two tiles of a row and 5.184 um to the west and east edges. Height: the south row at the first y at or above 2.7 um where an M6 track of the top crosses the middle of its pins (2.7 um on this tile), the tile, the spine, the north row at the first y at or above the spine's top edge where an M6 track crosses the middle of its mirrored pins (52 nm above it on this tile), the tile, and 2.7 um; 309.548 um, rounded up to whole rows in the core. Release 1.0 placed the south row at a fixed 2.686 um, fitted to a tile 134.46 um tall; on a tile 119.07 um tall it would have left the track 12 nm from the pins' outer end, where the router reached no pin (run t1). The router reached every pin while the track lay 28 to 56 nm from that end, and none otherwise.
* Two rows of two tiles. The south row is R0 with its ports facing north, the north row is MX with its ports facing south, and the spine between the rows is 70.2 um tall. A spine of 45.36 um overflowed global routing by up to 356% (run t5), since the eight lane buses, the record broadcast and the drain all run along it; its horizontal demand does not shrink with the tile, so the spine keeps its height, and its global route shows whether it overflows.
* The side pins (particle input west, force output east, scan and test pins beside them) spread over the spine and the two tile bands beside it. The band's depth is read from the tile's abstract (the top of its highest M6 blockage).
* The eight bank macros stand in the middle of the spine in four facing pairs, with each pair's pipelines and arbiters in the channel between them. Rows keep 2.16 um from the banks' pin sides. A bank whose pins an M5 track crosses moves away from its channel until none does: on the release 1.1 top three unmirrored banks had a track through their pins, which release 1.0's places had missed by chance, and the router left 767 violations there (run t24). Since release 1.3 the strip must also lie clear of the tracks' 24 nm wires, midway between two of them: on t38 a track's wire lapped 10 nm over the pins of banks 6 and 7 and the router left 28 violations there, which t37 on the same places had not.
* The distributor is at the west end of the spine, beside the input pins. The drain and output register are at the east end. The APB registers sit at the mouth of the south channel, which carries the APB and clock wires.
* Signals route M1 to M7. M7 straps run over the whole die in pairs every 5.4 um and tie the tiles' M6 straps to the spine's grid. At 10.8 um, on the narrower die's 30 M7 pin shapes a rail, a south tile's VSS dropped 2.19% against the top's 2.0% (run t27); at 5.4 um the top reads 1.19% and 1.20% (run t29), and M7 carries 5% of the global route's demand. The spine's M6 strap pairs keep clear of both rows of tile pins, whose landing tracks run across them: their offset in the 5.4 um pitch is the middle of the widest gap that the two rows of pins leave (2.12 um, 2.25 um clear of the pins, on this tile; release 1.0's fitted 1.82 um left 0.62 um). Static drop is shared as 1.0% in the tile and 2.0% in the top.
* Spare cells: one group of 16 gates and 2 flops beside each bank arbiter, as in release 1.0, for the arbitration ECO and its budget of 300 top cells. Release 1.3 adds the islands below.

Spare cells, release 1.3. Both levels carry spare cells so that a functional fix after the masks can be made in the metal layers alone. They are made by the flow after the first global placement and before the chains are stitched (`flow/common/spares.tcl`, `flow/gannet_dpd/spares.tcl`), so every spare flop is in a scan chain from the start, with D tied low. Spare gates take their inputs from their island's TIELO, whose output keeps every gate's output defined, and are dont-touch; the flops stay free for the tree builder. The flow lists every spare with its master, place and, for a flop, its clock net, gate, enable and chain position (`3_spares.tsv` after placement, `6_spares.tsv` in the final report).

* General island: 2 NAND2, 2 NOR2, 2 AOI21, 2 OAI21, an XOR2, 2 inverters, a buffer, 2 scan flops, a TIEHI left free as a source of logic 1, and the TIELO; 16 cells. A fix of one register bit takes two to four gates, so an island serves a small change in the registers around it.
* Spacing. A metal change cannot resize its spares, so their wires must stay short for x1 drives: every register should have an island within about 30 um. The islands therefore stand on a grid of about 40 um over the standard-cell rows, whose farthest point lies 28 um from a grid point. A grid point inside a macro's keep-out, a channel narrower than 12 um or the 10 um band along the ports moves to the nearest free site within half a pitch. The tile takes 4 by 3 islands (37.5 by 38.3 um apart, 192 cells, 0.7% of its cells), and the top's spine 8 by 2 (40.5 by 35.1 um). The largest distance from a register to an island was 26.2 um in the tile and 27.5 um at the top at placement.
* Tile flops. About 290 of the tile's 7,621 flops are ungated, and most are port registers on the pin edge. Each island's flops take the clock net of the nearest scan flop that is on `clk` or behind one of the RTL's own clock gates, a gate's output where that flop is gated, and are stitched where that flop is, so they join its gate's run of the chain and add no hop between clock subtrees. A change that uses one must drive or hold the gate's enable. Leaves behind the gates that synthesis infers are passed over, because the sign-off's equivalence check left a spare flop's next state there undecided (r15).
* Top flops are on the `clk` net that no gate controls, or on `apb_pclk` in the register island.
* Register island, beside `dpd_apb_regs` and the APB side of `dpd_cdc`. Making the 17 STATUS bits sticky with a synchronous reset from flops that have QN alone, with the new logic built beside each bit's old next state so that no far data net gains a load, takes an AOI21, two NAND2 and an OAI21 a bit, and the write decode a few NAND2 and inverters more, so the island holds 17 AOI21, 17 OAI21, 40 NAND2, 8 OR2, 8 inverters, 2 buffers, a TIEHI, 2 scan flops on `apb_pclk` in the APB chain (chain 39) and the TIELO cells that tie them. Its cells stand 0.5 um apart, so that a change in metal alone finds free M1 and M2 tracks to reach each input on its own.
* Core island, between the core side of `dpd_cdc` and `dpd_pass_ctrl`: a general island with 2 more NAND2 and 2 more inverters, its flops on `clk`, cells 0.5 um apart.
* Arbiter groups. Each of the eight groups beside the bank arbiters keeps its 16 gates and 2 flops and adds the cells of the arbitration ECO's synthesized mask for one arbiter (an AND4, 4 AOI22, 8 OA21 and 8 XOR2 in their synthesized drives and thresholds), so that the ECO builds its masks from spares.

Timing plan
-----------

* Setup uncertainty 28 ps, hold uncertainty 8 ps, 5% OCV, SS with maximum RC and FF with minimum RC.
* The macros have only a typical view. Their arcs are derated late by 1.45 and early by 0.72, the kit's own ratios of SS and FF to TT cell delay, and every figure on a macro path is an estimate.
* Every tile port is registered at the tile edge. Budgets at the tile: `acc_*` outputs use 15% of the period inside the tile, `acc_grant` arrives at 25%, `rec_*` at 35%, and `ctl_*` and `rst_n` take 50% each way.
* Top ports: particle input 375 ps, force output 469 ps, APB 4.5 ns, each way, counted from the mean clock arrival.
* SLVT at most 35% of cells, LVT free.

Sizes and margins
-----------------

Pass time at `PIPES_PER_TILE` = 2, for 1,024 records, 6,144 listed pairs and 512 home particles:

================================================================  ===============
Phase                                                             Cycles
================================================================  ===============
Record phase, one beat a cycle                                    1,024
Replay per tile: 1,536 pairs at two a cycle, one read cycle per   about 1,190
i, half a cycle per odd count, 256 cycles lost to record writes
Crossbar, every listed pair inside the cutoff: 6,656 updates at   about 1,410
0.59 of eight a cycle (head-of-line blocking)
Start of replay behind the record front, in cell order            about 100
Pipeline, bank and lane latency                                   about 30
Drain, one beat a cycle                                           256
Replay pass, typical skin / every pair inside the cutoff          about 1,580 / 1,800
Rebuild pass, plus 428 list beats                                 about 2,010 / 2,230
================================================================  ===============

The target is 2,800 cycles for a pass, rebuild passes included, measured from the first input beat to the last output beat, for lists that name no partner arriving more than 60 records after the record that lists it, in the tile's arrival order. A pair waits for both its records, so a partner that arrives after the record that lists it holds the tile's replay until it arrives. Passes with partners up to 60 records later took at most 2,476 cycles, and listing each pair with its later record meets the target. A pass of 1,024 records and 6,120 listed pairs in which each tile's first record lists one of the tile's last records took 3,353 to 3,360 cycles, and the same pairs listed with their later record took 2,432 to 2,467.

The target is met by the workload run of the testbench, whose longest pass, from its first input beat to its last output beat, is the rebuild pass: 2,345 cycles (`make sim`, at the commit that closes the input after `in_last` until the drain starts). Its replay passes take 1,917 to 1,923 cycles. The pass with one tile at its full list capacity takes 2,154 cycles.

Cell counts at the first synthesis (SS, scan-ready flops, registers kept):

==============  ==========================  ======  ======
Level           PIPES_PER_TILE = 1          2       3
==============  ==========================  ======  ======
dpd_tile        27,413                      50,713  76,800
gannet_dpd own  -                           19,824  -
==============  ==========================  ======  ======

`PIPES_PER_TILE` = 2 is the only accepted value that gives 20 macros and the pass time. At 1 the four lanes carry 6,656 updates at about 0.59 each a cycle, about 2,820 cycles for the crossbar phase alone. At 2 the block is about 4 x 50,700 + 19,800 = 222,600 cells. The early estimate of 27,000 cells a tile and 15,000 for the top is therefore corrected to about 51,000 and 20,000. A pair pipeline alone is about 13,000 cells, with 17 multipliers of up to 16 x 16 bits, and the two lane queues hold about 4,700 flops a tile.

Those counts are at lane queues of 32 entries, where the two queues held about 4,700 flops a tile. The queues now hold 16 entries (2 x 16 entries of 74 bits, 2,368 flops), which the pass time allows, and synthesis at that depth gives 42,435 cells a tile (7,621 flops, 14.9% SLVT) and 22,204 of the top's own (5,345 flops, 2.6% SLVT), about 4 x 42,400 + 22,200 = 191,900 cells in all (`make synth-tile synth-top`, run p12 in the runs table).

The M6 band (see Floorplan above) leaves 616 of the tile's 1,826 M6 tracks (33.7%) to the top.

Power
-----

The power figure is the sign-off's workload power at TT: the testbench's sustained workload run on the routed netlist, with the activity of every pin and the fixed macro figures of the limits. Release 1.1 drew 42.96 mW a tile (run r11) and 264.3 mW an engine with its four tiles (run t29), about 8.5 W for the 32 engines of the accelerator. Release 1.2 lowers both by at least 10%, to 38.6 and 237.8 mW, at every other target of release 1.1 and on the same outlines.

Release 1.1's power by cell class (`make power-table`, tables in `runs/power/`):

=================================================  ==========  ==========
Class, mW                                          Tile, r11   Top, t29
=================================================  ==========  ==========
Fixed figures beyond the instance table            13.00       203.83
Memory macros, computed                            9.10        47.22
Flops                                              10.06       5.06
Other logic                                        7.22        4.95
Clock buffers and gates                            3.44        2.62
Hold buffers                                       0.15        0.64
Total                                              42.96       264.31
=================================================  ==========  ==========

The fixed figures are the limits' memory power in the tile (5.0 + 5.0 + 3.0 mW), and at the top the four tiles at their own sign-off power with 4.0 mW for each bank. The earlier estimate took the memories at these fixed figures alone. Their Liberty views also charge 1.345 pJ on every edge of each clock pin, enabled or not, which is 94 to 97% of their computed power: 2.87 mW for each record and list memory and 5.75 mW for each bank register file, whose two ports have a clock pin each. On the workload the list memory is enabled in 14% of cycles and the record memories in 57 to 60% (the sign-off's activity of r11), so the memory clocks are the tile's largest lever, ahead of the enable registers.

Levers and what each gave:

* Memory clock gates. Each tile memory runs on a clock gate of its own, opened by its enable and held open in reset and scan shift (`dpd_sram_256x128`, `dpd_sram_256x64`). This is an RTL change of the memory wrappers. It keeps every cycle, and the ECO patch applies unchanged. From the enable rates it saves about 4.9 mW a tile.
* Clock gating of enable registers. Synthesis gates every set of 8 or more tile register bits that share an enable: 400 gates for 4,278 of the 7,621 flops, among them the lane queue entries, the holding registers and the configuration registers. Each gate opens while the tile is in reset, since synthesis takes the synchronous reset into the enable. The scan step ties every gate's test enable to `scan_en`.
* Scan chain order. The flops behind one gate stay together in their chain, and the gated memories take their register-tree leaf without a buffer. Each cuts hold buffers at its cause (runs r13 and r14).
* Not taken: the top's own levers. The bank register files' port gates would save about 31 mW and gating the top's registers a little more, but both rebuilt the top's netlist around the arbiters, and the arbitration ECO on that base needed 399 cells against its 300 and missed setup by 33 ps (run e8). The top keeps release 1.1's netlist, and the arbiters are not gated.
* Not taken: stage enables in the pair pipelines (the goals are met without an RTL change of the pipelines), and downsizing on correlated margins. The flow reads the tile's output ports about 27 ps worse than the sign-off, since it counts the budget's reference register at its early arrival with a reconvergence credit where the sign-off takes its late arrival. The correction is recorded in `runs/release12_power.rst` and not applied in this release.

Release 1.2 draws 31.53 mW a tile (run r14, 26.6% less than in release 1.1) and 218.7 mW an engine (run t34, 17.3% less), 7.00 W for 32 engines.

Arbitration ECO
---------------

The change adds the `total_won` register and the eligibility mask to each of the eight bank arbiters. The frozen `rtl/` stays as it is. `eco/dpd_bank_arbiter.patch` changes the arbiter to feed the unchanged round robin from the eligible requests instead of all requests, and `eco/dpd_bank_eligible.sv` holds the mask as its own module (`u_eligible` in each arbiter), so that synthesis keeps its cells apart from the frozen logic. The registers `leads`, `win_valid` and `win_lane` keep their names and their reset, which lets equivalence match them, and the update of the order and `win_valid` still read the requests, since some request is eligible whenever any lane requests.

Size, estimated from the logic before synthesis:

=====================================================  ==============  =============
Logic, one arbiter                                     Cells           Flops
=====================================================  ==============  =============
Kind select, lane_total XOR total_won, eight lanes     8               -
Preferred requests and their OR of eight               8 + 3           -
Eligible request, request AND (preferred OR none)      8               -
total_won, OR of the eight granted totals, and flop    5               1
One arbiter                                            about 32        1
Eight arbiters                                         about 256       8
=====================================================  ==============  =============

This leaves little room under the 300 cells that the ECO may add or move at the top, and the round-robin cone that now reads the eligible requests may be rebuilt by synthesis as well. The count from synthesis decides. Each new flop is a spare flop beside its arbiter, on the arbiter's clock leaf and in the nearest scan chain.

Timing. The mask stands between the bank decode and the grant cone on the path from the request flop at the tile port through the spine to the grant register, at 0.9375 ns at SS. It adds about three levels (AND of request and kind, the OR of eight in two levels) and one AOI or OAI before the cone, about 60 to 100 ps at SS by estimate. `lane_total` comes from the same port flop as the request, and `total_won` from a local flop, so the kind select is off the critical path. The top's routed setup slack was +17.2 ps on t20, so the grant path must be timed on the ECO's layout.

Both revisions are built from the same checkout. The base is built by the targets of the README. `make eco-rtl` copies `rtl/` into `build/eco/rtl/`, applies the patch there (a hunk that lands at an offset or with fuzz fails), adds the mask module, lints the patched arbiter and the whole ECO design in Verilator, and writes `build/eco/design.json`, which lists the patched files in place of the arbiter. The make variable `REV` (`base` or `eco`) selects the revision of the targets that take one, and `ECO_RTL_FILES` is the ECO revision's file list. `make check-eco-patch-bad` shows that a patch landing at an offset is refused.

Verification
------------

The reference model (`model/dpd_model.py`) computes a pass bit for bit from records, lists and configuration. It generates the testbench's cases into `tests/cases/`. The self-checking top-level testbench compares every output beat with the model. Its runs cover the sustained workload (a DPD fluid at density 3, rc = 1, records in cell order, 12 listed partners per home particle, several replay passes and one rebuild, printing `FIGURE pass_cycles N` with the longest pass of any kind), input and output stalls, every lane aimed at one bank and at one slot, one- and two-partner lists aimed at one bank, one tile at full list capacity, list beats back to back to one tile, each reset alone in mid-traffic, commits around a pass start, APB access and the error cases.

The arbitration cases in `tests/cases/arb_<revision>_<case>/` drive the eight bank arbiters of one revision directly. `one_bank` puts totals and reactions at bank 0 (directed contention of one total lane against two reaction lanes and of two total lanes against one, then all eight lanes with random kinds, and a core reset after a total won), and `every_bank` keeps all eight lanes busy at random banks and kinds for 3,000 cycles with a reset in between. The inputs come from the model's lanes, which show three holding registers in rotation and show a refused request again three cycles later, so each revision has its own inputs. Each folder holds three files of hex words, one a line after a header line:

=========  =================================================================================================
File       Contents
=========  =================================================================================================
meta.hex   The number of cycles, then the revision (0 base, 1 ECO)
lanes.hex  Per cycle: bit 40 the core reset, bits 39:32 `lane_valid`, bits 31:24 `lane_total`, bits 23:0
           `lane_bank` (lane l in bits 3l+2 to 3l)
grant.hex  Per cycle: the `grant` outputs of the eight arbiters, bank b and lane l on bit 8b+l
=========  =================================================================================================

Line k of `lanes.hex` is applied in cycle k, and the grants are compared before the edge that ends cycle k. The reset is synchronous and acts at that edge, and no lane requests in a reset cycle. Each revision's RTL must match its own cases and fail the other revision's.
