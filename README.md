# Gannet-DPD

Gannet-DPD is the pairwise force engine of one dissipative particle dynamics (DPD) step in a simulation
accelerator. A pass takes up to 1,024 particle records and the stored neighbor lists on a 128-bit
valid/ready input, replays the pairs in four `dpd_tile` partitions of two pair pipelines each, adds every
force into eight accumulator banks through a crossbar, and returns the 1,024 force totals, four per beat,
on a 256-bit output. The core clock is 1,066.7 MHz (0.9375 ns) at SS, 0.63 V, 100 C in ASAP7; APB
configuration runs at 100 MHz, asynchronous. The block holds 20 macros: three in each tile and eight bank
register files in the top's spine. The specification is in `doc/specification.rst` and the ports and
registers in `doc/interface.rst`.

![The release 1.1 top routed, with the four tiles around the spine and its eight bank macros (run t27)](runs/gannet_dpd_routed.png)

**Status: release 1.0 stands; release 1.1 (area recovery) is in progress, see below.** `make signoff` from a fresh
clone of face716, beside the project's checkout so that the lock was compared, gave `SIGNOFF PASS` for the
tile `dpd_tile` (run r7, 28 checks passed), the top `gannet_dpd` (run t23, 29 checks passed) and the ECO
revision `gannet_dpd-eco` (run e1, 30 checks passed), with an empty pending list, and every own check of
both revisions passed (`runs/signoff_clean_face716.rst`). The ECO revision of the bank arbitration is
described below. The RTL is frozen (see below).

## Release 1.1, in progress

