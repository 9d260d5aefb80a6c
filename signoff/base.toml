design = "design.json"

[files]
synth = "build/syn/gannet_dpd/synth.v"
def = "build/pnr/gannet_dpd/final.def"
gds = "build/pnr/gannet_dpd/final.gds"
