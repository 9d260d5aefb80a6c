Gannet-DPD design review
========================

The plan was reviewed before design work from the requirements and the plan alone, once for each kind of failure: ordinary operation, limits with errors and mode changes, and the budgets. A second reading of the plan and the requirements added R-1 to R-4. Each case below is covered by the test or run named in its last column, and the column says where a cover is still missing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lane presents slot 37 in cycle 100 and wins. The grant reaches the tile's port flop at edge 102, too late for the request loaded at that edge, so a two-cycle retry either adds the force twice or drops a loser. Waiting for the grant halves a lane's rate (3,100 to 3,900 cycles a pass).
     - Serious
     - Three holding registers a lane, presented in rotation (cycle mod 3) and retried three cycles after a loss. The grant is ORed over the eight arbiters before the spine's grant flop. `ctl_done` follows the last registered grant.
     - Bench run one_bank (every lane at one bank, then at one slot, bit for bit against the model), and an assertion in `dpd_req_queue` that a request is never presented while its grant is pending.
   * - DR-2
     - A tile's 214 list words come as 107 back-to-back beats. The single-port list macro writes one word a cycle and loses half. Throttling every list beat makes a rebuild pass 3,126 cycles.
     - Serious
     - A one-word holding register in the tile. The host rotates list beats over the tiles, and the distributor stalls a cycle when two list beats in a row name one tile. The target covers every pass.
     - Rebuild passes in the workload run (`FIGURE pass_cycles` is the longest pass of any kind), and bench run list_b2b (the stall and intact lists).
   * - DR-3
     - Head-of-line blocking limits a lane to about 0.59 updates a cycle. With one tile at its 1,872-partner capacity a pass reached about 2,850 cycles.
     - Serious
     - A pair waits only for its own two records, so replay runs behind the record phase. Totals alternate over the lanes. The budget uses 0.59.
     - `FIGURE pass_cycles` of the workload run, and bench run full_tile, which prints `FIGURE full_tile_cycles`.
   * - DR-4
     - A run of i with two partners each adds a total every two cycles. A credit that counted pairs only let a 32-entry queue reach 34 or 35 entries.
     - Moderate
     - The replay credit counts every entry that can still land in a queue, totals included.
     - Bench run short_lists (one- and two-partner lists at one bank, against the model).
   * - DR-5
     - A commit toggle returns to 0 on an APB reset after an odd number of commits, and the core sees a commit of the defaults. A core reset alone does the same with uncommitted writes.
     - Serious
     - A four-phase request and acknowledge. An APB reset clears only the request. A core reset restores the default configuration in the core until the next commit.
     - Bench runs core_reset and apb_reset, each after an odd and an even number of commits, followed by passes against the model.
   * - DR-6
     - `rst_n` falls while records stream in, and `in_ready` stays high to the next edge, so the source counts a beat that the distributor drops. `out_valid` and `apb_pready` behave the same way.
     - Moderate
     - Each handshake output is gated by its domain's registered reset (see R-2). Clock-gate enables are forced on during reset.
     - Bench runs core_reset and apb_reset: an assertion that no transfer completes while the domain's reset acts, and an access in the first cycle after it ends.
   * - DR-7
     - A commit that reaches the core between config beats 0 and 1 gives the tiles a mixed parameter set.
     - Moderate
     - The core takes a commit only at a pass start, before the config beats, and it applies from that pass on.
     - Bench run commit_offsets (a commit at each cycle offset around a pass start, each pass against configuration A or B, never a mixture).
   * - DR-8
     - The macros have a typical view only. A 218 ps read derated by 10% is about 300 ps at SS, so macro paths show 60 to 100 ps of slack that does not exist.
     - Minor
     - The constraints derate macro arcs late by 1.45 and early by 0.72. Figures on macro paths are estimates.
     - The constraints of both levels and the sign-off timing reports.
   * - DR-9
     - Stock M6 straps inside the tile's band leave about 29% of the tile's M6 to the top, not a third.
     - Minor
     - No tile shape in the band, straps included.
     - The floorplan check script, which measures the free M6 tracks from the placed tile.
   * - DR-10
     - A bank writes an update three edges after capture, while `ctl_done` follows the registered grant two edges after capture. A drain started on `ctl_done` alone can read a slot before its last write.
     - Minor
     - The drain starts when every `ctl_done` is high and every bank pipeline is empty.
     - Bench run one_bank, whose one-slot pass aims every update at the first slot drained.
   * - DR-11
     - The drain's clock gate is closed through reset, so its flops never see a reset edge and `out_valid` is unknown after reset.
     - Moderate
     - Every clock-gate enable is forced on while its domain is in reset, inside `dpd_clock_gate`.
     - The four-state reset simulation (no control output unknown after reset) and the reset runs of DR-6.
   * - DR-12
     - Two models under one macro name can disagree, and the kit's fakeregfile_128x64 model has pins that do not match its LEF.
     - Minor
     - The kit's models for the two fakerams, and the project's own model of the register file under its own file name.
     - `signoff run --only design,bench` and the sign-off's macros check.
   * - R-1
     - A commit is pending during a pass and an APB reset clears the request and the registers. The core's synchronizer still shows the request for about two core cycles, and a pass start in that window copies defaults or a mixture.
     - Serious
     - The APB side copies the registers into commit holding registers when COMMIT is written. The APB reset leaves them alone, and they change only while request and acknowledge are both low.
     - Bench run apb_reset, which resets the APB domain at each offset around a pass start with a commit pending, and checks every pass against the old or the committed configuration.
   * - R-2
     - `rst_n` falls 20 ps before a `clk` edge. Gating `in_ready` and `out_valid` by the raw reset changes them inside the neighbours' setup window, for no gain, since the functional flops reset on a clock edge.
     - Moderate
     - `dpd_reset_sync` synchronizes assertion as well as release. The same registered reset drives the synchronous resets and the port gating, so the ports close in the cycle before the edge that resets the logic.
     - The reset-port timing script, which finds no combinational path from `rst_n` or `apb_presetn` to a port, and bench runs core_reset and apb_reset.
   * - R-3
     - Tile 2 receives 200 records, its stored list names partner 220, and the beat with `in_last` imports only into tile 0. Tile 2 never learns that the record phase is over, and the engine hangs.
     - Serious
     - The distributor sends an end-of-records beat (`rec_kind` = 3) to all four tiles after the beat with `in_last`. After it, a tile drops and flags every pair whose i or partner is at or above its received count.
     - Bench run errors, case err_partner.
   * - R-4
     - Pass B of 40 records loads while pass A drains. When `ctl_start` rises for B, the tiles' `ctl_done` from A is still high for a few cycles, so the drain for B starts at once and B's updates are added to pass C.
     - Serious
     - `ctl_start` and `ctl_done` form a four-phase handshake. `ctl_start` rises only when every `ctl_done` is low, and falls once every `ctl_done` is high.
     - Bench run small_pass.

