kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan capture: scan_en low, test_mode high, both clocks at the shift clock's 100 MHz (slow capture).
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 18400

# Workload power at TT, within 3% of release 1.2's 31.53 mW.
[[goal]]
figure = "power_mw"
max = 32.5
