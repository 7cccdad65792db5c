# Timing-driven global placement

source [file join [file dirname [info script]] kit.tcl]
load_stage 4_scan

# A level whose wires crowd in places gives PLACE_ROUTABILITY_TARGET, the
# ratio of route demand to capacity that the placer then spreads cells for.
set routability {}
if {[info exists ::env(PLACE_ROUTABILITY_TARGET)]} {
  set routability [list -routability_driven -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET)]
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD) {*}$routability

estimate_parasitics -placement
report_worst_slack -max -digits 1
save_stage 5_1_gpl
