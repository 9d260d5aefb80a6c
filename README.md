# Gannet-DPD

Gannet-DPD is the pairwise force engine of one dissipative particle dynamics (DPD) step in a simulation
accelerator. A pass takes up to 1,024 particle records and the stored neighbor lists on a 128-bit
valid/ready input, replays the pairs in four `dpd_tile` partitions of two pair pipelines each, adds every
force into eight accumulator banks through a crossbar, and returns the 1,024 force totals, four per beat,
on a 256-bit output. The core clock is 1,066.7 MHz (0.9375 ns) at SS, 0.63 V, 100 C in ASAP7; APB
configuration runs at 100 MHz, asynchronous. The block holds 20 macros: three in each tile and eight bank
register files in the top's spine. The specification is in `doc/specification.rst` and the ports and
registers in `doc/interface.rst`.

![The release 1.1 top routed, with the four tiles around the spine and its eight bank macros (run t29)](runs/gannet_dpd_routed.png)

**Status: release 1.1 is commit c525818.** `make signoff` from a fresh clone of c525818, beside the
project's checkout so that the lock was compared, gave `SIGNOFF PASS` for the tile `dpd_tile` (run r11,
28 checks passed), the top `gannet_dpd` (run t29, 29 checks passed) and the ECO revision `gannet_dpd-eco`
(run e7, 30 checks passed), with an empty pending list, and every own check of both revisions passed
(`runs/signoff_clean_c525818.rst`). Release 1.1 lays out release 1.0's netlists (synthesis gives them
byte for byte) on smaller outlines, adds a `capture` mode to both levels, scan arcs to the tile's timing
views and three SDCs a level to the hand-off. Release 1.0 is commit 628e831 (see Release below). The
ECO revision of the bank arbitration is described below. The RTL is frozen (see below).

![The release 1.1 tile routed, run r11](runs/dpd_tile_routed.png)

## Targets and results

Figures are at SS, 0.63 V, 100 C with 28 ps setup and 8 ps hold uncertainty and 5% OCV. Runs are listed in
`runs/runs.rst`; each figure names its run. "Clean c525818" is the run of `make signoff` from a fresh
clone of that commit, release 1.1's run; it rebuilt the layouts r11, t29 and e7 with the same figures as
their earlier runs. "Clean face716" is release 1.0's run, on the layouts r7, t23 and e1. The derivation of
the new outlines is in the specification's Floorplan section and the runs that led to them in
`runs/release11_area.rst`.

| Target | Limit | Release 1.1 (clean c525818) | Release 1.0 (clean face716) |
|---|---|---|---|
| Tile die | about 18,400 um2, at most 18,400 in the goals | 152.01 x 116.91 um, 17,771 um2 (r11) | 174.258 x 134.46 um, 23,431 um2 (r7) |
| Tile utilization, cells and macros over the core | at least 60% | 63.0% (7,265 um2 of cells, 3,511 um2 of macros) | 47.1% (7,149 um2 of cells) |
| Top die | about 104,000 um2, at most 104,000 in the goals | 326.052 x 309.69 um, 100,975 um2 (t29) | 370.548 x 344.7 um, 127,728 um2 (t23) |
| Area of one engine, and of the accelerator's 32 | - | 0.1010 mm2; 3.231 mm2 for 32 | 0.1277 mm2; 4.087 mm2 for 32 |
| Area recovered | - | 26,753 um2 an engine (20.9%); 0.856 mm2 over 32 engines | - |
| Pass time, 1,024 records and 6,144 pairs | at most 2,800 cycles | 2,345 cycles | 2,345 cycles |
| Pass with one tile at its full list capacity | - | 2,154 cycles | 2,154 cycles |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, lock compared | SIGNOFF PASS, 28 checks |
| Tile setup / hold, routed, sign-off | at least 0 | +28.4 ps / +1.9 ps | +13.7 ps / +9.2 ps |
| Tile capture mode, worst setup | at least 0 | +4,501 ps, scan_en to an SE pin | not timed |
| Tile clock slew at TT | at most 60 ps | 36.9 ps | 56.8 ps |
| Tile static drop, VDD / VSS | at most 1.0% | 0.53% / 0.53% | 0.55% / 0.82% |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock compared | SIGNOFF PASS, 29 checks |
| Top setup / hold, routed, sign-off | at least 0 | +37.8 ps / +7.3 ps | +42.3 ps / +9.2 ps |
| Tiles' clock pins, minimum period against 0.9375 ns, SS | at least 0 | +22.4 ps | - |
| Top capture mode, worst setup | at least 0 | +3,978 ps, scan_en to an SE pin | not timed |
| Top clock slew at TT | at most 60 ps | 24.6 ps | 27.6 ps |
| Top static drop, VDD / VSS | at most 2.0% | 1.19% / 1.20% | 1.78% / 1.89% |
| Drop of both levels together, VDD / VSS | at most 3% | 1.72% / 1.73% | 2.33% / 2.71% |
| Power of the workload at TT, top with tiles | - | 264.3 mW | 261.9 mW |
| Flat timing across both levels, three modes, SS and FF (`make own-checks`) | at least 0 | setup +22.4 ps, hold +1.9 ps (every mode) | setup +8.0 ps, hold +9.3 ps (func) |
| Scan shift through every chain of the final netlists | all pass | tile 8 of 8, top 40 of 40 | tile 8 of 8, top 40 of 40 |
| Scan capture, one capture edge from a loaded state | no mismatch | 0 mismatches at both levels | 0 mismatches at both levels |
| No control output unknown after reset, final netlists | all known | tile and top pass | tile and top pass |
| Timing views ordered slow > typical > fast (`make lib-corners`) | all in order | tile 330 and top 670 arcs, both revisions | tile 330 and top 670 arcs |
| Tile cells / top's own cells | at most 54,000 / 30,000 | 42,435 / 20,260 (synthesis, release 1.0's netlists) | 42,435 / 20,260 |
| Macros | 20 | 20 (4 x 3 in the tiles, 8 in the spine) | 20 |
| SLVT share of cells, both levels | at most 35% | 19.6% | 13.4% |
| Utilization of the top's spine rows | 10 to 60% | 26.1% | 20.8% |
| Mutants caught by the bench, top | at least 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Mutants caught by the bench, tile | the same bars | 29 of 30, 16 of 20 | 27 of 30, 16 of 20 |
| Line and branch coverage | 90% | passes at both levels | passes at both levels |

