# Timing-driven global placement

source [file join [file dirname [info script]] kit.tcl]
load_stage 4_scan

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

estimate_parasitics -placement
report_worst_slack -max -digits 1
save_stage 5_1_gpl
