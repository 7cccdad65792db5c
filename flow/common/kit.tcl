# Kit, libraries and constraints for a stage of either level

set build $::env(BUILD)
set level $::env(LEVEL)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level_dir $flow_dir/$level

proc read_kit {{corner SS}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc load_netlist {netlist} {
  read_kit
  read_verilog $netlist
  link_design $::env(LEVEL)
  read_constraints
}

proc load_stage {name} {
  read_kit
  read_db $::env(BUILD)/$name.odb
  read_constraints
  set_routing_layers -signal $::env(ROUTING_LAYERS)
}

proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
}
