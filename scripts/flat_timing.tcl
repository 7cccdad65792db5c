# Both levels timed flat in one mode at one corner, with the clock figures

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set figures [open $::env(FLAT_FIGURES) w]

proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
}

figure corner $corner
figure mode $mode

# Libraries of the corner, the macro's own view among them
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Netlists
# The slice netlist defines the module that the top instantiates, so no
# timing view of the slice is read.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fdu
figure top_netlist $::env(TOP_NETLIST)
figure slice_netlist $::env(SLICE_NETLIST)

# Parasitics
read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == $::env(SLICE_MASTER)" *]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
figure slice_instances [llength $slices]

# Drivers that feed a load but got no parasitics, or only some, mean a SPEF
# that did not match its netlist. Spare gates and open outputs have no load
# and are left out.
proc has_load {pin} {
  set found 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load]} {
      set found 1
      break
    }
  }
  $others finish
  return $found
}

set annotation [string map {.txt.part .txt} $::env(FLAT_FIGURES)]
set annotation [file rootname $annotation]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set missing 0
set partial 0
set section none
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially} $name -> partial]} {
    set section partial
  } elseif {[string match Found* $name]} {
    set section whole
  } elseif {$section eq "partial" && ![info exists partial_pin]} {
    set partial_pin $name
  }
  if {$section ne "whole" || $name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin eq "" && $port ne ""} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin ne "" && ![has_load $pin]} {
    continue
  }
  incr missing
  if {$missing <= 5} {
    figure unannotated_pin $name
  }
}
close $channel
figure unannotated_loaded_drivers $missing
figure partially_annotated_drivers $partial
if {$partial} {
  figure partially_annotated_pin $partial_pin
}

# Clock-path slew limits are noted as the constraints set them.
set clock_slew_limit {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_slew_limit $word
        break
      }
    }
  }
  uplevel 1 [list flat_set_max_transition {*}$args]
}

# Constraints of the mode, with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach extra $::env(FLAT_EXTRA_SDC) {
  read_sdc $extra
}
set_propagated_clock [all_clocks]
figure clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
figure derated_macro_views [llength [get_lib_cells -quiet */$::env(FLAT_DERATED_MACRO)]]

# Setup and hold
figure setup_wns_ps [format %.1f [sta::worst_slack -max]]
figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
figure hold_wns_ps [format %.1f [sta::worst_slack -min]]
figure hold_tns_ps [format %.1f [sta::total_negative_slack -min]]

set paths $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $paths

# Insertion delay and skew
# Each register clock pin of both levels is taken at its late arrival from
# the core_clk port. Macros are left out here, because they hang above the
# register leaves on purpose; their clock pins are still in the slew check.
set latest {}
set earliest {}
set registers 0
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match $::env(FLAT_DERATED_MACRO) [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    if {$unclocked <= 5} {
      figure unclocked_pin [get_full_name $pin]
    }
    continue
  }
  incr registers
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
figure register_clock_pins $registers
figure unclocked_registers $unclocked
if {$registers} {
  figure insertion_ps [format %.1f [lindex $latest 0]]
  figure insertion_pin [lindex $latest 1]
  figure earliest_ps [format %.1f [lindex $earliest 0]]
  figure earliest_pin [lindex $earliest 1]
  figure skew_ps [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}

# Clock-path slew
# Every leaf pin on the clock network is measured: buffers, gates, macro and
# register clock pins.
if {[llength $clock_slew_limit]} {
  set limit [tcl::mathfunc::min {*}$clock_slew_limit]
  figure clock_slew_limit_ps $limit
  set measured 0
  set over 0
  set worst {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    incr measured
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      incr over
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  figure clock_slew_pins $measured
  figure clock_slew_over $over
  if {$measured} {
    figure clock_slew_ps [format %.1f [lindex $worst 0]]
    figure clock_slew_pin [lindex $worst 1]
  }
} else {
  figure clock_slew_limit_ps none
}

figure complete 1
close $figures
