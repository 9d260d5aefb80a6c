include = ["signoff/gannet_dpd.limits.toml", "signoff/$variant.toml"]
name = "gannet_dpd-$variant"
patience = 4

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/gannet_dpd.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/gannet_dpd.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/gannet_dpd.sdc"]
vars = { MODE = "capture" }

# PORT BUDGETS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.234]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/dpd_fakeregfile_128x64_model.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dpd_tile"
lef = "build/pnr/dpd_tile_final/dpd_tile.lef"
gds = "build/pnr/dpd_tile_final/dpd_tile.gds"
lib = { slow = "build/pnr/dpd_tile_final/dpd_tile_slow.lib", fast = "build/pnr/dpd_tile_final/dpd_tile_fast.lib", typical = "build/pnr/dpd_tile_final/dpd_tile_typical.lib" }
report = "build/signoff/tile-full/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "board resets, synchronized in assertion and release by dpd_reset_sync"

[[allow]]
what = "constant_output"
names = ["out_data[63]", "out_data[127]", "out_data[191]", "out_data[255]"]
reason = "each force total takes 63 bits of its 64-bit field, and the top bit of every field is zero by the output format (Gannet-DPD interface, force output)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses; the interface ignores the two byte-address bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apb_commit_req", "u_cdc.apb_status_ack", "u_cdc.core_commit_ack", "u_cdc.core_status_req", "u_cdc.u_commit_ack_sync.stage2", "u_apb_reset.rst_q"]
modes = ["func", "capture"]
reason = "the four levels of the commit and status four-phase handshakes, and back into the core the APB side's copy of the commit acknowledge and the APB reset's register, each through a dpd_sync of two stages"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.commit_hold"]
to = ["u_distributor.dissipation", "u_distributor.repulsion", "u_distributor.seed", "u_distributor.step", "u_distributor.step_base"]
modes = ["func", "capture"]
reason = "the commit holding registers change only while no commit is pending at the APB side, and the core copies them only on the synchronized request that it has not yet acknowledged; a commit retaken after a core reset restarts from the core's own registers and reads no holding register"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
to = ["u_apb_regs.passes", "u_apb_regs.status"]
modes = ["func", "capture"]
reason = "the status snapshot is held from before the request until the acknowledge, and the APB side copies it only on the synchronized request"
