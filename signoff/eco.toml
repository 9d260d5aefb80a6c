design = "build/eco/design.json"

[files]
synth = "build/eco/syn/gannet_dpd/synth.v"
def = "build/pnr/gannet_dpd/results/asap7/gannet_dpd/eco/6_final.def"
gds = "build/pnr/gannet_dpd/results/asap7/gannet_dpd/eco/6_final.gds"

# The ECO places 196 new cells and 6 repeaters in the spine's rows, which takes fill out of them, and
# routes about 800 nets again on M1 to M7, so base_layers (a metal-only change) cannot hold and M1 to M7
# are not kept. Cells, places, ports, pins, outline and the clock tree are, and so are the layers that the
# change leaves alone: V7 to M9, which carry only the power grid, since signals route up to M7.
[frozen]
start = "build/pnr/gannet_dpd/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_arb_*.total_won*", "spare_*", "_26209_", "rebuffer2234"]
reason = "the spare flops that become the arbiters' total_won registers on their clock leaves, and two base cells that legalization moved beside the new cells"
