# The metal revision is a metal-only change on the ECO revision's routed top: spare and tie cells
# that the ECO revision's layout already holds are rewired, and no cell is added, removed, moved or
# resized. The changed nets are routed again on M2 to M5 only, with every other net held as it was,
# so the frozen table starts from the ECO revision's final DEF and keeps the base layers (every cell
# and fill cell in its place), the ports, pins, outline and clock tree, and every wire, via and fill
# shape on M6 and above, with V5, which joins M5 to M6 and so belongs only to nets that reach M6.
design = "build/metal/design.json"

[files]
synth = "build/metal/syn/gannet_dpd/synth.v"
def = "build/pnr/gannet_dpd/results/asap7/gannet_dpd/$metal_variant/6_final.def"
gds = "build/pnr/gannet_dpd/results/asap7/gannet_dpd/$metal_variant/6_final.gds"

[vars]
metal_variant = "metal"

[frozen]
start = "build/pnr/gannet_dpd/results/asap7/gannet_dpd/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change below M6 on the ECO revision's layout: only nets that the change needs are routed again, on M2 to M5"
