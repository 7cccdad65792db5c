# Estimated parasitics of a stage before extraction, so that the levels can
# be timed flat ahead of the final stage

source [file join [file dirname [info script]] .. flow common kit.tcl]
set stage $::env(ESTIMATE_STAGE)
set ::clock_tree_built 1
load_stage $stage

# A stage from global routing on holds its routes in the database.
if {[file exists $build/$stage.guide]} {
  estimate_parasitics -global_routing -spef_file $build/${stage}_estimate.spef
} else {
  estimate_parasitics -placement -spef_file $build/${stage}_estimate.spef
}
