# Gannet-DPD

Gannet-DPD is the pairwise force engine of one dissipative particle dynamics (DPD) step in a simulation
accelerator. A pass takes up to 1,024 particle records and the stored neighbor lists on a 128-bit
valid/ready input, replays the pairs in four `dpd_tile` partitions of two pair pipelines each, adds every
force into eight accumulator banks through a crossbar, and returns the 1,024 force totals, four per beat,
on a 256-bit output. The core clock is 1,066.7 MHz (0.9375 ns) at SS, 0.63 V, 100 C in ASAP7; APB
configuration runs at 100 MHz, asynchronous. The block holds 20 macros: three in each tile and eight bank
register files in the top's spine. The specification is in `doc/specification.rst` and the ports and
registers in `doc/interface.rst`.

![The release 1.2 top routed, with the four tiles around the spine and its eight bank macros (run t34)](runs/gannet_dpd_routed.png)

**Status: release 1.2 is commit 01596b9.** `make signoff` from a fresh clone of 01596b9, beside the
project's checkout so that the lock was compared, gave `SIGNOFF PASS` for the tile `dpd_tile` (run r14, 28 checks), the top `gannet_dpd` (run t34, 29 checks) and the ECO revision `gannet_dpd-eco` (run e11, 30 checks), with an empty pending list, and every own check of both revisions passed (`runs/signoff_clean_01596b9.rst`).
Release 1.2 lowers the workload power at TT by 26.6% in the tile (31.53 mW against 42.96 mW) and by
17.3% in the engine with its four tiles (218.7 mW against 264.3 mW), on release 1.1's outlines and at
release 1.1's targets (`runs/release12_power.rst`, and the specification's Power section). The tile's
memories run on clock gates opened by their enables, and synthesis gates the tile's enable registers;
the top's netlist is release 1.1's. Release 1.1 is commit c525818 and release 1.0 is commit 628e831
(see Release below). The ECO revision of the bank arbitration is described below.

**Release 1.3 is in progress and not signed off.** It adds a read-only REVISION register (0x10 in the
base, 0x20 in the ECO revision, 0x21 in the metal revision), spare cells in both levels, and a third
revision, `gannet_dpd-metal`, made on the ECO revision's routed top by rewiring spare cells alone, in
which STATUS is sticky and write-one-to-clear (the interface's Registers section). What stands so far
(`runs/release13_base.rst`):

- The top's netlist is release 1.2's with the register file's changed cones spliced in (63 cells out,
  136 in), proved equal to the new RTL (`make equiv-top`).
- Spare islands: 192 cells in the tile (r16) and 694 at the top (t39), every spare flop in a scan chain.
- The arbitration ECO replayed on the new base builds its masks from spares: 56 cells of 300 on t39
  (e14; release 1.2's e11: 274), equivalent to the patched RTL, frozen check passing.
- The top's tile-boundary hold buffers were traced to two causes in the flow and fixed (t34: 1,957;
  t39: 1,316).
- The tile's whole sign-off on r16 passed every check but `record`, which waits for the bench's two
  new figures that `make signoff` records: 31.51 mW (goal 32.5), setup +22.8 ps, hold +9.7 ps.
- The top's whole sign-off on t39 passed every check but `levels` and `record`, which wait for the
  figures that `make signoff` records: 218.56 mW (goal 225.0), setup +21.8 ps, hold +10.3 ps, drop
  0.88%. The ECO revision's whole sign-off on e14 likewise passed 29 checks, frozen and equivalence
  among them, and failed only `levels` and `record`: 218.57 mW, setup +21.6 ps, hold +10.1 ps.
