# Gannet-DPD

Gannet-DPD is the pairwise force engine of one dissipative particle dynamics (DPD) step in a simulation
accelerator. A pass takes up to 1,024 particle records and the stored neighbor lists on a 128-bit
valid/ready input, replays the pairs in four `dpd_tile` partitions of two pair pipelines each, adds every
force into eight accumulator banks through a crossbar, and returns the 1,024 force totals, four per beat,
on a 256-bit output. The core clock is 1,066.7 MHz (0.9375 ns) at SS, 0.63 V, 100 C in ASAP7; APB
configuration runs at 100 MHz, asynchronous. The block holds 20 macros: three in each tile and eight bank
register files in the top's spine. The specification is in `doc/specification.rst` and the ports and
registers in `doc/interface.rst`.

![The release 1.3 metal revision routed, with the four tiles around the spine and its eight bank macros (run m6)](runs/release13_m6_top.png)

**Status: release 1.3 (commit d457627) is the signed-off release.**
Release 1.3's RTL carries the mends of five defects around resets and the clock crossing (636b6f4) and
of two more in the commit crossing (c4f82bb, ef91c6f), and every revision of the top was laid out again
on it: t48 (base), e20 (ECO revision, made from t48) and m6 (metal revision, made from e20), on the tile
r16, whose RTL and layout are unchanged. `make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` from a fresh
clone of d457627, beside the project's checkout so that the lock was compared, rebuilt these layouts
with the same figures, and no step failed (`runs/signoff_clean_d457627.rst`). The sign-off command, run
on each with the lock compared and an empty pending list, gave `SIGNOFF PASS` for `dpd_tile` (r16, 28 checks),
`gannet_dpd` (t48, 29 checks), `gannet_dpd-eco` (e20, 30 checks) and `gannet_dpd-metal` (m6,
30 checks), and the project's own checks passed on them: flat timing in all three modes (setup
+15.1 ps, hold +1.2 ps), the bench in the three revisions in both simulators, scan shift and capture,
the netlist X check, the hand-off views with their corner check, the ECO's count and equivalence, the
metal revision's equivalence and frozen bad cases, and the bad cases of the routed ECO stage's guards
(`runs/commit_crossing_t48.rst`). Release 1.2 (01596b9) lowered the
workload power at TT by 26.6% in the tile and by 17.3% in the engine (`runs/release12_power.rst`);
release 1.1 is commit c525818 and release 1.0 is commit 628e831 (see Release below).

Release 1.3 makes both levels ready for changes in metal alone and takes one through sign-off
(`runs/release13_base.rst`, `runs/release13_metal.rst`, `runs/resets_t45.rst`,
`runs/commit_crossing_t48.rst`); the figures below are from the sign-off runs of r16, t48, e20 and m6,
which the clean run of d457627 gave again unchanged:

