# Placed-design figures: utilization, setup slack, insert enable endpoints

proc report_placement {file} {
  set channel [open $file w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  estimate_parasitics -placement
  puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]

  # Insert enables
  # B1 gates each one through a spare gate, so its endpoints need the margin.
  foreach net [get_nets -hierarchical $::env(INSERT_ENABLE_NETS)] {
    set worst 1e30
    foreach path [find_timing_paths -through $net -path_delay max -group_path_count 1] {
      set worst [expr {min($worst, [$path slack])}]
    }
    puts $channel [format "insert_enable_slack_ps %s %.1f" [get_full_name $net] [sta::time_sta_ui $worst]]
  }
  close $channel
}

# Scan inputs and outputs reached from a net, through buffers that repair put in
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Walks each chain from its scan input to its scan output.
proc report_chains {file} {
  set channel [open $file w]
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end "open"
    while {$length < 100000} {
      set loads [scan_loads $net]
      set next [lsearch -inline -not -glob $loads scan_out*]
      if {[lsearch -exact $loads "scan_out\[$chain\]"] >= 0} {
        set end "scan_out\[$chain\]"
        break
      }
      if {$next eq ""} {
        break
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    puts $channel "chain $chain flops $length end $end"
  }
  close $channel
}

# Figures of a stage after placement, one line each: cells and area, setup and
# hold at each corner, the insert enable paths and the forward registers
proc report_stage {file} {
  set channel [open $file w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cells 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      incr buffers
    }
    set cell_area [expr {$cell_area + $area}]
  }
  puts $channel [format "cells %d" $cells]
  puts $channel [format "buffers %d" $buffers]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $channel [format "setup_wns_%s_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $channel [format "setup_tns_%s_ps %.1f" $name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $channel [format "hold_wns_%s_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $channel [format "hold_tns_%s_ps %.1f" $name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }

  # Insert enables
  foreach net [get_nets -hierarchical $::env(INSERT_ENABLE_NETS)] {
    set worst 1e30
    foreach path [find_timing_paths -through $net -path_delay max -group_path_count 1] {
      set worst [expr {min($worst, [$path slack])}]
    }
    puts $channel [format "insert_enable_slack_ps %s %.1f" [get_full_name $net] [sta::time_sta_ui $worst]]
  }

  # Forward registers, by unit
  set units {}
  foreach cell [get_cells -hierarchical $::env(FORWARD_REGISTERS)] {
    dict lappend units [file dirname [get_full_name $cell]] $cell
  }
  dict for {unit cells} $units {
    set pins [get_pins -of_objects $cells -filter "direction == input"]
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    puts $channel [format "forward_slack_ps %s %.1f" $unit [sta::time_sta_ui [$path slack]]]
  }
  close $channel
}

# Clock arrival at the register and macro clock pins, midway between early and
# late so that the derates drop out, at each corner
proc report_clock_tree {file} {
  set channel [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
      set inst [$pin instance]
      set cell [get_name [$inst liberty_cell]]
      if {[string match ICG* $cell]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $name -digits 3 $pin]
      if {![regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        continue
      }
      set time [expr {($early + $late) / 2}]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend macros $time
      } else {
        lappend registers $time
      }
    }
    foreach kind {registers macros} {
      set times [set $kind]
      if {![llength $times]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $channel [format "%s %s pins %d latency_ps %.1f to %.1f mean %.1f skew_ps %.1f" \
        $name $kind [llength $times] $low $high $mean [expr {$high - $low}]]
    }
  }
  close $channel
}
