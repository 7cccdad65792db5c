# Scan flop swap, clock gate test enables and spare cell groups

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/spares.tcl
load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Swap flops
# No ASAP7 scan flop has a Q output, so every twin stores the complement of what
# it shifts and the chains invert at each stage. The first stages of the
# synchronizers stay plain flops.
proc replace_master {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regsub {^DFFHQN(x\d)} [[$inst getMaster] getName] {SDFH\1} twin_name]} {
    continue
  }
  if {[string match $::env(SCAN_EXCLUDE) [string map {\\ ""} $name]]} {
    incr kept
    continue
  }
  set twin [replace_master $inst [$db findMaster $twin_name]]
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer stages kept plain"

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers low; shift mode
# needs every gate open, so they all go to scan_en.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: $opened clock gate test enables moved to scan_en"

# Spare groups
source $level_dir/spares.tcl

global_connect
save_stage 4_scan
