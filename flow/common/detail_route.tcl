# Detailed route and fill

source [file join [file dirname [info script]] kit.tcl]
set ::clock_tree_built 1
load_stage 7_grt {SS FF}

detailed_route -output_drc $build/reports/drt_violations.rpt -verbose 1

# Fill
# Only spacers without metal beyond the rails go in after the route, so that
# no wire meets a new shape. Placement blockages go first: rows that they kept
# clear, such as the top's clock strip, need spacers to join the wells of the
# cells in them to a tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check after fill
detailed_route -check_only -output_drc $build/reports/drt_check.rpt
set violations 0
if {[file exists $build/reports/drt_check.rpt]} {
  set channel [open $build/reports/drt_check.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set channel [open $build/reports/drt.txt w]
puts $channel "router_violations $violations"
close $channel

save_stage 8_drt
