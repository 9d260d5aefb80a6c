# Gannet-DPD

Gannet-DPD is the pairwise force engine of one dissipative particle dynamics (DPD) step in a simulation
accelerator. A pass takes up to 1,024 particle records and the stored neighbor lists on a 128-bit
valid/ready input, replays the pairs in four `dpd_tile` partitions of two pair pipelines each, adds every
force into eight accumulator banks through a crossbar, and returns the 1,024 force totals, four per beat,
on a 256-bit output. The core clock is 1,066.7 MHz (0.9375 ns) at SS, 0.63 V, 100 C in ASAP7; APB
configuration runs at 100 MHz, asynchronous. The block holds 20 macros: three in each tile and eight bank
register files in the top's spine. The specification is in `doc/specification.rst` and the ports and
registers in `doc/interface.rst`.

![The top routed, with the four tiles around the spine and its eight bank macros (run t20)](runs/gannet_dpd_routed.png)

**Status: not signed off.** `make signoff` was run from a clean checkout of 0cb048c. The tile `dpd_tile`
is signed off there (`SIGNOFF PASS`, run r6, the same layout as r5). The top `gannet_dpd` (run t20) passed
26 checks and failed two: clock slew at 64 clock pins (67.8 ps against 60 at TT) and 70 markers of two M4
rules at one place inside a tile's supply grid vias. Both stand in `signoff/pending` and under open items
below. The RTL is frozen (see below).

## Targets and results

Figures are at SS, 0.63 V, 100 C with 28 ps setup and 8 ps hold uncertainty and 5% OCV. Runs are listed in
`runs/runs.rst`; each figure names its run and the commit it was made at.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pass time, 1,024 records and 6,144 pairs | at most 2,800 cycles | 2,345 cycles (longest pass of the workload run) | `make sim`, `make sim-4state`, 5fbc813 |
| Pass with one tile at its full list capacity | - | 2,154 cycles | `make sim`, 5fbc813 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; again from a clean checkout, 26 passed (lock not compared there) | r5, layout 2b3a53a; r6, 0cb048c |
| Tile setup at 0.9375 ns, routed, sign-off | at least 0 | +13.7 ps | r5, 2b3a53a |
| Tile hold, routed, sign-off | at least 0 | +9.2 ps | r5, 2b3a53a |
| Tile static IR drop | at most 1.0% | 0.82% (VSS), 0.55% (VDD) | r5, 2b3a53a |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; drc and clocks open (see below) | t20, 0cb048c, clean checkout |
| Top setup at 0.9375 ns, routed, sign-off | at least 0 | +17.2 ps | t20, 0cb048c |
| Top hold, routed, sign-off | at least 0 | +3.7 ps | t20, 0cb048c |
| Top clock slew at TT, sign-off | at most 60 ps | 67.8 ps, 64 of 5,361 pins over | t20, 0cb048c |
| Top data slew, sign-off | at most 320 ps | met at every corner | t20, 0cb048c |
| Top setup and hold, routed, flow's extraction | at least 0 | +12.8 ps (SS), +7.3 ps (FF), after the routed ECO | t20, 0cb048c |
| Flat timing across both levels, both modes, SS and FF | at least 0 | setup +8.0 ps, hold +6.6 ps (func); shift setup +688 ps | `make own-checks`, t20 and r6 |
| Scan shift through every chain of the final netlists | all pass | tile 8 of 8, top 40 of 40 | `make scan-shift-*`, t20 and r6 (`make signoff`) |
| No control output unknown after reset, final netlists | all known | tile and top pass | `make netlist-x-*`, t20 and r6 (`make signoff`) |
| Tile cells | at most 54,000 | 42,435 | r5 synthesis |
| Top's own cells | at most 30,000 | 20,260 | t20 synthesis |
| Macros | 20 | 20 (4 x 3 in the tiles, 8 in the spine) | t20 |
| SLVT share of cells, both levels | at most 35% | 13.1% | `make level-figures`, t20 and r6 |
| Utilization | tile 45 to 65%, top 10 to 60% of the spine | tile 47.1%, top 20.9% | `make level-figures`, t20 and r6 |
| Mutants caught by the bench | at least 85% of 30, 70% of 20 in control | top 93.3% (28 of 30) and 90% (18 of 20); tile passes | sign-off `mutants` alone at 8d3ffcc; tile r6 |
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
| `make top-eco` | the top's clock tree and routing, then the routed ECO stage that puts repeaters on nets still over the slew limit (`flow/gannet_dpd/eco_slew.tcl`) |
| `make top-final` | the top through the routed ECO to its final report and GDS on the tile's hand-off views (`build/pnr/gannet_dpd/final.def`, `final.gds`) |
| `make signoff` | both levels from synthesis to GDS, the sign-off command on each level, and the own checks below |
| `make own-checks` | flat timing across the hierarchy in both modes at SS and FF, port-register clock arrival at both levels, SLVT share, utilization and pass time |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift through every chain of the final netlists |
| `make netlist-x-tile`, `make netlist-x-top` | no control output unknown after reset in the final netlists, in the four-state simulator |
| `make picture` | the layout picture of `runs/` |
| `make check-floorplan-bad`, `make check-merge-bad` | the floorplan, abstract and GDS merge checks on their bad cases, each of which must fail |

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

