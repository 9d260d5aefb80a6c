# SCAN FLOP SWAP
# Every DFFHQNxN gives way to an SDFHxN of the same drive and threshold,
# with SE on scan_en. SI stays open until the chains are stitched after the
# first global placement. Flops matched by SCAN_EXCLUDE stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive threshold] } {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      set excluded 1
    }
  }
  if { $excluded } {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${threshold}]
  if { $scan_master eq "NULL" } {
    utl::error FLW 904 "no scan twin for $master_name"
  }

  # The scan master has two more pins, which swapMaster refuses, so a new
  # instance takes over the nets and then the name.
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  if { ![$scan_inst rename $name] } {
    utl::error FLW 905 "could not give the scan flop the name $name"
  }
  incr swapped
}
utl::info FLW 906 "scan swap: $swapped flops now scan flops, $kept synchronizer flops kept"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. A scan flop behind a closed gate
# misses shift edges, so every gate's SE joins scan_en, and a tie cell left without loads goes.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set tied 0
set loose {}
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net eq $scan_enable } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr tied
  if { $net ne "NULL" && [lsearch -exact $loose $net] < 0 } {
    lappend loose $net
  }
}
foreach net $loose {
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 922 "scan swap: $tied clock gate test enables joined to scan_en"