Arbitration ECO
---------------

The ECO's plan (a `total_won` register a bank and a mask of the eligible requests ahead of the unchanged
round robin, built from the spare group beside each arbiter) was reviewed in the same way, from the
requirements and the plan alone, with the base layout's timing reports and databases to work cases on.
The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The base's grant path to the spine's grant register has +28.8 ps at SS on lane 6 (t20), and the mask, synthesized alone, adds 96 ps between the bank decode and the grant cone (136 ps in the spare groups' cells). Lane 6 would end near -67 ps before any wire.
     - Serious
     - The ECO stage is timed on the routed ECO database before sign-off. Where the grant path misses, the stage repairs it inside the cell budget (faster cells on the mask and the grant OR), and a miss that three such attempts do not close stays open with its figure.
     - Sign-off `slack` of the ECO configuration: +3.8 ps at SS on run e1, after the stage's sizing (-96 ps straight after the edits on the flow's extraction). Record `eco_e1.rst`.
   * - E-2
     - The plan's 30 to 40 cells a bank reach 320 cells over eight banks, above the limit of 300 before any repair. The spare groups hold x1 cells (NAND2, NOR2, AOI21, OAI21, AND2, OR2, XOR2, INV, BUF), not the cells that synthesis maps the mask to.
     - Serious
     - Cells are counted from the ECO's databases, not estimated: added, removed, resized and moved, with the spares used, against 300.
     - The ECO's own cell count (`make eco-count`, with its bad case `make eco-count-bad`): 219 on run e1. The sign-off's `frozen` check of the eco variant passes.
   * - E-3
     - The bench holds the rebuild pass to exactly 2,345 cycles. The ECO revision takes 2,346, so its bench run fails although the target of 2,800 is met.
     - Moderate
     - Each revision has its own regression figures in the bench. The requirement stays at most 2,800 cycles.
     - Bench run workload in both revisions (`make sim REV=eco`, CI).
   * - E-4
     - A refused request comes back three cycles later, but `total_won` looks back one cycle. A total was refused 24 times at one bank in a worked case where the base grants it at once, and a reaction 56 times (base 3).
     - Moderate
     - No change: the rule is the requirement's, and one flop a bank is its budget. The specification's Arbitration section gives the bounds that hold and the patterns with none.
     - Model tests of the bounds (`make model-check`), and the bench's arbitration probes in both revisions.
   * - E-5
     - "Unless it won there the previous cycle" can mean any total at that bank or that lane's total.
     - Minor
     - The specification and the interface take it as any total at that bank, with the outcome at each contention in a table.
     - The arbitration cases of the reference model in both revisions, run by the bench.
   * - E-6
     - In t20 three spare groups lay 10 to 20 um from their arbiters, on clock leaves that hold none of the arbiter's registers.
     - Minor
     - The ECO uses the spare flop already on the leaf and adds no clock buffer. In t23 every group is within 2 um of its arbiter.
     - The sign-off's `clocks` and `frozen` (clock tree kept) checks of the eco variant pass on run e1.
   * - E-7
     - A spare flop joins a chain only with its scan enable on the enable tree, its scan input cut into the chain and its inverted output driving the next scan input, which changes the chain's inversion count.
     - Minor
     - The ECO stage stitches each new flop into the chain of its arbiter's registers and writes the new chain lengths into the stitch report.
     - Scan shift (40 of 40 chains) and scan capture (0 mismatches) on the ECO netlist of run e1.
   * - E-8
     - With lane 0 sending totals and lanes 1 and 2 reactions to one bank in every cycle, the ECO grants 0, 1, 0, 1 and never lane 2, because the order is shared by both kinds. The base itself starves a lane that shows a bank in one turn of three against six lanes that show it in every cycle.
     - Moderate
     - No change within the eight flops and the cell budget (an order for each kind would add flops). Every pass still ends, because a bank with a request grants one every cycle and the requests of a pass are finite. The specification states both patterns.
     - Model tests of both patterns, and the pass time of both revisions in the workload run.

