# Fails when a reset pin reaches an output port without a register between them, in the functional mode.
# Environment: NETLIST (a synthesized or routed netlist of the top), TOP (its module).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavour {RVT LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set resets {rst_n apb_presetn}
set outputs [all_outputs]
if {[llength $outputs] == 0} {
  puts "FAIL no output ports in $::env(TOP)"
  exit 1
}

set failures 0
foreach reset $resets {
  set port [get_ports -quiet $reset]
  if {$port eq ""} {
    puts "FAIL reset port $reset not found"
    incr failures
    continue
  }
  set paths [find_timing_paths -from $port -to $outputs -unconstrained -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    puts "FAIL $reset reaches [get_full_name [$path pin]] through logic alone"
    incr failures
  }
}

if {$failures > 0} {
  puts "reset ports: $failures failures"
  exit 1
}
puts "reset ports: no output is combinational from [join $resets { or }]"
