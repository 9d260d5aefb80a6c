include = "signoff/dpd_tile.limits.toml"
design = "designs/dpd_tile.json"
patience = 3

[files]
synth = "build/syn/dpd_tile/synth.v"
def = "build/pnr/dpd_tile/final.def"
gds = "build/pnr/dpd_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/dpd_tile.sdc"]
vars = { MODE = "capture" }

# PORT BUDGETS, the specification's split of the period at the tile edge
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.328]

[[timing.port]]
name = "acc_grant*"
modes = ["func"]
input_ns = [0.0, 0.234]

[[timing.port]]
name = "acc_*"
modes = ["func"]
output_ns = [0.0, 0.796]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.468]
output_ns = [0.0, 0.468]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.468]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.468]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile takes its reset already synchronized from the top, so it has no reset synchronizer for test_mode to bypass; the port stays in the scan interface that the specification gives every tile"

# THE ECO REVISION'S BENCH
# The tile's acc_total (the kind of each request) is read only by the ECO revision's bank arbiters: the
# base's round robin takes no notice of it, so no base run can show a fault on it. The same bench, built
# on the patched arbiters that make eco-rtl writes into build/eco/rtl, runs the same runs in that revision.
[[extra_bench]]
top = "gannet_dpd_tb"
files = ["rtl/dpd_pkg.sv", "rtl/dpd_sync.sv", "rtl/dpd_reset_sync.sv", "rtl/dpd_clock_gate.sv", "rtl/dpd_sram_256x128.sv", "rtl/dpd_sram_256x64.sv", "rtl/dpd_sram_128x64_2clk.sv", "rtl/dpd_distributor.sv", "rtl/dpd_pass_ctrl.sv", "rtl/dpd_revision_code.sv", "rtl/dpd_apb_regs.sv", "rtl/dpd_cdc.sv", "rtl/dpd_crossbar.sv", "build/eco/rtl/dpd_bank_eligible.sv", "build/eco/rtl/dpd_bank_arbiter.sv", "rtl/dpd_bank.sv", "rtl/dpd_drain.sv", "build/eco/rtl/gannet_dpd.sv", "rtl/models/dpd_fakeregfile_128x64_model.v", "tb/gannet_dpd_tb.sv"]
defines = ["DPD_REV_ECO"]
plusargs = ["+test=workload", "+test=stalls +seed=7", "+test=one_bank", "+test=full_tile", "+test=core_reset", "+test=apb_reset", "+test=commit_offsets", "+test=errors", "+test=apb_access", "+test=small_pass", "+test=arb", "+test=status"]
