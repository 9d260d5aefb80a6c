# The ECO places about 200 new cells and a few repeaters in the spine's rows, which takes fill out of
# them, and routes about 800 nets again on M1 to M7, so base_layers (a metal-only change) cannot hold and
# M1 to M7 are not kept. Cells, places, ports, pins, outline and the clock tree are, and so are the layers
# that the change leaves alone: V7 to M9, which carry only the power grid, since signals route up to M7.
# The table is written by make eco-frozen from this run's cell listing: besides the spares, it excepts
# only base cells that the ECO both resized and moved, which differ from one base to the next.
include = "build/eco/frozen.toml"

design = "build/eco/design.json"

[files]
synth = "build/eco/syn/gannet_dpd/synth.v"
def = "build/pnr/gannet_dpd/results/asap7/gannet_dpd/eco/6_final.def"
gds = "build/pnr/gannet_dpd/results/asap7/gannet_dpd/eco/6_final.gds"
