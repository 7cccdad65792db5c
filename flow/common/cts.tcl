# Clock tree, constraints behind it, setup and hold repair at both corners

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/report.tcl
load_stage 5_3_dpl {SS FF}

set block [ord::get_db_block]
set clock_net [$block findNet $::env(CTS_CLOCK_NET)]

# Macro clock pins off the tree
# Left on it, the tree builder gives the macros a tree of their own that
# arrives well before the registers around them, and hold repair then pays for
# that difference on every macro input.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net && [$iterm isClocked]} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree"

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Macro clock pins onto the register tree
# A macro's two clock pins load as much as forty registers, so each macro gets
# a buffer of its own beside its pins. That buffer hangs CTS_MACRO_LEVEL levels
# above the register leaf nearest to the macro (0: beside that leaf's buffer).
# At 1 the macro is clocked about one buffer ahead of its registers, which
# covers much of the 50 ps of hold at its inputs and gives the read data that
# time back.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaf_buffers {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
    continue
  }
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers > 0 && $others == 0} {
    lappend leaf_buffers $driver
  }
}

set macros {}
foreach iterm $macro_pins {
  dict lappend macros [$iterm getInst] $iterm
}
set dbu [$block getDbUnitsPerMicron]
dict for {inst pins} $macros {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e30
  foreach buffer $leaf_buffers {
    set distance [expr {abs([[$buffer getBBox] xCenter] - $x) + abs([[$buffer getBBox] yCenter] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set source [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $::env(CTS_MACRO_LEVEL)} {incr level} {
    set above [driver_of $source]
    if {$above eq "" || [$above findITerm A] eq "NULL"} {
      break
    }
    set source [[$above findITerm A] getNet]
  }
  foreach iterm $pins {
    $iterm connect $source
  }
  set loads [lmap iterm $pins {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro
  puts [format "cts: %s clocked from %s" [$inst getName] [$source getName]]
}
global_connect
detailed_placement

# Constraints behind the tree
# Port budgets count from the mean register arrival once the tree stands, so
# the constraints are read again now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair
repair_stage

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 6_cts
report_cts -out_file $build/reports/cts_tree.txt
report_stage $build/reports/cts.txt
report_clock_tree $build/reports/cts_clock.txt
