# Gannet-DPD

Gannet-DPD is the pairwise force engine of one dissipative particle dynamics (DPD) step in a simulation
accelerator. A pass takes up to 1,024 particle records and the stored neighbor lists on a 128-bit
valid/ready input, replays the pairs in four `dpd_tile` partitions of two pair pipelines each, adds every
force into eight accumulator banks through a crossbar, and returns the 1,024 force totals, four per beat,
on a 256-bit output. The core clock is 1,066.7 MHz (0.9375 ns) at SS, 0.63 V, 100 C in ASAP7; APB
configuration runs at 100 MHz, asynchronous. The block holds 20 macros: three in each tile and eight bank
register files in the top's spine. The specification is in `doc/specification.rst` and the ports and
registers in `doc/interface.rst`.

![The top placed, with the four tile abstracts around the spine and its eight bank macros (run p12)](runs/gannet_dpd_placed.png)

**Status: not signed off.** Both levels are placed and meet timing with ideal clocks. The tile has
been routed on an earlier netlist; the top has not been routed, and no whole sign-off run has passed.

## Targets and results

Figures are at SS, 0.63 V, 100 C with 28 ps setup and 8 ps hold uncertainty and 5% OCV. Runs are listed in
`runs/runs.rst`; each figure names its run and the commit it was made at.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pass time, 1,024 records and 6,144 pairs | at most 2,800 cycles | 2,345 cycles (longest pass of the workload run) | `make sim` and `make sim-4state`, 01d7eba |
| Pass with one tile at its full list capacity | - | 2,154 cycles | `make sim`, 01d7eba |
| Tile setup at 0.9375 ns, placed, ideal clocks | WNS at least 0 | +28.9 ps, TNS 0 | p12, cf76537 |
| Tile hold, placed, fast corner | at least 0 | +7.2 ps | p12, cf76537 |
| Top setup at 0.9375 ns, placed, ideal clocks, on the placed tile's views | WNS at least 0 | +52.3 ps, TNS 0 | p12, cf76537 |
| Top hold, placed, fast corner | at least 0 | +12.7 ps | p12, cf76537 |
| Tile cells (sign-off plan) | at most 54,000 | 42,435 | p12 synthesis, cf76537 |
| Top's own cells (sign-off plan) | at most 30,000 | 22,204 | p12 synthesis, cf76537 |
| Macros | 20 | 20 (4 x 3 in the tiles, 8 in the spine) | p12, cf76537 |
| SLVT share of cells | at most 35% | tile 14.9%, top 2.6% | p12 synthesis, cf76537 |
| Static IR drop | tile share 1.0% of the 2.0% sign-off limit | 1.69% in the tile, an estimate at an activity of 0.2 (open) | p11, 7fde070 |
| Mutants caught by the bench | at least 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | sign-off `mutants`, 01d7eba |
| Whole sign-off run, both levels | SIGNOFF PASS | not reached | - |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks the reference model and regenerates the test cases, runs the bench's 12 runs in the four-state
simulator, runs the sign-off command's design, bench and mutants checks, and in parallel synthesizes both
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
| `make tile-views` | the tile's clock tree, routing, GDS and hand-off views: LEF abstract, Liberty for each corner, netlist, SPEF and SDC |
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

- No routed top and no whole sign-off run at either level on the current netlist. The clock tree and routing
  of the top, the top's hand-off views and the `make signoff` target are not written yet.
- The tile's static IR drop estimate (1.69%) is over its 1.0% share.
- Four mutants over all modules and two in control logic survive: a config-beat decode in the tile input
  that only reloads the step one beat early, three constants in the replay controller's credit and
  read-ahead logic that only change timing, the list-beat counter's overflow hold (no run sends a tile
  more than 256 list beats), and the arbiters' round-robin reset. Each still needs a better test.
- The reset synchronizers' test-mode bypass is exercised by no bench run.
