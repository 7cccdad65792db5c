# Abstract and timing views of a placed level, one per session

source [file join [file dirname [info script]] kit.tcl]

set view $::env(VIEW)
if {$view eq "lef"} {
  read_kit
  read_db $build/5_3_dpl.odb
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  exit
}

# One corner per session: with several loaded, every view takes the slow
# clock-to-output.
read_kit [string toupper $view]
read_db $build/5_3_dpl.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view $build/${level}_$view.lib