The cell count is above the requirements' early estimate because each tile needs its two pair
pipelines (PIPES_PER_TILE = 2) for its three macros and the pass time: one pipeline is about 13,000 cells
of ASAP7 logic with 17 multipliers, and the lane queues add about 4,700 flops a tile. The specification's
planned sizes were corrected at the first synthesis (`runs/synthesis_size.rst`), and no function was cut to
reach the estimate.

## ECO revision

After netlist freeze the arbitration changes for the second stepping: when an i-force total and a reaction
force compete for a bank, the total wins unless a total won that bank in the previous cycle. Both
revisions ship. The base keeps the frozen round robin; the ECO revision is the patch
`eco/dpd_bank_arbiter.patch` with the mask module `eco/dpd_bank_eligible.sv`, which make applies to a
copy of `rtl/` (`make eco-rtl`, `REV=eco` for the bench). Its layout is a scripted stage on the base's
routed top (`make eco-final`; release 1.1's run e7 on t29, `runs/release11_area.rst`; release 1.0's e1 on t23, `runs/eco_e1.rst`), with no tile run: the mask from
synthesis of the patched arbiter, built from the spare group beside each arbiter and new cells, each
bank's new register on a spare flop of its arbiter's clock leaf, stitched into a chain, then the routed
slew stage for the new loads. The specification's Arbitration section gives both rules, their bounds
and their reset, and `doc/design_review.rst` the review of the ECO's plan (E-1 to E-8).

| Figure | Base (t29) | ECO (e7) | Release 1.0's ECO (e1) |
|---|---|---|---|
| Longest pass of the sustained workload | 2,345 cycles | 2,346 cycles (at most 2,800) | 2,346 cycles |
| Top cells added, removed, resized or moved | - | 245 (at most 300): 202 added (6 of them repeaters), 43 resized, 3 moved, 32 spares used | 219 |
| Equivalence | base netlist to the frozen RTL: sign-off `equiv` and `rtl` pass | ECO netlist to the patched RTL: EQUIVALENT (`make eco-equiv`), sign-off `equiv` passes | the same |
| Setup and hold at sign-off | +37.8 ps, +7.3 ps | +15.8 ps, +7.3 ps | +3.8 ps, +8.6 ps |
| Clock slew at TT, sign-off | 24.6 ps | 24.6 ps | 27.6 ps |
| Static IR drop, VDD / VSS | 1.19%, 1.20% | 1.19%, 1.20% | 1.78%, 1.89% |
| Sign-off | SIGNOFF PASS, 29 checks, lock compared (`gannet_dpd-base`) | SIGNOFF PASS, 30 checks, lock compared (`gannet_dpd-eco`) | SIGNOFF PASS, 30 checks |

All figures of the first two columns are from the clean run of c525818. The ECO revision's worst setup
path (+15.8 ps) runs from a tile's acc_slot output through an arbiter to the crossbar's lane grant;
release 1.0's ECO kept +3.8 ps on its grant paths. The layout script now takes each grant from its
winner register's D net (c525818): on t29 a net that matched the grant only over random patterns was
taken, and both equivalence checks failed (e6, `runs/release11_area.rst`).

