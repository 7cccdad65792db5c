# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] kit.tcl]
load_stage 5_1_gpl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Order
# The flops are walked in horizontal bands, west to east and back, so that each
# hop is short; the walk is then cut into chains of equal length.
set band [expr {$::env(SCAN_BAND) * $dbu}]
set walk {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend walk [list $row $key $inst]
}
set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]
set flops [llength $walk]

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $output connect $net
  }
  return $net
}

# Stitch
# Whatever the RTL drives on a scan output is cut off, and any cell left
# without loads goes with it.
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flops / $chains}]
  set last [expr {($chain + 1) * $flops / $chains - 1}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $walk $index 2]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
}

save_stage 5_2_stitch
