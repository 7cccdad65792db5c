# Abstract and timing views of a level, one per session

source [file join [file dirname [info script]] kit.tcl]

set stage $::env(VIEW_STAGE)
set view $::env(VIEW)
if {$view eq "lef"} {
  read_kit
  read_db $build/$stage.odb
  source $::env(ABSTRACT_HOOK)
  write_partition_abstract $build/$level.lef
  exit
}

# One corner per session: with several loaded, every view takes the slow
# clock-to-output. A routed stage is timed on its tree and its extraction.
read_kit [string toupper $view]
read_db $build/$stage.odb
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view $build/${level}_$view.lib