- The metal revision (m1, on a copy of the current flow's base and ECO revision, t40 and e15) uses 82
  spares and no new cell, routes 152 nets again below M6, and passes the sign-off's frozen, slack
  (+32.7 / +5.6 ps) and electrical checks and the equivalence proof against its RTL
  (`runs/release13_metal.rst`). Its whole sign-off has not been run.

![The release 1.2 tile routed, run r14](runs/dpd_tile_routed.png)

## Targets and results

Figures are at SS, 0.63 V, 100 C with 28 ps setup and 8 ps hold uncertainty and 5% OCV, and power at TT
on the bench's sustained workload. Runs are listed in `runs/runs.rst`; each figure names its run. "Clean
01596b9" is the run of `make signoff` from a fresh clone of that commit, release 1.2's run, on the
layouts r14, t34 and e11. "Clean c525818" is release 1.1's, on r11, t29 and e7. The derivation of the
outlines is in the specification's Floorplan section and the runs that led to them in
`runs/release11_area.rst`.

| Target | Limit | Release 1.2 (clean 01596b9) | Release 1.1 (clean c525818) |
|---|---|---|---|
| Workload power at TT, tile | at most 38.6 mW | 31.53 mW (r14) | 42.96 mW (r11) |
| Workload power at TT, top with its four tiles | at most 237.8 mW | 218.7 mW (t34) | 264.3 mW (t29) |
| Power of 32 engines | - | 7.00 W | 8.46 W |
| Tile die | at most 18,400 um2 | 152.01 x 116.91 um, 17,771 um2 (r14) | the same (r11) |
| Tile utilization, cells and macros over the core | at least 60% | 60.1% (6,760 um2 of cells, 3,511 um2 of macros) | 63.0% (7,265 um2 of cells) |
| Top die | at most 104,000 um2 | 326.052 x 309.69 um, 100,975 um2 (t34) | the same (t29) |
| Pass time, 1,024 records and 6,144 pairs | at most 2,800 cycles | 2,345 cycles | 2,345 cycles |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, lock compared | SIGNOFF PASS, 28 checks |
| Tile setup / hold, routed, sign-off | at least 0 | +22.5 ps / +7.3 ps | +28.4 ps / +1.9 ps |
| Tile capture mode, worst setup | at least 0 | +4,464 ps | +4,501 ps |
| Tile clock slew at TT | at most 60 ps | 35.9 ps | 36.9 ps |
| Tile static drop, VDD / VSS | at most 1.0% | 0.31% / 0.30% | 0.53% / 0.53% |
| Tile hold buffers | - | 1,211 | 1,721 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock compared | SIGNOFF PASS, 29 checks |
| Top setup / hold, routed, sign-off | at least 0 | +66.3 ps / +8.9 ps | +37.8 ps / +7.3 ps |
| Top capture mode, worst setup | at least 0 | +788 ps | +801 ps |
| Top clock slew at TT | at most 60 ps | 27.1 ps | 24.6 ps |
| Top static drop, VDD / VSS | at most 2.0% | 0.87% / 0.88% | 1.19% / 1.20% |
| Drop of both levels together, VDD / VSS | at most 3% | 1.18% / 1.18% | 1.72% / 1.73% |
| Top hold buffers | - | 4,509 | 4,876 |
| Flat timing across both levels, three modes, SS and FF (`make own-checks`) | at least 0 | setup +17.0 ps, hold +7.3 ps | setup +22.4 ps, hold +1.9 ps |
| Scan shift through every chain of the final netlists | all pass | tile 8 of 8, top 40 of 40 | tile 8 of 8, top 40 of 40 |
| Scan capture, one capture edge from a loaded state | no mismatch | 0 mismatches at both levels, both revisions | 0 mismatches at both levels |
| No control output unknown after reset, final netlists | all known | tile and top pass | tile and top pass |
| Timing views ordered slow > typical > fast (`make lib-corners`) | all in order | tile 330 and top 670 arcs, both revisions | tile 330 and top 670 arcs |
| Tile cells / top's own cells | at most 54,000 / 30,000 | 37,726 / 20,260 (synthesis) | 42,435 / 20,260 |
| Macros | 20 | 20 (4 x 3 in the tiles, 8 in the spine) | 20 |
| SLVT share of cells, both levels | at most 35% | 16.6% | 19.6% |
| Utilization of the top's spine rows | 10 to 60% | 26.1% | 26.1% |
| Mutants caught by the bench, top | at least 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Mutants caught by the bench, tile | the same bars | 27 of 30, 15 of 20 | 29 of 30, 16 of 20 |
| Line and branch coverage | 90% | passes at both levels | passes at both levels |

The cell count is above the requirements' early estimate because each tile needs its two pair
pipelines (PIPES_PER_TILE = 2) for its three macros and the pass time: one pipeline is about 13,000 cells
of ASAP7 logic with 17 multipliers, and the two lane queues of 16 entries hold 2,368 flops a tile
(about 4,700 at the 32 entries of the first synthesis). The specification's
planned sizes were corrected at the first synthesis (`runs/synthesis_size.rst`), and no function was cut to
reach the estimate.

## ECO revision

After netlist freeze the arbitration changes for the second stepping: when an i-force total and a reaction
force compete for a bank, the total wins unless a total won that bank in the previous cycle. Both
revisions ship. The base keeps the frozen round robin; the ECO revision is the patch
`eco/dpd_bank_arbiter.patch` with the mask module `eco/dpd_bank_eligible.sv`, which make applies to a
copy of `rtl/` (`make eco-rtl`, `REV=eco` for the bench). Its layout is a scripted stage on the base's
routed top (`make eco-final`; release 1.2's run e11 on t34, `runs/release12_power.rst`; release 1.1's e7 on t29, `runs/release11_area.rst`; release 1.0's e1 on t23, `runs/eco_e1.rst`), with no tile run: the mask from
synthesis of the patched arbiter, built from the spare group beside each arbiter and new cells, each
bank's new register on a spare flop of its arbiter's clock leaf (the stage stops if that flop does not reach
`clk` through buffers alone), stitched into a chain, then the routed
slew stage for the new loads. The specification's Arbitration section gives both rules, their bounds
and their reset, and `doc/design_review.rst` the review of the ECO's plan (E-1 to E-8).

| Figure | Base (t34) | ECO (e11) | Release 1.1's ECO (e7) |
|---|---|---|---|
| Longest pass of the sustained workload | 2,345 cycles | 2,346 cycles (at most 2,800) | 2,346 cycles |
| Top cells added, removed, resized or moved | - | 274 (at most 300): 206 added, 68 resized, 8 moved, 32 spares used | 245 |
| Equivalence | base netlist to the frozen RTL: sign-off `equiv` and `rtl` pass | ECO netlist to the patched RTL: EQUIVALENT (`make eco-equiv`), sign-off `equiv` passes | the same |
| Setup and hold at sign-off | +66.3 ps, +8.9 ps | +34.7 ps, +8.9 ps | +15.8 ps, +7.3 ps |
| Workload power at TT, with the tiles | 218.7 mW | 218.7 mW | 264.3 mW |
| Clock slew at TT, sign-off | 27.1 ps | 27.1 ps | 24.6 ps |
| Static IR drop, VDD / VSS | 0.87%, 0.88% | 0.87%, 0.88% | 1.19%, 1.20% |
| Sign-off | SIGNOFF PASS, 29 checks, lock compared (`gannet_dpd-base`) | SIGNOFF PASS, 30 checks, lock compared (`gannet_dpd-eco`) | SIGNOFF PASS, 30 checks |

All figures of the first two columns are from the clean run of 01596b9. The base keeps release 1.1's
netlist, and its flow repairs the arbiters' and grant registers 20 ps beyond the others, so the
request-to-grant paths keep at least 35 ps on the base for the mask (its worst setup path is +66.3 ps);
e7's base had +37.8 ps. The layout script takes each grant from its winner register's D net (c525818,
`runs/release11_area.rst`).

The ECO's sign-off configuration is the variant `eco` of `signoff/gannet_dpd.toml` (`signoff run
signoff/gannet_dpd.toml -D variant=eco`, name `gannet_dpd-eco`). It includes the same locked limits and a
`[frozen]` table on the base's routed DEF that keeps ports, pins, outline, clock tree and placement, with
the spares that the ECO used and the base cells that it both resized and moved excepted (a table that
`make eco-frozen` writes from the ECO's own cell listing, since each base has other cells), and the layers that the change leaves alone, V7 to M9 (the power grid; signals
route up to M7). `base_layers` is not kept, since this is no metal-only change: the ECO's cells take fill
out of the spine's rows, and the router touched about 800 nets on every layer from M1 to M7. `make signoff` builds both revisions
and runs every check of both.

## Release

**Release 1.2 is commit 01596b9.** `make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` from a fresh clone of
01596b9, beside the project's checkout so that the lock was compared, gave SIGNOFF PASS for `dpd_tile`, `gannet_dpd` (base) and `gannet_dpd-eco`, with an empty pending list and no step failed (08:42 to 12:04 on 2026-12-24)
(`runs/signoff_clean_01596b9.rst`); the results above name that run. Commits after 01596b9 change only
records and documents. What is closed: the workload power goals of both levels (the tile 26.6% and the
engine 17.3% below release 1.1) at every target of release 1.1 on the same outlines, in both revisions,
with the ECO replayed on the new base by its script. What is open is listed under Open items below.

**Release 1.1 is commit c525818**, and it is rebuilt from that commit (`git checkout c525818`, then
`make signoff`): later commits carry release 1.2's RTL, synthesis and flow. It was signed off by
`make signoff` from a fresh clone of c525818 (`runs/signoff_clean_c525818.rst`).

**Release 1.0 is commit 628e831**, and it is rebuilt from that commit (`git checkout 628e831`, then
`make signoff`): later commits carry release 1.1's outlines, constraints and checks and release 1.2's
changes. Release 1.0 was
signed off by `make signoff` from a fresh clone of face716 (`runs/signoff_clean_face716.rst`); between
face716 and 628e831 no input of a layout, a netlist or a sign-off configuration changed.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks the reference model and regenerates the test cases, reads every reStructuredText document with
docutils (failing on any warning, with a bad case that must fail), runs the timing-view corner check's, the power table's and the hold buffer classes' bad cases, runs the bench's 12 runs in the four-state
simulator in both revisions with the bench's bad cases, runs the sign-off command's design, bench, mutants and coverage checks, and in parallel synthesizes both
levels, takes the tile through placement with its floorplan and scan checks, proves the placed tile's
netlist equal to the RTL, runs the sign-off command's early checks on both levels, and checks that no
output is combinational from a reset port. It takes about 20 minutes on 15 cores.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the bench's 12 runs in Verilator |
| `make sim-4state` | the same runs in the four-state simulator |
| `make cases` | regenerates `tests/cases/` from the reference model (`model/gen_cases.py`) |
| `make synth-tile synth-top` | synthesis of each level into `build/syn/` |
| `make tile-place`, `make top-place` | floorplan, power grid, scan and placement of each level |
| `make tile-views` | the tile's clock tree, routing, GDS and hand-off views (`build/pnr/dpd_tile_final/`): LEF abstract, Liberty for the slow, fast and typical corners, netlist, SPEF, an SDC of each mode and GDS |
| `make top-eco` | the top's clock tree and routing, then the routed ECO stage that puts repeaters on nets still over the slew limit (`flow/gannet_dpd/eco_slew.tcl`) |
| `make top-final` | the top through the routed ECO to its final report and GDS on the tile's hand-off views (`build/pnr/gannet_dpd/final.def`, `final.gds`) |
| `make signoff` | both levels from synthesis to GDS, the sign-off command on each level, the own checks below, the hand-off views, then `make signoff-eco` |
| `make signoff-eco` | the ECO revision on the base's routed top: patched RTL, synthesis, routed ECO, cell count, equivalence, the sign-off command on the eco variant, the bench, scan shift and capture, hand-off views |
| `make sim REV=eco`, `make sim-4state REV=eco` | the bench's runs in the ECO revision |
| `make own-checks` | flat timing across the hierarchy in the three modes at SS and FF, port-register clock arrival at both levels, the tiles' scan pins at the top (`make scan-paths`, with its bad case), SLVT share, utilization and pass time |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift through every chain of the final netlists |
| `make netlist-x-tile`, `make netlist-x-top` | no control output unknown after reset in the final netlists, in the four-state simulator |
| `make grid-vias` | counts each level's supply vias by definition and fails on a pad whose width is an even multiple of its layer's minimum width (with its bad case) |
| `make scan-capture-tile`, `make scan-capture-top` | a random state loaded through the chains, one capture edge, unloaded and compared with the same netlist clocked once from that state (`make scan-capture-bad` must fail) |
| `make top-eco-guard-bad`, `make top-eco-slack-guard-bad` | the routed slew ECO on the routed top with a move bound it must break, and with delay cells that must cost it setup slack; each guard must stop it |
| `make eco-frozen`, `make eco-frozen-bad` | the ECO revision's `[frozen]` table from the ECO's own cell listing (the spares and the base cells that it both resized and moved), and its bad case |
| `make handoff` | the hand-off views of a revision into `build/handoff/REV/` with their manifest (`REV=base` or `REV=eco`) |
| `make lib-corners`, `make lib-corners-bad` | every delay arc of the tile's and the top's slow, typical and fast Liberty views of a revision's hand-off (`REV`) ordered slow > typical > fast, so that a view written with another corner's libraries fails; the bad case, a fast view with the slow delays, must fail |
| `make docs`, `make docs-bad` | every reStructuredText document read by docutils, failing on a warning; the bad case must fail |
| `make power-table DIR=.. OUT=.. [BASELINE=..]` | a sign-off run's workload power by cell class, unit and macro, beside a baseline run (`make power-table-bad` must fail on its bad case) |
| `make hold-buffers LEVEL=.. DEF=.. OUT=..` | every hold buffer of a routed level classed by its cause (`make hold-buffers-bad`) |
| `make picture` | the layout picture of `runs/` |
| `make check-floorplan-bad`, `make check-merge-bad` | the floorplan, abstract and GDS merge checks on their bad cases, each of which must fail |

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from committed files.

## Tools

The project needs, on PATH: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS signs
off), the synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with its ASAP7 platform, Verilator,
OpenROAD and OpenSTA, and Python 3 with NumPy, pytest and docutils. Everything that names a particular tool's
commands lives in `tools/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers of the macros, clock gate and synchronizers |
| `tb/` | the self-checking testbench and its run list |
| `model/` | the bit-exact reference model of a pass and the generator of `tests/cases/` |
| `constraints/` | SDC by level, with the `func`, `shift` and `capture` modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree and report scripts of each level |
| `scripts/` | own checks: floorplan and abstract, reset ports, layout picture |
| `signoff/` | the sign-off configuration of each level and its locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | the records of the runs that decided something |

## RTL freeze

The RTL was frozen at commit ba91927, and `rtl/` did not change from 2170c96 to release 1.1. Release 1.2
changes only the tile's two memory wrappers (`dpd_sram_256x128`, `dpd_sram_256x64`), which now clock
their memory through a clock gate opened by its enable; the function, every cycle of the bench and the
ECO patch are unchanged, and the top's netlist is release 1.1's. Other changes are ECOs: an ECO is a
script on the routed database, with any RTL or test change as a patch in `eco/`.

Release 1.3 changes the top's RTL after freeze: a read-only REVISION register at 0x00C in
`dpd_apb_regs`, fed by the tie cells of `dpd_revision_code`. Software must know which arbitration rule
and which STATUS behaviour it drives, and before this release nothing at the ports or registers told the
revisions apart. The change is confined to the register file and the wrapper: the top's netlist is
release 1.2's with only their changed logic spliced in, proved equal to the new RTL, so that the
arbiters' neighbourhood is not rebuilt. The tile's RTL and netlist are release 1.2's. The ECO patch sets
REVISION to 0x20, and the metal revision's patch (`eco/dpd_status_sticky.patch`, applied after it) sets
0x21 and makes STATUS sticky.

## Open items

- Surviving mutants at the top (sign-off `mutants`, clean 01596b9): 5, config beat 1's case match stuck
  at 0 in the logic of `cfg_step` alone, which beat 2 writes right before any pair uses it; 29, a
  constant in the replay controller's partner read-ahead that only changes the buffer's peak fill; and
  107, a record memory's enable stuck at 1 in its clock gate, which only clocks the memory in every
  cycle. No legal input sequence shows any of them at a port; `tb/README.rst` gives the argument for 5
  and 29. The bars pass.
- Surviving mutants at the tile (clean 01596b9): 27 of 30 and 15 of 20 caught, above the bars. With
  release 1.3's bench (sign-off mutant check on the RTL, not yet in a whole run): 28 of 30 and 16 of 20
  at the tile, 28 of 30 and 19 of 20 at the top. Tile 101 is caught by the `late_pairs` case. Tile 18
  and 98 are argued equivalent in `tb/README.rst`, and 100, 103 and top 5 and 29 stay argued, not
  proved. The memory clock gates' enables stuck at 1 (tile 9 and 107, top 107) change only clock
  activity: no port shows them, so the sign-off's benches cannot catch them, and our own runs catch
  them with probes that count each memory's clock edges against its enabled cycles.
- The metal revision's first layout (m0) failed the electrical check: its new gates loaded the flags'
  nets from `u_cdc.status_hold`, about 100 um away. m1 builds each bit beside its register's old next
  state instead and passes; its tap budget of 200 ps (driver resistance times load) is an estimate
  fitted on that one layout.
- The tile's spare flops pass over leaves behind the gates that synthesis infers, since the sign-off's
  equivalence check left spare flops there undecided (r15); they sit on `clk` or behind the RTL's gates.
- The spliced top's own proof (`make equiv-top`) and the ECO revision's run with the control rule off,
  and unused spare flops are taken at their steady value after a structural check; the sign-off's
  `equiv` and `rtl` checks stay binding.
- t37's macro hold class rose by 435 buffers against t34, and its worst setup fell from +66.3 ps to
  +28.5 ps; neither is traced yet.
- With the tile's memories clocked only when enabled, their models no longer put X on the read data
  after an idle cycle, so a read of stale data would no longer show as X in simulation.
- The top's own power levers are left: the bank register files' port clock gates (about 31 mW from
  their enable rates) and gating of the top's enable registers. Both rebuilt the top's netlist, and the
  ECO script on that base needed 399 cells against 300 and missed setup (e8, `runs/release12_power.rst`).
- The tile's routed utilization is 60.1%, 0.1 point above its floor; the placement check holds the placed
  tile to 59%, since the tree and the hold buffers come later.
- The tile's flow reads its output ports about 27 ps worse than the sign-off (the budget's reference
  register at its early arrival). The correction and the downsizing that it would allow are recorded in
  `runs/release12_power.rst` and not applied.
- Hold buffers: the flow still repairs the particle input's hold 20 ps beyond its budget, for the flat
  timing's later reference edge; the sign-off's constraints are unchanged.
- The drc deck runs on a sample of windows (205 of the top's 1,023 in the clean run of 01596b9). The supply vias are counted by
  definition at both levels by an own check (`make grid-vias`), which the memory pin end vias of r6 failed.
- The scan capture check compares a netlist with itself (loaded through the chains against preset), so it
  shows faults of the chains and of the scan enable's switch, not of the capture logic. The capture mode
  now times that logic at 10 ns (both levels' sign-off, and `make scan-paths` at the top).
- The tile's timing views carry scan_in, scan_out and scan_en arcs since release 1.1 (r10, r11); test_mode has
  none, since the tile does not read it.
- The slack guard of the routed slew ECO now has a bad case of its own (`make top-eco-slack-guard-bad`,
  seen to stop the stage on t27 and t29), beside the move guard's (`make top-eco-guard-bad`).
- Both revisions can leave one lane's request refused for long when requests of several lanes meet at a
  bank in fixed patterns (the specification's Arbitration section). Every pass ends, because a bank with
  a request grants one every cycle.
