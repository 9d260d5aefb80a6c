# Gannet-DPD

Gannet-DPD is the pairwise force engine of one dissipative particle dynamics (DPD) step in a simulation
accelerator. A pass takes up to 1,024 particle records and the stored neighbor lists on a 128-bit
valid/ready input, replays the pairs in four `dpd_tile` partitions of two pair pipelines each, adds every
force into eight accumulator banks through a crossbar, and returns the 1,024 force totals, four per beat,
on a 256-bit output. The core clock is 1,066.7 MHz (0.9375 ns) at SS, 0.63 V, 100 C in ASAP7; APB
configuration runs at 100 MHz, asynchronous. The block holds 20 macros: three in each tile and eight bank
register files in the top's spine. The specification is in `doc/specification.rst` and the ports and
registers in `doc/interface.rst`.

![The top routed, with the four tiles around the spine and its eight bank macros (run t17)](runs/gannet_dpd_routed.png)

**Status: not signed off.** The tile `dpd_tile` is signed off: `SIGNOFF PASS` on its routed layout
(run r5, at the current RTL). The top `gannet_dpd` is routed clean to GDS on the tile's hand-off views
(run t17), but its whole sign-off run still fails on clock and data slew and on one setup path of 7.5 ps.
These stand in `signoff/pending` and under open items below.

## Targets and results

Figures are at SS, 0.63 V, 100 C with 28 ps setup and 8 ps hold uncertainty and 5% OCV. Runs are listed in
`runs/runs.rst`; each figure names its run and the commit it was made at.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pass time, 1,024 records and 6,144 pairs | at most 2,800 cycles | 2,345 cycles (longest pass of the workload run) | `make sim`, `make sim-4state`, 5fbc813 |
| Pass with one tile at its full list capacity | - | 2,154 cycles | `make sim`, 5fbc813 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | r5, layout 2b3a53a |
| Tile setup at 0.9375 ns, routed, sign-off | at least 0 | +13.7 ps | r5, 2b3a53a |
| Tile hold, routed, sign-off | at least 0 | +9.2 ps | r5, 2b3a53a |
| Tile static IR drop | at most 1.0% | 0.82% (VSS), 0.55% (VDD) | r5, 2b3a53a |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 22 checks passed; drc, lvs, electrical, slack, clocks, levels open (see below) | t17, 92fc1b2 |
| Top setup at 0.9375 ns, routed, sign-off | at least 0 | -7.5 ps at one endpoint of 11,851 | t17, 92fc1b2 |
| Top setup and hold, routed, flow's extraction | at least 0 | +10.2 ps (SS), +8.4 ps (FF) | t17, 92fc1b2 |
| Flat timing across both levels, both modes, SS and FF | at least 0 | setup +8.0 ps, hold +7.8 ps (func); shift setup +749 ps | `make own-checks`, t17 and r5 |
| Scan shift through every chain of the final netlists | all pass | tile 8 of 8, top 40 of 40 | `make scan-shift-*`, t17 and r5 |
| Tile cells | at most 54,000 | 42,435 | r5 synthesis |
| Top's own cells | at most 30,000 | 20,260 | t17 synthesis |
| Macros | 20 | 20 (4 x 3 in the tiles, 8 in the spine) | t17 |
| SLVT share of cells, both levels | at most 35% | 12.8% | `make level-figures`, t17 and r5 |
| Utilization | tile 45 to 65%, top 10 to 60% of the spine | tile 47.1%, top 21.5% | `make level-figures`, t17 and r5 |
| Mutants caught by the bench | at least 85% of 30, 70% of 20 in control | top 86.7% and 90%; tile passes | sign-off `mutants`, CI at 7beff15 and r5 |
| Line and branch coverage | 90% | passes at both levels | sign-off `coverage`, CI at 7beff15 and r5 |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks the reference model and regenerates the test cases, runs the bench's 12 runs in the four-state
simulator, runs the sign-off command's design, bench, mutants and coverage checks, and in parallel synthesizes both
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
| `make tile-views` | the tile's clock tree, routing, GDS and hand-off views (`build/pnr/dpd_tile_final/`): LEF abstract, Liberty for the slow, fast and typical corners, netlist, SPEF, SDC and GDS |
| `make top-final` | the top's clock tree, routing and GDS on the tile's hand-off views (`build/pnr/gannet_dpd/final.def`, `final.gds`) |
| `make signoff` | both levels from synthesis to GDS, the sign-off command on each level, and the own checks below |
| `make own-checks` | flat timing across the hierarchy in both modes at SS and FF, port-register clock arrival at both levels, SLVT share, utilization and pass time |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift through every chain of the final netlists |
| `make netlist-x-tile`, `make netlist-x-top` | no control output unknown after reset in the final netlists, in the four-state simulator |
| `make picture` | the layout picture of `runs/` |

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from committed files.

## Tools

The project needs, on PATH: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS signs
off), the synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with its ASAP7 platform, Verilator,
OpenROAD and OpenSTA, and Python 3 with NumPy and pytest. Everything that names a particular tool's
commands lives in `tools/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers of the macros, clock gate and synchronizers |
| `tb/` | the self-checking testbench and its run list |
| `model/` | the bit-exact reference model of a pass and the generator of `tests/cases/` |
| `constraints/` | SDC by level, with the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree and report scripts of each level |
| `scripts/` | own checks: floorplan and abstract, reset ports, layout picture |
| `signoff/` | the sign-off configuration of each level and its locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | the records of the runs that decided something |

## Open items

- Top sign-off (run t17): drc and lvs. The merged GDS holds the mirrored tiles u_tile_2 and u_tile_3
  off their place in the layout database (the GDS has them at x = 5.184 and 191.106 um where the
  database has 5.184 and 191.136 um, MX), and the drc markers follow from that.
- Top sign-off (run t17): data slew at 79 pins over the 320 ps limit at SS, worst 0.99 ns. test_mode runs
  unbuffered from the west edge to the four tiles, which do not read it, and to the reset synchronizers'
  bypass gates; the repair after routing does not buffer a net that case analysis holds.
- Top sign-off: clock slew at TT up to 90 ps against 60 at 378 of 5,361 clock pins. The trees are built
  for 50 ps on estimated M5 wire, and the routed leaves come out slower.
- Top sign-off: setup misses by 7.5 ps at SS on one path, out_ready to u_drain.pending.
- `make signoff` has not yet been run from a clean checkout, and RTL freeze is not declared.
- Four mutants over all modules and two in control logic survive at the top: a config-beat decode in the
  tile input that only reloads the step one beat early, three constants in the replay controller's
  credit and read-ahead logic that only change timing, the list-beat counter's overflow hold (no run sends
  a tile more than 256 list beats), and the arbiters' round-robin reset. Each still needs a better test.
- The reset synchronizers' test-mode bypass and the capture side of scan are exercised by no bench or
  netlist run; the scan check covers shift only.
