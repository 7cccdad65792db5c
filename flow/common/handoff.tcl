# Hand-off views of a routed level, one view per session

source [file join [file dirname [info script]] kit.tcl]

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUT)

# Abstract
if {$view eq "lef"} {
  read_kit
  read_db $::env(HANDOFF_DB)
  source $::env(ABSTRACT_HOOK)
  write_partition_abstract $output
  exit
}

# A timing model takes one corner (ss, tt or ff), for the reason given in
# views.tcl. The constraints of a mode (func or shift) are written with the
# slow and fast corners loaded, as the final stage times them.
if {$view in {ss tt ff}} {
  read_kit [string toupper $view]
} else {
  read_kit {SS FF}
}
read_db $::env(HANDOFF_DB)

# The parasitics come first, so that the port budgets count from the mean
# arrival on the extracted tree.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

if {$view in {ss tt ff}} {
  write_timing_model -library_name ${level}_$view $output
} else {
  write_sdc $output
}
