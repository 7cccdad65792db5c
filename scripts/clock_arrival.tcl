# Clock arrival at every register clock pin of one level in one mode

set level $::env(ARRIVAL_LEVEL)
set mode $::env(ARRIVAL_MODE)
set label "clock_arrival_check $level $mode"

# Libraries, the partition's timing view at the top among them
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}

read_verilog $::env(ARRIVAL_NETLIST)
link_design $level

# Cells without a timing view
# Such a cell would drop its registers from the count, and only physical
# cells may lack one.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
    continue
  }
  set master [get_property $cell ref_name]
  set physical 0
  foreach pattern $::env(ARRIVAL_PHYSICAL) {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend unknown "[get_full_name $cell] ($master)"
  }
}
if {[llength $unknown]} {
  puts "FAIL $label: [llength $unknown] cells have no timing view, such as [lindex $unknown 0]"
  exit 1
}

# Constraints of the mode, with the clocks propagated as in sign-off
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# Register clock pins
# A partition's view may not mark its clock input as a register clock, so
# the clock pin of every instance of it is added by name.
set pins [all_registers -edge_triggered -clock_pins]
set partitions 0
foreach {master clock_pin} $::env(ARRIVAL_PARTITION_CLOCKS) {
  set instances [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $instances]} {
    puts "FAIL $label: no instance of $master in $::env(ARRIVAL_NETLIST)"
    exit 1
  }
  foreach instance $instances {
    set pin [get_pins -quiet [get_full_name $instance]/$clock_pin]
    if {$pin eq ""} {
      puts "FAIL $label: $master has no pin $clock_pin"
      exit 1
    }
    lappend pins $pin
    incr partitions
  }
}
set pins [lsort -unique $pins]
if {![llength $pins]} {
  puts "FAIL $label: no register clock pin in $::env(ARRIVAL_NETLIST)"
  exit 1
}

# Arrival of each pin
# A clock stopped by a constant still reaches the pin in the clock network,
# so the timer's own arrival decides. The pin must also lie in a clock's
# network, so that a data arrival does not count.
set missing {}
set memories 0
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    incr memories
  }
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![llength $clocks]} {
    lappend missing [get_full_name $pin]
  }
}

set total [llength $pins]
set counts "[expr {$total - $memories - $partitions}] flops, $memories macros"
if {$partitions} {
  append counts ", $partitions partitions"
}
if {[llength $missing]} {
  puts "FAIL $label: [llength $missing] of $total register clock pins have no clock arrival ($counts)"
  foreach pin [lrange [lsort -dictionary $missing] 0 4] {
    puts "FAIL $label: no arrival at $pin"
  }
  exit 1
}
puts "PASS $label: all $total register clock pins have a clock arrival ($counts)"
