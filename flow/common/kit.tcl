# Kit, libraries and constraints for a stage of either level

set build $::env(BUILD)
set level $::env(LEVEL)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level_dir $flow_dir/$level

# With several corners (SS FF) each gets a scene of its own, named in lower case.
proc read_kit {{corners SS}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib $::env(LIBS_$corners) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

# Stages behind the tree set ::clock_tree_built first, so that the port
# budgets count from the tree's mean arrival and the clocks are propagated.
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The tree is estimated on its own layer rather than on the platform's
  # average, which is almost three times as resistive as M5.
  if {[info exists ::env(CTS_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  set_dont_use $::env(DONT_USE)
}

proc load_netlist {netlist} {
  read_kit
  read_verilog $netlist
  link_design $::env(LEVEL)
  read_constraints
}

proc load_stage {name {corners SS}} {
  read_kit $corners
  read_db $::env(BUILD)/$name.odb
  read_constraints
  set_routing_layers -signal $::env(ROUTING_LAYERS)
  if {[info exists ::env(CTS_ROUTING_LAYERS)]} {
    set_routing_layers -clock $::env(CTS_ROUTING_LAYERS)
  }
}

# Slew, load, setup and hold repair at every loaded corner. The registers that
# a later metal-only change will reach later (FORWARD_REGISTERS) are repaired
# against a larger setup uncertainty, so that they keep the difference in
# hand. KEPT_NETS stay as they are, under their names, for that change to find.
# The buffers at the ports stay too, since sign-off wants one on every port
# that switches.
proc repair_stage {} {
  set_opt_config -keep_port_buffers 1
  if {[info exists ::env(KEPT_NETS)] && $::env(KEPT_NETS) ne ""} {
    set_dont_touch [get_nets -hierarchical $::env(KEPT_NETS)]
  }
  set clock_pins {}
  if {[info exists ::env(FORWARD_REGISTERS)] && $::env(FORWARD_REGISTERS) ne ""} {
    set clock_pins [get_pins -of_objects [get_cells -hierarchical $::env(FORWARD_REGISTERS)] -filter "name == CLK"]
    set_clock_uncertainty -setup $::env(FORWARD_UNCERTAINTY) $clock_pins
  }
  set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
  repair_design -slew_margin $margin -cap_margin $margin
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
  repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
  if {[llength $clock_pins]} {
    unset_clock_uncertainty -setup $clock_pins
  }
}

proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
}
