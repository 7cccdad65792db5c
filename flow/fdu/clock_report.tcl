# Clock arrivals of a stage at one corner, by slice pin and spine tap

source [file join [file dirname [info script]] .. common kit.tcl]
source $level_dir/clock.tcl
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
load_stage $stage $corner

# Wires
# The routed stage has its extraction. Global routes are read back from the
# guides, and anything before them is estimated from the placement.
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set wires extracted
} elseif {[file exists $build/$stage.guide]} {
  read_guides $build/$stage.guide
  estimate_parasitics -global_routing
  set wires global_routes
} else {
  estimate_parasitics -placement
  set wires placement_estimate
}

set block [ord::get_db_block]
set channel [open $::env(CLOCK_REPORT) a]
set name [string tolower $corner]
puts $channel "$name wires $wires"

# Slices
set behind {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm $::env(CTS_CLOCK_NET)] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/$::env(CTS_CLOCK_NET)]
  set arrival [get_property $pin arrival_max_rise]
  set latest [slice_latency $pin max $corner]
  set earliest [slice_latency $pin min $corner]
  lappend behind [expr {$arrival + $latest}]
  puts $channel [format "%s slice %s pin_ps %.1f slew_ps %.1f view_latency_ps %.1f to %.1f registers_by_max_ps %.1f" \
    $name [string map {\\ ""} [$inst getName]] $arrival [get_property $pin slew_max_rise] $earliest $latest \
    [expr {$arrival + $latest}]]
}

# Top registers by tap, the AXI4-Lite clock gate counting as one
set all {}
foreach inst [$block getInsts] {
  if {[string match clk_tap_* [$inst getName]]} {
    set output Y
  } elseif {[string match $::env(CTS_GATE_PATTERN) [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set output GCLK
  } else {
    continue
  }
  set pins [register_clock_pins [[$inst findITerm $output] getNet]]
  lassign [arrival_range $pins max] low mean high
  lassign [arrival_range $pins min] early_low early_mean early_high
  set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
  puts $channel [format "%s tap %s registers %d late_ps %.1f to %.1f mean %.1f early_ps %.1f to %.1f slew_ps %.1f" \
    $name [$inst getName] [llength $pins] $low $high $mean $early_low $early_high $slew]
  lappend all {*}$pins
}
lassign [arrival_range $all max] low mean high
puts $channel [format "%s top registers %d late_ps %.1f to %.1f mean %.1f" $name [llength $all] $low $high $mean]

# Across the hierarchy
# The slices' registers are taken at the pin arrival plus the view's latest
# latency. Their own spread below that comes from the slice's clock report.
set latest [tcl::mathfunc::max $high {*}$behind]
set earliest [tcl::mathfunc::min $low {*}$behind]
puts $channel [format "%s insertion_ps %.1f skew_ps %.1f slice_registers_ps %.1f to %.1f" $name $latest \
  [expr {$latest - $earliest}] [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind]]
close $channel