The ECO's sign-off configuration is the variant `eco` of `signoff/gannet_dpd.toml` (`signoff run
signoff/gannet_dpd.toml -D variant=eco`, name `gannet_dpd-eco`). It includes the same locked limits and a
`[frozen]` table on the base's routed DEF that keeps ports, pins, outline, clock tree and placement, with
the spares that the ECO used and the base cells that it both resized and moved excepted (a table that
`make eco-frozen` writes from the ECO's own cell listing, since each base has other cells), and the layers that the change leaves alone, V7 to M9 (the power grid; signals
route up to M7). `base_layers` is not kept, since this is no metal-only change: the ECO's cells take fill
out of the spine's rows, and the router touched about 800 nets on every layer from M1 to M7. `make signoff` builds both revisions
and runs every check of both.

## Release

**Release 1.1 is commit c525818.** `make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` from a fresh clone of
c525818, beside the project's checkout so that the lock was compared, gave SIGNOFF PASS for `dpd_tile`,
`gannet_dpd` (base) and `gannet_dpd-eco`, with an empty pending list and no step failed
(`runs/signoff_clean_c525818.rst`); the results above name that run. Commits after c525818 change only
records and documents. What is closed: both outlines at every target of release 1.0, the base revision
at tile and top, the ECO revision's equivalence to its patched RTL and its sign-off, the capture mode at
both levels, the tile's scan arcs in its views, and the pass time of both revisions in the sustained run.
What is open is listed under Open items below.

**Release 1.0 is commit 628e831**, and it is rebuilt from that commit (`git checkout 628e831`, then
`make signoff`): later commits carry release 1.1's outlines, constraints and checks. Release 1.0 was
signed off by `make signoff` from a fresh clone of face716 (`runs/signoff_clean_face716.rst`); between
face716 and 628e831 no input of a layout, a netlist or a sign-off configuration changed.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks the reference model and regenerates the test cases, reads every reStructuredText document with
docutils (failing on any warning, with a bad case that must fail), runs the timing-view corner check's bad case, runs the bench's 12 runs in the four-state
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

The RTL was frozen at commit ba91927. `rtl/` has not changed since 2170c96, and
every layout since r6 and t20, r7 and t23 among them, was made from it. Release 1.0's outlines were the tile 174.258 x 134.46 um and
the top 370.548 x 344.7 um; release 1.1's are in the specification's Floorplan section, on the same netlists. Changes
from here on are ECOs: the frozen RTL and scripts stay as they are, and an ECO is a script on the routed
database, with any RTL or test change as a patch in `eco/`.

## Open items

- Surviving mutants at the top (sign-off `mutants`, clean face716): 5, config beat 1's case match stuck
  at 0 in the logic of `cfg_step` alone, which beat 2 writes right before any pair uses it; 29, a
  constant in the replay controller's partner read-ahead that only changes the buffer's peak fill; and
  110, the status snapshot's load enable in the clock-domain crossing, which only reloads the same
  value. No legal input sequence shows any of them at a port; `tb/README.rst` gives the argument and the
  probes that see 5 and 110 in our own runs. Mutant 105 (the arbiters' order reset) is now caught by the
  arbitration run. The ECO revision's sign-off leaves the same three (numbered 4, 30 and 110 in its draw).
- Surviving mutants at the tile. In release 1.0's run (clean face716) the tile's sign-off bench ran
  only the workload run: 27 of 30 and 16 of 20 caught, above the bars, with survivors 18, 19, 24, 98,
  100, 101 and 103. Commit 33f8acc, after the release, changes only the tile's sign-off bench: the top's
  twelve runs, and the same bench on the ECO revision's arbiters as an extra bench, since only that
  revision reads a lane's total flag. The tile's whole sign-off at 33f8acc on the layouts of the release
  run gave SIGNOFF PASS, 28 checks, lock compared, with 29 of 30 and 16 of 20 caught (24 and 19 now
  caught; 93.3% by the base bench alone, the figure that binds at a release), and the same layout
  figures. Left: 18 and 101, not yet traced, and 98, 100 and 103, argued in `tb/README.rst` to change
  nothing at a port but not proved.
- The drc deck runs on a sample of windows (266 of the top's 1,330). The supply vias are counted by
  definition at both levels by an own check (`make grid-vias`), which the memory pin end vias of r6 failed.
- Release 1.1's margins that are thinner than release 1.0's: the tile's hold is +1.9 ps at FF (r11; +9.2 ps
  in r7), since its flow now repairs setup to 15 ps over the constraint, and its flat hold at the top is
  the same path at +1.9 ps; the top's hold is +7.3 ps (t29). The tile's flow ends at +1.65 ps of setup on
  its own extraction, where the sign-off reads +28.4 ps.
- The top's flow repairs the particle input's hold 20 ps beyond its budget, for the flat timing's later
  reference edge (`runs/release11_area.rst`); the sign-off's constraints are unchanged.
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
