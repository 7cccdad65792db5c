# Synthesis of one level, driven by the variables of the make flow

set build $::env(BUILD)
set top $::env(SYNTH_TOP)
file mkdir $build/reports $build/synth

set_thread_count $::env(THREADS)

# Libraries
# The first file sets the units and the base flavour, so LVT comes first and
# the macro and block views last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# Sources
set boxes {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

# Units kept apart, for cell counts by unit and for placement queries
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP)
}

if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# Registers stay as written
# The sign-off RTL check pairs registers by name, and the flow scans every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $build/synth/stages
write_hints $build/synth/hints

# Results
report_results > $build/reports/synth_results.txt
report_checks -path_count 20 > $build/reports/synth_paths.txt
report_cell_usage > $build/reports/synth_cells.txt
write_netlist $build/1_synth.v
write_reference -findings $build/synth/reference.findings $build/synth/reference.v
write_cell_counts -netlist $build/1_synth.v -top $top $build/reports/synth_counts.txt
