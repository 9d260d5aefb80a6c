kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 4.0 }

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

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan capture: scan_en low, test_mode high, both clocks at the shift clock's 100 MHz (slow capture).
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_pass_cycles"
max = 2800

[[goal]]
figure = "die_area_um2"
max = 104000

# Workload power at TT with the four tiles, within 3% of release 1.2's 218.7 mW.
[[goal]]
figure = "power_mw"
max = 225.0
