# Routed database against the landing rules: legal placement, every supply
# pin on a joined grid, every signal net with two or more pins routed

source [file join [file dirname [info script]] kit.tcl]
read_kit SS
read_db $::env(BUILD)/9_final.odb
set block [ord::get_db_block]
set report [open $::env(BUILD)/reports/route_check.txt w]

# Placement
set placement_ok [expr {[catch {check_placement -verbose} message] == 0}]
puts $report "placement_legal [expr {$placement_ok ? 1 : 0}]"

# Supplies
foreach net {VDD VSS} {
  set grid_ok [expr {[catch {check_power_grid -net $net} message] == 0}]
  puts $report "grid_[string tolower $net] [expr {$grid_ok ? 1 : 0}]"
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts $report "unconnected_supply_pins $unconnected"

# Signal nets
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $report "unrouted_nets $unrouted"
close $report
