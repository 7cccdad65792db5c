# Global route, repair on its wires at both corners, and the routed estimate

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/report.tcl
set ::clock_tree_built 1
load_stage 6_cts {SS FF}

# GRT_ADJUSTMENT is one share for every layer, or pairs of layer and share.
set adjustment $::env(GRT_ADJUSTMENT)
if {[llength $adjustment] == 1} {
  set adjustment [list * $adjustment]
}
foreach {layer share} $adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $build/reports/grt_before_repair.txt

# Repair on the routes
global_route -start_incremental
repair_stage
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
save_stage 7_grt
report_stage $build/reports/grt.txt
report_clock_tree $build/reports/grt_clock.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $build/reports/grt_ends.txt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $build/reports/grt_worst.txt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 > $build/reports/grt_worst_hold.txt
