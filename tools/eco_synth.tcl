# ARGUMENTS
# gatesyn tools/eco_synth.tcl OUT_DIR MASK_MODULE SOURCES ..
set out [lindex $argv 0]
set mask_module [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

# LIBRARIES
# The top's SS corner, thresholds and bars.
set kit $env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
set_thread_count 4
read_liberty $libs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# DESIGN
# The arbiter is built whole, but the layout takes only the mask module and the new register with its
# next state. The mask is built in its place with the arbiter's timing, and the request decode and the
# grant stay nets of their own, which the layout already has.
read_rtl -top dpd_bank_arbiter $sources
set_keep_hierarchy -in_place $mask_module
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_dont_touch [get_nets {request[*] grant[*]}]

# TIMING
# In the routed top the lane inputs reach the arbiters about 600 ps after the tiles' clock edge, the
# totals and the reset far earlier, and the grant still has the spine's OR and register gate before
# its register. The mask is built for speed on the request path.
create_clock -name clk -period 937.5 [get_ports clk]
set_input_delay 600 -clock clk [get_ports {lane_valid[*] lane_bank[*]}]
set_input_delay 300 -clock clk [get_ports {lane_total[*] rst}]
set_output_delay 350 -clock clk [get_ports {grant[*]}]
set_output_delay 0 -clock clk [get_ports {win_valid win_lane[*]}]

synthesize -effort high -provable

# RESULTS
write_netlist $out/cone.v
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 4 > $out/paths.txt