Release 1.1 floorplan
---------------------

The release 1.1 plan (the same netlists on smaller outlines, a capture mode, scan arcs in the tile's
views) was reviewed before layout, and RV-1 to RV-4 came out of that review. Once the plan stood in the
specification's Floorplan section, a second reader who had no part in it checked it against the
requirements and release 1.0's records, with the first tile layout (r8) and the first top run on it (t24)
to work cases on, and reported only faults it could show (A-1 to A-5). The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The south tile row stood at a constant 2.686 um, fitted so that an M6 track of the top crossed the middle of the old tile's pins. On a tile of another height the track misses the pins' middle, and where it lay 12 nm from their outer end the router reached no pin (t1). The band's copy and the M6 strap offsets were constants too.
     - Serious
     - Both rows are placed by one computation from the tile's abstract and the top's M6 tracks (`tile_rows.tcl`), the pin script reads the spine from it and the band's depth from the abstract, and the spine's M6 pairs go to the middle of the widest gap that the tile pins leave.
     - Detailed routing of t26 and t27 with no violation and every tile pin reached; the sign-off's `lvs` and `routing` checks of the top.
   * - RV-2
     - The ECO's frozen exceptions named two cells of release 1.0's base (`_26209_`, `rebuffer2234`). In the release 1.1 top `_26209_` is an unrelated inverter and `rebuffer2234` does not exist.
     - Serious
     - The frozen table is written from the replay's own cell listing (`make eco-frozen`): the spares, and only the base cells that the ECO both resized and moved. A base cell moved without a resize gets no exception, and its bad case shows it.
     - The sign-off's `frozen` check of the eco variant on release 1.1's ECO (e7 on t29, in the run of `make signoff` from a fresh clone of c525818), and `make eco-frozen-bad`. The ECO of t27 (e4) was not signed off.
   * - RV-3
     - A capture mode that held scan_en low would time no path on the enable tree, so the switch between shift and capture would be timed by no mode.
     - Serious
     - Capture holds only test_mode high and times scan_en as an input of both clock domains with the shift budget. The tile's flow now buffers its scan_en port and repairs hold on its tree.
     - The capture reports of both levels, whose worst setup path runs from scan_en to an SE pin (r9 and r10), and `make scan-paths` at the top.
   * - RV-4
     - The plan gave the tile's macros as 3,440 um2 (they are 3,511), the tile's capture limits had no port entry, and test_mode was expected to carry an arc in the tile's views.
     - Minor
     - The specification uses 3,511 um2. The tile's configuration gives capture its port budgets. The tile does not read test_mode, so its views carry no arc on it.
     - The specification's Floorplan section and the tile's sign-off (`constrained`, `sdc`).
   * - A-1
     - Three unmirrored banks of the new top had an M5 track through their pin strip, which release 1.0's places had missed by chance. The router left 767 violations there (t24).
     - Serious
     - A bank of either orientation moves away from its channel until no M5 track crosses its pins. The floorplan check fails on such a bank, with a bad case.
     - t25 to t27 routed with no violation; `make check-floorplan-bad`.
   * - A-2
     - The M5 straps feed the band's supply over 43.5 um (not the 39.5 um that the plan said) at 1.32 times the current density, which estimated the tile's VSS drop at about 1.02%.
     - Serious
     - No change to the grid: the estimate did not hold. The specification gives the real length.
     - The sign-off's `ir` check of the tile: 0.54% (r8) and 0.53% (r9) on each rail.
   * - A-3
     - The clock pin stood 0.096 um from one lane pin and 0.384 um from another, against ten M5 tracks (0.48 um) between pins.
     - Moderate
     - The pin placer's slots within ten tracks of the clock pin are excluded, and the floorplan check holds every pair of neighbours to ten tracks.
     - The floorplan check on r9 and r10 (r8's abstract fails it), and its bad case.
   * - A-4
     - The specification's pin-edge figures (lane span, end room, pin length) did not match the abstract.
     - Minor
     - The specification gives the figures of r9's abstract.
     - The specification's Floorplan section.
   * - A-5
     - The same fault as RV-2, found in the committed configuration while its fix was being written.
     - Moderate
     - As RV-2.
     - As RV-2.
   * - A-6
     - Outside the five areas asked for: with the new scan_en arc in the tile's views, the top's flow timed the tiles' enable trees at the core period and missed by 377 ps after the tree (t24).
     - Moderate
     - The flow's constraints leave the tiles' scan_en pins out of the core period, with the reason; the sign-off's capture mode times them at 10 ns.
     - The top's flow timing of t25 to t27, and `make scan-paths` (scan_en into every tile in capture).

Release 1.2 power
-----------------

The release 1.2 plan (clock gating of the tile's and the top's enable registers, stage enables in the
pair pipelines only if needed, hold buffers fixed at their cause, repair to correlated margins) was read
against the requirements, the locked limits, the RTL, the scripts and release 1.1's records before any
run. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PW-1
     - The plan counted 4,700 lane queue flops a tile, but the queues are 16 deep (2,368 of 7,621 flops), so gating the queues, holding and configuration registers was short of the tile's goal.
     - Serious
     - The baseline table ranks the levers. It showed the memories' clock pins (9.1 mW a tile, 47.2 mW in the banks, charged on every edge) ahead of the registers, and the tile's memories are gated by their enables. The stage enables were not needed.
     - The power tables of r11 and t29 (`runs/power/`), and the sign-off's `power_mw` goals on r14, t34 and e11 in the clean run.
   * - PW-2
     - Synthesis and the flow barred ICG cells, and the scan step put `scan_en` only on the SE pins of the flops it swaps, so an inferred gate in shift would follow shifted data and its flops would miss shift edges.
     - Serious
     - The scan step joins every clock gate's test enable to `scan_en`, and the floorplan and scan check fails on a gate whose test enable is off the `scan_en` tree.
     - `make check-floorplan-bad` (a gate tied low fails), the placement check of r12 to r14 (400 gates joined), and scan shift (8 of 8 chains) and capture on r14's netlist.
   * - PW-3
     - The equivalence job set no clock-gate handling, so a library gate might not stand for an enable and the placed tile's proof in CI could fail.
     - Serious
     - The job takes the keys that synthesis's hints name, here `clock_gates: as_enables`. The sign-off's `equiv` and `rtl` checks stay binding. On r12's synthesized tile the proof also passed without the key.
     - CI's equivalence of the placed tile (`make equiv-tile` on r14: EQUIVALENT), `make eco-equiv` on e11, the sign-off's `equiv` on r14 and t34.
   * - PW-4
     - The spare flops take the clock net of the first clocked cell of their arbiter, and a gated `leads` register found first would leave `total_won` behind a gate that a quiet bank keeps shut.
     - Serious
     - The arbiters are never gated (the top has no inferred gates in this release), spare flops take only the `clk` port's net, the floorplan check fails on a spare flop whose clock is not `clk` through buffers alone, and the ECO stops on such a new register.
     - `make check-floorplan-bad` (a spare flop behind a gate fails), the placement check of t34, and e11's equivalence and sign-off.
   * - PW-5
     - Downsizing to a 15 ps margin would leave the grant paths about 7 ps short once the ECO's mask is added.
     - Moderate
     - No downsizing in this release. The flow repairs the arbiters' and grant registers 20 ps beyond the others, so that the base keeps at least 35 ps there.
     - t34's flow (+63.1 ps), e11's cell count (274 of 300) and the ECO revision's sign-off in the clean run.

Release 1.3: spare cells, revision register, metal-only ECO
------------------------------------------------------------

The release 1.3 plan (spare cells in both levels, a REVISION register beside the APB registers, the arbitration ECO replayed on a rebuilt base, and a metal-only third revision that makes STATUS sticky) was read against the requirements, the specification and interface, the register file and crossing RTL, the spare script and the sign-off configurations. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - The crossing holds one waiting snapshot and takes the newest at each drain's end. A handshake takes about 60 core cycles and back-to-back passes of four records end their drains 40 to 45 cycles apart, so a sticky STATUS would still lose an earlier pass's ERR_PARTNER. A core reset while a snapshot waits drops it the same way.
     - Serious
     - The metal change has a core-domain part: the pass controller holds the next drain while a snapshot waits, built from the core-domain spare island beside the crossing. The interface states what a core reset does to a snapshot in flight.
     - The metal revision's bench run of eight back-to-back short passes, one with ERR_PARTNER, with STATUS against the OR of the model's flags, and a core reset two cycles after a last output beat.
   * - MO-2
     - The REVISION register changes the top's RTL, so the top would be synthesized again. The ECO needed 245 cells on t29 and 274 on t34 on one netlist, and the only rebuilt top (e8) needed 399 and missed setup by 33 ps.
     - Serious
     - The top's netlist stays release 1.2's except the register file's changed logic and the revision wrapper, which are spliced in and proved equal to the new RTL. The arbiter spare groups take the cell types and counts of e11's mask. The arbitration ECO is replayed on the first routed base of the release before other base work.
     - The splice's equivalence proof, the early ECO replay's cell count and request-to-grant margin in the runs table, and the ECO revision's sign-off.
   * - MO-3
     - Making 17 bits sticky takes about two gates a bit and a decode. A general island holds two AOI21 and no OR2, one or two islands lie within 30 um of the register file, and x1 spares farther up the channel would risk slew and capacitance. Their flops are on `clk`, so an APB-domain state bit would cross clocks unsynchronized.
     - Moderate
     - A register island beside the register file and the crossing, sized to rewrite one 32-bit register, with two flops on `apb_pclk` in the APB chain. The mix is derived in the specification's Floorplan section.
     - The floorplan and scan check (spares by type near the register file, the `apb_pclk` spare flops in chain 39), the metal stage's listing of each used spare's distance, and the sign-off's slew and capacitance on the metal revision.
   * - MO-4
     - About 290 of the tile's 7,621 flops are ungated, mostly port registers on the pin edge. Islands far from them would stretch the port registers' leaves or need new branches a gate's delay from the gated registers beside them, and chains ordered by place would break release 1.2's order by gate.
     - Moderate
     - Each tile island's flops take the leaf of the nearest register group, gated leaves included, and join that group's run of its chain. The spare listing records each flop's gate and enable.
     - The sign-off's port-register skew on the new tile, `make hold-buffers` on the tile against r14's scan class, and the spare listing.