## RTL freeze

The RTL is frozen at the tag `rtl-freeze` (commit ba91927). `rtl/` has not changed since 2170c96, and
the layouts of r6 and t20 were made from it. The outlines that join the limits at freeze are those of the
specification's Floorplan section: the tile 174.258 x 134.46 um and the top 370.548 x 344.7 um. Changes
from here on are ECOs: the frozen RTL and scripts stay as they are, and an ECO is a script on the routed
database, with any RTL or test change as a patch in `eco/`.

## Open items

- Top sign-off (t20): clock slew at TT of up to 67.8 ps against 60 at 64 of 5,361 clock pins. The APB
  register file lies thinly beside the bank macros, and its leaves of 20 to 26 registers still span about
  50 um with their buffers at one end. Smaller leaves (t21) did not help. One core-clock trunk net to bank
  clock gates up to 135 um apart also misses. The placement of the APB register file is the next step
  (`runs/top_route_t18_t21.rst`).
- Top sign-off (t20): drc, 70 markers of M4.S.2 and M4.W.3 at one place inside u_tile_2, on via arrays of
  the tile's own supply grid with a 0.096 um M4 enclosure. The tile's own sign-off passed on its sampled
  windows, which did not include that place; the deck samples 266 of the top's 1,330 windows, so the
  same vias may stand elsewhere in the tiles. The tile's grid needs a fix and a new tile run.
- The routed ECO stage finds no free row near its repeaters when the spine is crowded: with the smaller
  clock leaves of t21, its repeaters landed 14 to 68 um from their places and setup fell to -83 ps at the
  sign-off. It has no guard against that yet, and a run whose ECO loses setup has to be read by hand.
- `make signoff` from a clean checkout (0cb048c) ran its own checks without a bench log and stopped them;
  the target now runs the bench first. That run's clone stood where the sign-off finds no lock folder, so
  its `lock` check was not compared.
- Surviving mutants at the top (sign-off `mutants` at 8d3ffcc): a config-beat decode in the tile input
  that only loads the step one beat early, a constant in the replay controller's partner read-ahead that
  only delays one list read when 22 or more partner bytes are buffered, the status snapshot's load enable
  in the clock-domain crossing, which only reloads the same value, and the arbiters' round-robin reset.
  The last was caught by a hand-made copy of the mutant (one bank arbiter with its reset inverted changes
  the workload's rebuild pass from 2,345 to 2,352 cycles), but the sign-off's own mutant survives, and the
  difference was not traced. The workload and full-tile runs check the specification's pass times exactly,
  which were measured on this RTL.
- Scan capture is exercised by no bench or netlist run; the scan check covers shift only. The test-mode
  reset bypass is checked at the ports in the core-reset run (in_ready and out_valid close at the next
  edge), from the specification's reset section read together with the synchronous-reset registers.