Release 1.1 lays out the same netlists (synthesis gives release 1.0's, byte for byte) on smaller outlines,
adds a `capture` mode to both levels, scan arcs to the tile's timing views and three SDCs a level to the
hand-off. The tile is closed on its new outline; the top on it is not yet. Records:
`runs/release11_area.rst`, derivation: the specification's Floorplan section.

![The release 1.1 tile routed, run r10](runs/dpd_tile_routed.png)

| Figure | Release 1.0 (clean face716) | Release 1.1 | Run, commit |
|---|---|---|---|
| Tile die | 174.258 x 134.46 um, 23,431 um2 | 152.01 x 116.91 um, 17,771 um2 (-24.2%) | r10, 68a1387 |
| Tile utilization (cells and macros over the core) | 47.1% | 62.7% (at least 60%) | r10, 68a1387 |
| Tile sign-off | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks, lock compared | r10, 68a1387 |
| Tile setup / hold, sign-off | +13.7 ps / +9.2 ps | +5.3 ps / +9.2 ps | r10, 68a1387 |
| Tile capture mode, worst setup | not timed | +4,502 ps, scan_en to an SE pin | r10, 68a1387 |
| Tile clock slew at TT | 56.8 ps | 36.9 ps | r10, 68a1387 |
| Tile static drop VDD / VSS | 0.55% / 0.82% | 0.53% / 0.53% | r10, 68a1387 |
| Tile mutants, all / control | 27 of 30 / 16 of 20 | 29 of 30 / 16 of 20 | r10, 68a1387 |
| Top die | 370.548 x 344.7 um, 127,728 um2 | 326.052 x 309.69 um, 100,975 um2 (-20.9%) | t27, 68a1387 |
| Area of one engine (the top's die) over 32 engines | 4.087 mm2 | 3.231 mm2, 0.856 mm2 recovered | t27 |
| Top sign-off | SIGNOFF PASS, 29 checks | SIGNOFF FAIL, 26 passed; fails crossings (capture entries, since added), ir (VSS 2.19%), slack (tile clock pin minimum period -2.9 ps; hold in shift and capture, -2 to -9 ps); setup +26.5 ps | t27, 68a1387 |
| ECO cell count / equivalence | 219 of 300 / EQUIVALENT | 251 of 300 / EQUIVALENT | e4 on t27, 68a1387 |
| ECO sign-off | SIGNOFF PASS, 30 checks | not run, its base has not passed | - |

## Targets and results

Figures are at SS, 0.63 V, 100 C with 28 ps setup and 8 ps hold uncertainty and 5% OCV. Runs are listed in
`runs/runs.rst`; each figure names its run and the commit it was made at. "Clean face716" is the run of
`make signoff` from a fresh clone of that commit (release 1.0's run); it rebuilt the layouts r7, t23 and e1
with the same figures as their earlier runs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pass time, 1,024 records and 6,144 pairs | at most 2,800 cycles | 2,345 cycles (longest pass of the workload run) | sign-off `bench`, clean face716 |
| Pass with one tile at its full list capacity | - | 2,154 cycles | sign-off `bench`, clean face716 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, lock compared | r7, clean face716 |
| Tile setup at 0.9375 ns, routed, sign-off | at least 0 | +13.7 ps | r7, clean face716 |
| Tile hold, routed, sign-off | at least 0 | +9.2 ps | r7, clean face716 |
| Tile static IR drop | at most 1.0% | 0.55% (VDD), 0.82% (VSS) | r7, clean face716 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, lock compared | t23, clean face716 |
| Top setup at 0.9375 ns, routed, sign-off | at least 0 | +42.3 ps | t23, clean face716 |
| Top hold, routed, sign-off | at least 0 | +9.2 ps | t23, clean face716 |
| Top clock slew at TT, sign-off | at most 60 ps | 27.6 ps | t23, clean face716 |
| Top static IR drop | at most 2.0% | 1.78% (VDD), 1.89% (VSS) | t23, clean face716 |
| Drop of both levels together | at most 3% a rail | 2.33% (VDD), 2.71% (VSS), the tile's and the top's added | r7 and t23, clean face716 |
| Clock skew and latency at the top's own registers, sign-off | - | 34.1 ps, 368 ps (SS) | t23, clean face716 |
| Clock insertion delay at every register, flat, SS (FF) | - | clk 327 to 431 ps (184 to 250), apb_pclk 188 to 200 ps (109 to 119); in the tile alone 230 to 254 ps (131 to 151) | `make port-clocks`, r7 and t23 (`runs/closure_r7_t23.rst`) |
| Flat timing across both levels, both modes, SS and FF | at least 0 | setup +8.0 ps, hold +9.3 ps (func); shift setup +799 ps | `make own-checks`, clean face716 |
| Scan shift through every chain of the final netlists | all pass | tile 8 of 8, top 40 of 40 | `make scan-shift-*`, clean face716 |
| Scan capture, one capture edge from a loaded state, final netlists | no mismatch | tile 60,968 and top 286,520 flop comparisons over 8 patterns, 0 mismatches | `make scan-capture-*`, r7 and t23 |
| No control output unknown after reset, final netlists | all known | tile and top pass | `make netlist-x-*`, clean face716 |
| Timing views ordered slow > typical > fast, every delay arc | all in order | tile 330 and top 670 arcs, both revisions | `make lib-corners` on the hand-off views of clean face716 |
| Tile cells | at most 54,000 | 42,435 (synthesis), 42,296 placed logic cells | clean face716 |
| Top's own cells | at most 30,000 | 20,260 (synthesis), 20,246 | clean face716 |
| Placed cells over all levels (`all_levels_cells`) | about 123,000 in the requirements' estimate | 189,430 | t23 and r7, clean face716 |
| Macros | 20 | 20 (4 x 3 in the tiles, 8 in the spine) | t23 |
| SLVT share of cells, both levels | at most 35% | 13.4% | `make level-figures`, clean face716 |
| Utilization | tile 45 to 65%, top 10 to 60% of the spine | tile 47.1%, top 20.8% | `make level-figures`, clean face716 |
| Mutants caught by the bench | at least 85% of 30, 70% of 20 in control | top 93.3% (28 of 30) and 95% (19 of 20); tile 90% (27 of 30) and 80% (16 of 20) | sign-off `mutants`, clean face716 |
| Line and branch coverage | 90% | passes at both levels | sign-off `coverage`, clean face716 |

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
routed top (`make eco-final`, run e1 on t23, `runs/eco_e1.rst`), with no tile run: the mask from
synthesis of the patched arbiter, built from the spare group beside each arbiter and new cells, each
bank's new register on a spare flop of its arbiter's clock leaf, stitched into a chain, then the routed
slew stage for the new loads. The specification's Arbitration section gives both rules, their bounds
and their reset, and `doc/design_review.rst` the review of the ECO's plan (E-1 to E-8).

| Figure | Base | ECO | Run, commit |
|---|---|---|---|
| Longest pass of the sustained workload | 2,345 cycles | 2,346 cycles (at most 2,800) | `make sim`, `make sim REV=eco`, clean face716 |
| Top cells added, removed, resized or moved | - | 219 (at most 300): 202 added (6 of them repeaters), 17 resized, 2 moved, 32 spares used | `make eco-count`, e1, clean face716 |
| Equivalence | base netlist to the frozen RTL: sign-off `equiv` and `rtl` pass | ECO netlist to the patched RTL: EQUIVALENT (`make eco-equiv`), sign-off `equiv` passes | clean face716 (e1) |
| Setup and hold at sign-off | +42.3 ps, +9.2 ps | +3.8 ps, +8.6 ps | clean face716 (t23; e1, sign-off of the eco variant) |
| Clock slew at TT, sign-off | 27.6 ps | 27.6 ps | clean face716 (t23; e1) |
| Static IR drop, VDD / VSS | 1.78%, 1.89% | 1.78%, 1.89% | clean face716 (t23; e1) |
| Scan shift and capture on the final netlist | 40 of 40 chains; 286,520 comparisons, 0 mismatches | 40 of 40 chains (34 and 36 at 660 flops); 286,584 comparisons, 0 mismatches | clean face716 (r7 with t23; r7 with e1) |
| Sign-off | SIGNOFF PASS, 29 checks, lock compared (`gannet_dpd-base`) | SIGNOFF PASS, 30 checks, lock compared (`gannet_dpd-eco`) | clean face716 (t23; e1) |

The ECO's sign-off configuration is the variant `eco` of `signoff/gannet_dpd.toml` (`signoff run
signoff/gannet_dpd.toml -D variant=eco`, name `gannet_dpd-eco`). It includes the same locked limits and a
`[frozen]` table on the base's routed DEF that keeps ports, pins, outline, clock tree and placement, with
the eight spare flops that became the new registers and two base cells that legalization moved beside
the new cells excepted, and the layers that the change leaves alone, V7 to M9 (the power grid; signals
route up to M7). `base_layers` is not kept, since this is no metal-only change: the ECO's cells take fill
out of the spine's rows, and the router touched about 800 nets on every layer from M1 to M7. `make signoff` builds both revisions
and runs every check of both.

## Release

**Release 1.0 is commit 628e831**, and it is rebuilt from that commit (`git checkout 628e831`, then
`make signoff`): later commits carry release 1.1's outlines, constraints and checks. Both revisions are signed off: `make signoff` from a fresh clone of
face716, beside the project's checkout so that the lock was compared, gave SIGNOFF PASS for `dpd_tile`,
`gannet_dpd` (base) and `gannet_dpd-eco`, with an empty pending list and no step failed
(`runs/signoff_clean_face716.rst`); the results above name that run. Between face716 and 628e831 no input
of a layout, a netlist or a sign-off configuration changed: the commits add the timing-view corner check
(`make lib-corners`, now part of `make signoff`, run on that run's views of both revisions and passed),
keep `make docs` from reading its own bad case, and change documents and records. What is closed: the
base revision at tile and top, the ECO revision's equivalence to its patched RTL and its sign-off on the
same targets, and the pass time of both revisions in the sustained run. What is open is listed under Open
items below. Commits after 628e831 are named there with what they change.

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
- Release 1.1's top (t27) does not pass its sign-off: the capture mode's crossings had no entry (the
  entries now name capture, and `--only crossings` on t27 passes; no whole sign-off has run on it), VSS drops 2.19% against 2.0% on the
  narrower die's 30 M7 pin shapes a rail, the tiles' clock pins miss their minimum period by 2.9 ps at
  SS, and hold misses by 2 to 9 ps from rst_n in shift and capture and from scan_en in capture, which the
  flow does not hold-repair. The own flat timing fails on the same causes. `runs/release11_area.rst`
  gives each cause; the ECO revision's sign-off waits for the base.
- The scan capture check compares a netlist with itself (loaded through the chains against preset), so it
  shows faults of the chains and of the scan enable's switch, not of the capture logic. The capture mode
  now times that logic at 10 ns (both levels' sign-off, and `make scan-paths` at the top).
- The tile's timing views carry scan_in, scan_out and scan_en arcs since release 1.1 (r10); test_mode has
  none, since the tile does not read it.
- The slack guard of the routed slew ECO now has a bad case of its own (`make top-eco-slack-guard-bad`,
  seen to stop the stage on t27), beside the move guard's (`make top-eco-guard-bad`).
- Both revisions can leave one lane's request refused for long when requests of several lanes meet at a
  bank in fixed patterns (the specification's Arbitration section). Every pass ends, because a bank with
  a request grants one every cycle.