- A read-only REVISION register at 0x00C: 0x10 in the base, 0x20 in the ECO revision, 0x21 in the metal
  revision, each bit a TIEHI/TIELO pair that a metal change rewires (the interface's Registers section).
- Spare islands on a grid of about 40 um in both levels: 192 cells in the tile and 713 at the top, a
  register island beside the register file and a core island, every spare flop in a scan chain with its
  D tied low (the specification's Floorplan section).
- The top's netlist is release 1.2's with the changed cones of the register file, the commit crossing
  and the tiles' reset and the distributor's configuration spliced in, and the 35 registers that the
  reset and commit changes add (998 cells out, 1,261 in, 20,523 cells), proved equal to the new RTL
  (`make equiv-top`). The tile's RTL and netlist are
  release 1.2's.
- The arbitration ECO, replayed on the new base, builds its masks from spares: 122 cells of 300 (e20;
  release 1.2's e11: 274).
- The third revision, `gannet_dpd-metal`, made on the ECO revision's routed top by rewiring 81 spare
  cells: STATUS is sticky and write-one-to-clear, and the next drain waits while a status snapshot
  waits. No cell is added, removed, moved or resized, fill is kept, M6 and above keep every shape,
  150 nets are routed again below M6, and the tiles are untouched (sign-off `frozen`, m6).
- Workload power at TT: the tile 31.51 mW (goal 32.5 mW; release 1.2: 31.53), the top with its four
  tiles 219.03 mW in the base, 219.04 mW in the ECO revision and 219.04 mW in the metal revision
  (goal 225.0 mW; release 1.2: 218.7).

![The release 1.3 tile routed, run r16](runs/release13_r16_tile.png)

## Targets and results

Figures are at SS, 0.63 V, 100 C with 28 ps setup and 8 ps hold uncertainty and 5% OCV, and power at TT
on the bench's sustained workload. Runs are listed in `runs/runs.rst`; each figure names its run. Release
1.3's figures are from the sign-off command and the own checks on r16, t48, e20 and m6 in `make signoff`
from a fresh clone of d457627 (`runs/signoff_clean_d457627.rst`), which gave the same figures as the
runs in the project's checkout (`runs/commit_crossing_t48.rst`). "Clean 01596b9" is
release 1.2's `make signoff` from a fresh clone, on r14, t34 and e11. The derivation of the
outlines is in the specification's Floorplan section and the runs that led to them in
`runs/release11_area.rst`.

| Target | Limit | Release 1.3 (clean d457627: r16, t48) | Release 1.2 (clean 01596b9) |
|---|---|---|---|
| Workload power at TT, tile | at most 32.5 mW (1.2: 38.6) | 31.51 mW (r16) | 31.53 mW (r14) |
| Workload power at TT, top with its four tiles | at most 225.0 mW (1.2: 237.8) | 219.03 mW (t48) | 218.7 mW (t34) |
| Power of 32 engines | - | 7.00 W | 7.00 W |
| Tile die | at most 18,400 um2 | 152.01 x 116.91 um, 17,771 um2 (r16) | the same (r14) |
| Tile utilization, cells and macros over the core | at least 60% | 60.2% (6,791 um2 of cells, 3,511 um2 of macros) | 60.1% (6,760 um2 of cells) |
| Top die | at most 104,000 um2 | 326.052 x 309.69 um, 100,975 um2 (t48) | the same (t34) |
| Pass time, 1,024 records and 6,144 pairs | at most 2,800 cycles | 2,345 cycles | 2,345 cycles |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, lock compared | SIGNOFF PASS, 28 checks, lock compared |
| Tile setup / hold, routed, sign-off | at least 0 | +22.8 ps / +9.7 ps | +22.5 ps / +7.3 ps |
| Tile capture mode, worst setup | at least 0 | +4,442 ps | +4,464 ps |
| Tile clock slew at TT | at most 60 ps | 36.1 ps | 35.9 ps |
| Tile static drop, VDD / VSS | at most 1.0% | 0.33% / 0.30% | 0.31% / 0.30% |
| Tile hold buffers | - | 1,315 | 1,211 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock compared | SIGNOFF PASS, 29 checks, lock compared |
| Top setup / hold, routed, sign-off | at least 0 | +26.2 ps / +8.2 ps | +66.3 ps / +8.9 ps |
| Top capture mode, worst setup | at least 0 | +806 ps | +788 ps |
| Top clock slew at TT | at most 60 ps | 28.9 ps | 27.1 ps |
| Top static drop, VDD / VSS | at most 2.0% | 0.87% / 0.88% | 0.87% / 0.88% |
| Drop of both levels together, VDD / VSS | at most 3% | 1.20% / 1.18% | 1.18% / 1.18% |
| Top hold buffers | - | 4,805 | 4,509 |
| Flat timing across both levels, three modes, SS and FF (`make own-checks`) | at least 0 | setup +15.1 ps, hold +1.2 ps (t48) | setup +17.0 ps, hold +7.3 ps |
| Scan shift through every chain of the final netlists | all pass | tile 8 of 8, top 40 of 40, three revisions | tile 8 of 8, top 40 of 40 |
| Scan capture, one capture edge from a loaded state | no mismatch | 0 mismatches at both levels, three revisions | 0 mismatches at both levels, both revisions |
| No control output unknown after reset, final netlists | all known | tile and top pass | tile and top pass |
| Timing views ordered slow > typical > fast (`make lib-corners`) | all in order | tile 330 and top 670 arcs, three revisions | tile 330 and top 670 arcs, both revisions |
| Tile cells / top's own cells | at most 54,000 / 30,000 | 37,726 / 20,523 (synthesis; the top's with the spliced cones and the added registers) | 37,726 / 20,260 |
| Macros | 20 | 20 (4 x 3 in the tiles, 8 in the spine) | 20 |
| SLVT share of cells, both levels | at most 35% | 16.1% | 16.6% |
| Utilization of the top's spine rows | 10 to 60% | 26.9% | 26.1% |
| Mutants caught by the bench, top | at least 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | 28 of 30, 19 of 20 |
| Mutants caught by the bench, tile | the same bars | 28 of 30, 16 of 20 | 27 of 30, 15 of 20 |
| Line and branch coverage | 90% | passes at both levels | passes at both levels |

The top's worst setup at the sign-off is +26.2 ps (t48, from bank 5's read data into
`u_drain.out_beat[122]`) and its worst hold +8.2 ps at FF (from `u_drain.read_word[4]` to bank 1's write
address). t45 gave +40.8 ps and +11.4 ps, with 3,782 hold buffers against t48's 4,805; t48 differs in the
commit crossing's logic and the distributor's configuration load, and which of them moved the paths
was not traced. Flat timing across both levels missed on t47, the same layout before the routed ECO's
threshold swaps, by 1.7 ps of setup on `out_valid` and 0.03 ps of hold on a `scan_en` branch; t48
swaps four buffers (`ECO_FLAT_SWAPS` in the flow's configuration) and meets it with +15.1 ps and +1.2 ps.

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
routed top (`make eco-final`; release 1.3's run e20 on t48, `runs/commit_crossing_t48.rst`, e18 on t45, `runs/resets_t45.rst`, and e15 on t40, `runs/release13_base.rst`; release 1.2's e11 on t34, `runs/release12_power.rst`; release 1.1's e7 on t29, `runs/release11_area.rst`; release 1.0's e1 on t23, `runs/eco_e1.rst`), with no tile run: the mask from
synthesis of the patched arbiter, built from the spare group beside each arbiter (since release 1.3 of the mask's own cell types and counts) and new cells, each
bank's new register on a spare flop of its arbiter's clock leaf (the stage stops if that flop does not reach
`clk` through buffers alone), stitched into a chain, then the routed
slew stage for the new loads. The specification's Arbitration section gives both rules, their bounds
and their reset, and `doc/design_review.rst` the review of the ECO's plan (E-1 to E-8).

| Figure | Base (t48) | ECO (e20) | Metal (m6) | Release 1.2's ECO (e11) |
|---|---|---|---|---|
| REVISION | 0x10 | 0x20 | 0x21 | - |
| Longest pass of the sustained workload | 2,345 cycles | 2,346 cycles (at most 2,800) | 2,346 cycles | 2,346 cycles |
| Top cells added, removed, resized or moved | - | 122 of 300 | 0 cells; 81 spares rewired, 150 nets routed again below M6 | 274 |
| Equivalence | base netlist to the RTL: sign-off `equiv` and `rtl` pass, `make equiv-top` EQUIVALENT | ECO netlist to the patched RTL: EQUIVALENT (`make eco-equiv`), sign-off `equiv` passes | metal netlist to its patched RTL: EQUIVALENT (`make metal-equiv`), sign-off `equiv` passes | as e20 |
| Setup and hold at sign-off | +26.2 ps, +8.2 ps | +18.2 ps, +8.4 ps | +18.0 ps, +8.4 ps | +34.7 ps, +8.9 ps |
| Workload power at TT, with the tiles | 219.03 mW | 219.04 mW | 219.04 mW | 218.7 mW |
| Clock slew at TT, sign-off | 28.9 ps | 28.9 ps | 28.9 ps | 27.1 ps |
| Static IR drop, VDD / VSS | 0.87%, 0.88% | 0.87%, 0.88% | 0.87%, 0.88% | 0.87%, 0.88% |
| Sign-off | SIGNOFF PASS, 29 checks, lock compared (`gannet_dpd-base`) | SIGNOFF PASS, 30 checks, lock compared (`gannet_dpd-eco`) | SIGNOFF PASS, 30 checks, lock compared (`gannet_dpd-metal`) | SIGNOFF PASS, 30 checks |

All figures of the first three columns are from the sign-off runs and own checks of t48, e20 and m6 in
the project's checkout (`runs/commit_crossing_t48.rst`). The base's netlist keeps
release 1.2's arbiters, and the request-to-grant paths keep at least 35 ps on the base for the mask
(63.7 ps on t37, `runs/release13_base.rst`). The ECO stage takes each grant from its winner register's
D net, builds each mask from the spare group beside its arbiter, and puts each bank's new register on a
chained spare flop of its arbiter's clock leaf, in its chain place.

The ECO's sign-off configuration is the variant `eco` of `signoff/gannet_dpd.toml` (`signoff run
signoff/gannet_dpd.toml -D variant=eco`, name `gannet_dpd-eco`). It includes the same locked limits and a
`[frozen]` table on the base's routed DEF that keeps ports, pins, outline, clock tree and placement, with
the spares that the ECO used and the base cells that it both resized and moved excepted (a table that
`make eco-frozen` writes from the ECO's own cell listing, since each base has other cells), and the layers that the change leaves alone, V7 to M9 (the power grid; signals
route up to M7). `base_layers` is not kept, since this is no metal-only change: the ECO's cells take fill
out of the spine's rows, and the router touched about 800 nets on every layer from M1 to M7. `make signoff` builds both revisions
and runs every check of both.

## Metal revision

The third revision, `gannet_dpd-metal`, is a change in metal alone on the ECO revision's routed top, as
a fix after the second stepping's masks would be: STATUS becomes sticky and write-one-to-clear (every
drained pass's flags ORed in, a flag delivered in a clearing write's access phase stays set, no
`apb_pslverr` on a STATUS write), the next drain waits while a status snapshot waits, and REVISION
reads 0x21. The RTL is the patch `eco/dpd_status_sticky.patch`, applied after the ECO's (`make
metal-rtl`, `REV=metal` for the bench); the interface's Registers section gives STATUS in each revision.

Its layout is a scripted stage (`make metal-final`, `flow/gannet_dpd/metal_*.tcl`): the edits by odb on
the spare and tie cells of the register island and the core island, each sticky bit
built beside its register's old next state; the changed nets routed on M2 to M5 in a scratch session
that holds every other wire; the routes spliced into the ECO revision's DEF; extraction and GDS as the
flow's `metal` variant. A net whose wires reach M6 or M7 and only gains loads keeps its wires and gets a
branch below M6. The stage repeats up to eight rounds while held wires shut in a spare's pin, leaving
that spare out (six rounds on m1, two on m4, three on m6). `runs/release13_metal.rst` records m0, which failed the
electrical check on long flag nets, and m1, `runs/resets_t45.rst` m4 and `runs/commit_crossing_t48.rst`
m6.

Its sign-off configuration is the variant `metal` of `signoff/gannet_dpd.toml` (`signoff run
signoff/gannet_dpd.toml -D variant=metal`, name `gannet_dpd-metal`, `signoff/metal.toml`). Its `[frozen]`
table starts from the ECO revision's final DEF and keeps `base_layers` (every cell and fill cell in its
place), ports, pins, outline and clock tree, and every shape on V5 and M6 to M9. `make metal-frozen-bad`
runs that check on two copies of the metal DEF, one with a cell moved by a site and one with an M6 wire
of an unchanged net moved by a track, and requires it to fail `base_layers` on the first and M6 on the
second. `make signoff` builds the metal revision after the ECO revision and runs every check of it: the
stage, `make metal-equiv`, the frozen bad cases, the sign-off command, the bench in the metal revision,
scan shift and capture on its netlist, its hand-off views and their corner check.

## Release

**Release 1.3 is commit d457627** and the signed-off release. `make signoff SIGNOFF_JOBS=4 PNR_THREADS=8`
from a fresh clone of d457627, beside the project's checkout so that the lock was compared, gave SIGNOFF
PASS for `dpd_tile` (r16), `gannet_dpd` (t48), `gannet_dpd-eco` (e20) and `gannet_dpd-metal` (m6) with
an empty pending list, and no step failed (`runs/signoff_clean_d457627.rst`). It is rebuilt from that
commit (`git checkout d457627`, then `make signoff`). Later commits add the `make clock-arrivals` report
and records; they change no input of a layout, a netlist or a sign-off configuration. An earlier
candidate, 008b4ed, failed its clean run on flat timing (`runs/signoff_clean_008b4ed.rst`).

**Release 1.2 is commit 01596b9**. `make signoff` from a fresh clone of
01596b9 gave SIGNOFF PASS for `dpd_tile`, `gannet_dpd` and `gannet_dpd-eco` with an empty pending list and
no step failed (`runs/signoff_clean_01596b9.rst`). It is rebuilt from that commit (`git checkout 01596b9`,
then `make signoff`): later commits carry release 1.3's RTL, netlist splice, spares and flow.

**Release 1.1 is commit c525818**, and it is rebuilt from that commit (`git checkout c525818`, then
`make signoff`): later commits carry release 1.2's and 1.3's changes. It was signed off by `make signoff`
from a fresh clone of c525818 (`runs/signoff_clean_c525818.rst`).

**Release 1.0 is commit 628e831**, and it is rebuilt from that commit (`git checkout 628e831`, then
`make signoff`): later commits carry release 1.1's outlines, constraints and checks and the later
releases' changes. Release 1.0 was signed off by `make signoff` from a fresh clone of face716
(`runs/signoff_clean_face716.rst`); between face716 and 628e831 no input of a layout, a netlist or a
sign-off configuration changed.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks the reference model and regenerates the test cases, reads every reStructuredText document with
docutils (failing on any warning, with a bad case that must fail), runs the timing-view corner check's, the power table's and the hold buffer classes' bad cases, runs the equivalence job's spare-flop bad case, runs the bench's 12 runs in the four-state
simulator in the three revisions with the bench's bad cases, runs the sign-off command's design, bench, mutants and coverage checks, and in parallel synthesizes both
levels (the top by splicing the changed cones and the added registers into release 1.2's netlist, with its bad cases), proves the spliced top equal to the RTL with its bad case, takes the tile through placement with its floorplan and scan checks, proves the placed tile's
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
| `make signoff` | both levels from synthesis to GDS, the sign-off command on each level, the own checks below, the hand-off views, then `make signoff-eco` and `make signoff-metal` |
| `make signoff-eco` | the ECO revision on the base's routed top: patched RTL, synthesis, routed ECO, cell count, equivalence, the sign-off command on the eco variant, the bench, scan shift and capture, hand-off views |
| `make sim REV=eco`, `make sim-4state REV=eco` | the bench's runs in the ECO revision |
| `make signoff-metal` | the metal revision on the ECO revision's routed top: patched RTL, synthesis, the metal stage, equivalence, the frozen bad cases, the sign-off command on the metal variant, the bench, scan shift and capture, hand-off views |
| `make sim REV=metal`, `make sim-4state REV=metal` | the bench's runs in the metal revision |
| `make metal-final`, `make metal-equiv`, `make metal-frozen-bad` | the metal stage to GDS, its netlist proved equal to the metal RTL, and the frozen check on a moved cell and a moved M6 wire, each of which must fail |
| `make equiv-top`, `make equiv-top-bad`, `make splice-bad` | the spliced top netlist proved equal to the RTL, and the bad cases of the proof and of the splice |
| `make own-checks` | flat timing across the hierarchy in the three modes at SS and FF, port-register clock arrival at both levels, the tiles' scan pins at the top (`make scan-paths`, with its bad case), SLVT share, utilization and pass time |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift through every chain of the final netlists |
| `make netlist-x-tile`, `make netlist-x-top` | no control output unknown after reset in the final netlists, in the four-state simulator |
| `make grid-vias` | counts each level's supply vias by definition and fails on a pad whose width is an even multiple of its layer's minimum width (with its bad case) |
| `make scan-capture-tile`, `make scan-capture-top` | a random state loaded through the chains, one capture edge, unloaded and compared with the same netlist clocked once from that state (`make scan-capture-bad` must fail) |
| `make top-eco-guard-bad`, `make top-eco-slack-guard-bad` | the routed slew ECO on the routed top with a move bound it must break, and with delay cells that must cost it setup slack; each guard must stop it |
| `make eco-frozen`, `make eco-frozen-bad` | the ECO revision's `[frozen]` table from the ECO's own cell listing (the spares and the base cells that it both resized and moved), and its bad case |
| `make handoff` | the hand-off views of a revision into `build/handoff/REV/` with their manifest (`REV=base`, `REV=eco` or `REV=metal`) |
| `make lib-corners`, `make lib-corners-bad` | every delay arc of the tile's and the top's slow, typical and fast Liberty views of a revision's hand-off (`REV`) ordered slow > typical > fast, so that a view written with another corner's libraries fails; the bad case, a fast view with the slow delays, must fail |
| `make docs`, `make docs-bad` | every reStructuredText document read by docutils, failing on a warning; the bad case must fail |
| `make power-table DIR=.. OUT=.. [BASELINE=..]` | a sign-off run's workload power by cell class, unit and macro, beside a baseline run (`make power-table-bad` must fail on its bad case) |
| `make hold-buffers LEVEL=.. DEF=.. OUT=..` | every hold buffer of a routed level classed by its cause (`make hold-buffers-bad`) |
| `make clock-arrivals` | the clock's earliest arrival at every register of the flat design at FF and SS, by module, with the offset between the top's core registers and the tiles' (`make clock-arrivals-bad` must fail on its bad cases) |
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

The top's RTL changed once more in release 1.3, for five defects around resets and the clock crossing
(636b6f4, `runs/resets_t45.rst`): the tiles take the core reset one cycle ahead of the top's logic, so a
reset low at one edge acts like a longer one; a read whose setup phase falls in the last cycle of an APB
reset returns the value that the register holds after it; the APB side acknowledges status snapshots
while its reset acts; a core reset no longer loses a commit that COMMIT still shows pending; and a COMMIT
write just after a short APB reset is no longer lost to the acknowledge of an earlier commit. The change
adds seven registers to `dpd_cdc`, which the netlist splice brings in with their cones, and two
crossings into the core. The bench has a test for each defect, each seen to fail on the RTL before the
change, and the ECO and metal patches apply to the changed RTL with their content unchanged.

Two more defects of the commit crossing were mended after that (c4f82bb, ef91c6f,
`runs/commit_crossing_t48.rst`). After a short APB reset the APB side arms only on an acknowledge
sampled one APB cycle after the reset, so a COMMIT write in the second access after it is no longer lost
to an acknowledge still in the synchronizer. A commit that a core reset meets is retaken from the core's
own configuration registers, which no longer have a reset, with the step counter restarted from a kept
step base, so the core never copies the holding registers outside a synchronized request and no commit
is taken by two passes; a core reset now has the next pass load the defaults instead. The change adds 28
registers (35 since release 1.2), and the bench has a test for each defect, each seen to fail on the RTL
before the change.

## Open items

- Surviving mutants at the top (sign-off `mutants` on t48): 27 of 30 and 20 of 20 caught. 5, config
  beat 1's case match stuck at 0 in the logic of `cfg_step` alone, which beat 2 writes right before any
  pair uses it; 16, a tile's `ctl_done` reset to 1, which only the pass controller reads, and not before
  the bank sweep after the reset is over; 29, a constant in the replay controller's partner read-ahead
  that only changes the buffer's peak fill. t45's draw also left 108 (control), a record memory's enable
  stuck at 1 in its clock gate, which only clocks the memory in every cycle; t48's control draw holds
  other mutants, all caught. No legal input sequence shows any of them
  at a port; `tb/README.rst` gives the arguments, which stay argued, not proved. Our own runs catch 16
  with a probe on `ctl_done` after every tile reset (`tile_done_reset_high` in `tb/bad`).
- Surviving mutants at the tile (sign-off `mutants` on r16): 28 of 30 and 16 of 20 caught, above the
  bars. Tile 18 and 98 are argued equivalent in `tb/README.rst`, and 100 and 103 stay argued, not
  proved. The memory clock gates' enables stuck at 1 (tile 9 and 107, top 108) change only clock
  activity: no port shows them, so the sign-off's benches cannot catch them, and our own runs catch them
  with probes that count each memory's clock edges against its enabled cycles.
- The metal stage's tap budget of 200 ps (driver resistance times load) is an estimate fitted on m0 and
  m1. The setup margin of the gated `lower` path alone was not read; the layout's worst setup covers it.
- The tile's spare flops pass over leaves behind the gates that synthesis infers, since the sign-off's
  equivalence check left spare flops there undecided (r15); they sit on `clk` or behind the RTL's gates.
- The spliced top's own proof (`make equiv-top`) and the ECO and metal revisions' proofs run with the
  control rule off, and unused spare flops are taken at their steady value after a structural check; the
  sign-off's `equiv` and `rtl` checks stay binding.
- Flat timing meets hold by +1.2 ps (t48, capture mode at FF, a `scan_en` branch into the distributor),
  after four threshold swaps that name t48's cells (`ECO_FLAT_SWAPS`). A layout that renames or resizes
  them stops the routed ECO stage, and the list must then be made again from the flat timing report.
- After an APB reset the APB side arms one APB cycle after the reset. That covers an acknowledge that the
  core raises up to three core cycles after the request falls only while three core cycles are shorter
  than an APB cycle, as at the specified clocks (0.9375 ns and 10 ns).
- The one-edge core reset test (`core_reset_one_edge`) relies on the lanes holding requests at the reset,
  1,000 cycles into the workload's rebuild. That was seen in a debug run, not checked by the bench, so a
  change of timing ahead of the reset could let it pass without the tiles' early reset.
- A core reset that acts within three core cycles after COMMIT falls to 0 can keep that commit for the
  next pass (the specification's "Configuration, commit and status"). The bench places resets in that
  window and checks that a commit written after them applies once, but checks no fixed outcome there.
- Both resets must act at power-on: the core's side of the commit handshake takes its first value from
  the APB reset, carried into the core by a synchronizer.
- The top's hold buffers vary by about 1,000 in the macro class and 600 at the tile boundary between
  runs that differ only in input margins (t40: 3,878 in all, t43: 5,629, t45: 3,782). t48 has 4,805:
  819 more at the tile boundary, where the top's core registers arrive 43.0 ps after the tiles'
  registers at FF against 24.4 ps on t45 (`make clock-arrivals` on t48 and on t45 laid out again,
  `runs/hold_buffers_t45_t48.rst`). Why the top's tree came out longer on t48 was not traced.
- With the tile's memories clocked only when enabled, their models no longer put X on the read data
  after an idle cycle, so a read of stale data would no longer show as X in simulation.
- The top's own power levers are left: the bank register files' port clock gates (about 31 mW from
  their enable rates) and gating of the top's enable registers. Both rebuilt the top's netlist, and the
  ECO script on that base needed 399 cells against 300 and missed setup (e8, `runs/release12_power.rst`).
- The tile's routed utilization is 60.2%, 0.2 point above its floor; the placement check holds the placed
  tile to 59%, since the tree and the hold buffers come later.
- The tile's flow reads its output ports about 27 ps worse than the sign-off (the budget's reference
  register at its early arrival). The correction and the downsizing that it would allow are recorded in
  `runs/release12_power.rst` and not applied.
- Hold buffers: the flow repairs every clk input's hold 30 ps beyond its budget, for the flat timing's
  later reference edge (bbcac1b); the sign-off's constraints are unchanged.
- The drc deck runs on a sample of windows. The supply vias are counted by definition at both levels by
  an own check (`make grid-vias`), which the memory pin end vias of r6 failed.
- The scan capture check compares a netlist with itself (loaded through the chains against preset), so it
  shows faults of the chains and of the scan enable's switch, not of the capture logic. The capture mode
  times that logic at 10 ns (both levels' sign-off, and `make scan-paths` at the top).
- The bank register files and the tiles' RAMs are the kit's placeholder macros with typical-only timing
  views, and every figure on their paths is an estimate.
- The tile's timing views carry scan_in, scan_out and scan_en arcs since release 1.1 (r10, r11); test_mode has
  none, since the tile does not read it.
- All revisions can leave one lane's request refused for long when requests of several lanes meet at a
  bank in fixed patterns (the specification's Arbitration section). Every pass ends, because a bank with
  a request grants one every cycle.
- No 'tool:' row stands; the sign-off's pending list is empty.
