# Clock arrivals at the top's registers and at the slice clock pins

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Register clock pins below a net, through buffers and clock gates
proc register_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
          set gated [[$inst findITerm GCLK] getNet]
          if {$gated ne "NULL"} {
            lappend next $gated
          }
        } elseif {[$master isSequential]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {![$master isBlock]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Late rising arrival, the slow corner's when several are loaded
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrival_range {pins kind} {
  set times [lmap pin $pins {get_property $pin arrival_${kind}_rise}]
  set sum [tcl::mathop::+ {*}$times]
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Clock tree latency behind a slice pin, from the slice's timing view
# The view holds it as a table over the slew at the pin, which is read at the
# pin's own slew. KIND is max or min.
proc slice_latency {pin {kind max} {corner SS}} {
  set master [get_property [get_property $pin instance] ref_name]
  set text ""
  foreach lib $::env(LIBS_$corner) {
    if {[string match ${master}_* [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      break
    }
  }
  set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$start < 0} {
    error "no ${kind}_clock_tree_path in the view of $master"
  }
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]*)"\)} $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  set slew [get_property $pin slew_max_rise]
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set low [lindex $slews $i]
  set high [lindex $slews [expr {$i + 1}]]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $delays $i] + $share * ([lindex $delays [expr {$i + 1}]] - [lindex $delays $i])}]
}
