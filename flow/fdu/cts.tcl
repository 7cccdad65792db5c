# Top clock tree: designed trunk and H-tree, leaf trees on the spine taps

source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/report.tcl
source $level_dir/clock.tcl
load_stage 5_3_dpl {SS FF}

set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [$block findNet $::env(CTS_CLOCK_NET)]
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set pin_master [$db findMaster $::env(CTS_PIN_BUFFER)]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Designed buffers
# Each drives a net of its own, named clknet_ where the cell is named clk_,
# because a netlist may not give a cell and a net one name. In the rows of
# the clock strip, which a hard blockage keeps clear, the buffer is put on a
# free site by hand and fixed; elsewhere it is legalized with the rest.
set designed_cells {}
set designed_nets {}
set strip_buffers {}

proc free_site {master x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 40} {incr step} {
      foreach candidate [list [expr {$left + $step * $site}] [expr {$left - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set taken 0
        foreach inst $::strip_cells {
          set other [$inst getBBox]
          if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
              && [$other xMin] < $candidate + $width && [$other xMax] > $candidate} {
            set taken 1
            break
          }
        }
        if {!$taken} {
          return [list $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  return {}
}

proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [regsub {^clk_} $name clknet_]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set site {}
  if {$x < $::strip_right && $y < $::spine_bottom} {
    set site [free_site $master $x $y]
  }
  if {[llength $site]} {
    lassign $site left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend ::strip_cells $inst
    lappend ::strip_buffers $inst
  } else {
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  lappend ::designed_cells $inst
  lappend ::designed_nets $output
  return $output
}

# Slices, spine and strip
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm $::env(CTS_CLOCK_NET)] ne "NULL"} {
    lappend slices $inst
  }
}
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
set strip_right [[$block getDieArea] xMax]
set middle [expr {$spine_top / 2}]
foreach inst $slices {
  set box [$inst getBBox]
  set strip_right [expr {min($strip_right, [$box xMin])}]
  if {[$box yMax] <= $middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set strip_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getBBox] xMin] < $strip_right && ![[$inst getMaster] isBlock]} {
    lappend strip_cells $inst
  }
}

# Slice clock pins by column
# The pins face the spine, so each column holds one north and one south pin.
set columns {}
foreach inst $slices {
  set iterm [$inst findITerm $::env(CTS_CLOCK_NET)]
  lassign [$iterm getAvgXY] found x y
  dict lappend columns $x $iterm
}
set column_xs [lsort -integer [dict keys $columns]]
puts [format "cts: %d slices in %d columns, spine %.2f to %.2f um, strip %.2f um wide" \
  [llength $slices] [llength $column_xs] [um $spine_bottom] [um $spine_top] [um $strip_right]]

# AXI4-Lite clock gate
set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(CTS_GATE_PATTERN) [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "expected one clock gate matching $::env(CTS_GATE_PATTERN), found [llength $gates]"
}
set axi_gate [lindex $gates 0]

# Sinks
# Everything on the clock port but the slices and the gate is a sink of the
# spine taps, each going to the column nearest to it.
set clock_port [lindex [$clock_net getBTerms] 0]
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $slices $inst] >= 0 || $inst eq $axi_gate} {
    continue
  }
  lappend sinks $iterm
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set column_sinks {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set nearest [lindex $column_xs 0]
  foreach column_x $column_xs {
    if {abs($column_x - $x) < abs($nearest - $x)} {
      set nearest $column_x
    }
  }
  dict lappend column_sinks $nearest $iterm
}

# Trunk
# Up the middle of the west strip from the port, then east along the middle
# of the spine to the H-tree root above the centre of the slice columns, with
# a buffer at least every CTS_TRUNK_STEP um.
set port_box [$clock_port getBBox]
set trunk_x [expr {$strip_right / 2}]
set entry_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]
set rise [expr {$spine_middle - $entry_y}]
set length [expr {$rise + $root_x - $trunk_x}]
set segments [expr {int(ceil(double($length) / [dbu $::env(CTS_TRUNK_STEP)]))}]
set step [expr {double($length) / $segments}]
set net $clock_net
set trunk {}
for {set index 0} {$index < $segments} {incr index} {
  set distance [expr {$index * $step}]
  if {$distance <= $rise} {
    set point [list $trunk_x [expr {round($entry_y + $distance)}]]
  } else {
    set point [list [expr {round($trunk_x + $distance - $rise)}] $spine_middle]
  }
  set net [add_buffer $trunk_master clk_trunk_$index {*}$point $net]
  lappend trunk [list {*}$point $net]
}
puts [format "cts: trunk of %.1f um in %d segments of %.1f um" [um $length] $segments [um $step]]

# The strip's blockage is cut around the trunk buffers in it, so that the
# rows keep every other cell out and the buffers stand in free rows.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] > $strip_right || [$box yMax] > $spine_bottom} {
    continue
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  odb::dbBlockage_destroy $blockage
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $strip_buffers] {
    set cell [$inst getBBox]
    odb::dbBlockage_create $block $left $bottom $right [$cell yMin]
    odb::dbBlockage_create $block $left [$cell yMin] [$cell xMin] [$cell yMax]
    odb::dbBlockage_create $block [$cell xMax] [$cell yMin] $right [$cell yMax]
    set bottom [$cell yMax]
  }
  odb::dbBlockage_create $block $left $bottom $right $top
}

# The gate takes its clock from the first trunk buffer in the spine, early on
# the trunk and beside the clock entry, and moves next to that buffer, so that
# its own tree starts there. Its branch is padded later, ahead of the gate.
set branch {}
foreach point $trunk {
  lassign $point x y trunk_net
  if {$y >= $spine_bottom} {
    set branch $point
    break
  }
}
lassign $branch branch_x branch_y branch_net
$axi_gate setLocation [expr {$branch_x + [dbu $::env(CTS_GATE_OFFSET)]}] $branch_y
$axi_gate setPlacementStatus PLACED
[$axi_gate findITerm CLK] connect $branch_net
puts "cts: [$axi_gate getName] clocked from [$branch_net getName]"

# H-tree
# The columns are halved at each level, and each node stands at the centre of
# its columns on the middle line of the spine, so every path from the root to
# a column is the same length. A column node drives a buffer just inside the
# spine at each of its north and south slice pins, which keeps the long wire
# on the tree's own layers and a sharp edge at the pin. The tap of the
# column's share of the spine hangs CTS_TAP_LEVEL levels higher, because its
# leaf tree is deeper than the slice's own. A branch longer than
# CTS_TRUNK_STEP gets repeaters at equal spacing, the same on both sides of
# its parent.
set taps {}
proc build_level {columns input level parents from_x} {
  set first [lindex $columns 0]
  set last [lindex $columns end]
  set x [expr {($first + $last) / 2}]
  set name clk_h${level}_[expr {$x / 1000}]
  set pieces [expr {int(ceil(abs($x - $from_x) / double([dbu $::env(CTS_TRUNK_STEP)])))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set repeater_x [expr {$from_x + ($x - $from_x) * $piece / $pieces}]
    set input [add_buffer $::trunk_master ${name}_$piece $repeater_x $::spine_middle $input]
  }
  set output [add_buffer $::trunk_master $name $x $::spine_middle $input]
  set parents [linsert $parents 0 $output]
  if {[llength $columns] == 1} {
    foreach iterm [dict get $::columns $first] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$pin_y < $::spine_middle} {
        set side south
        set buffer_y [expr {$pin_y + [dbu $::env(CTS_PIN_BUFFER_DEPTH)]}]
      } else {
        set side north
        set buffer_y [expr {$pin_y - [dbu $::env(CTS_PIN_BUFFER_DEPTH)]}]
      }
      $iterm connect [add_buffer $::pin_master ${name}_$side $pin_x $buffer_y $output]
    }
    lappend ::taps [list $first [lindex $parents $::env(CTS_TAP_LEVEL)]]
    return
  }
  set half [expr {[llength $columns] / 2}]
  build_level [lrange $columns 0 [expr {$half - 1}]] $output [expr {$level + 1}] $parents $x
  build_level [lrange $columns $half end] $output [expr {$level + 1}] $parents $x
}
build_level $column_xs $net 0 {} $root_x

# Spine taps
# One tap a column at the centre of its sinks. The gate is the tap of the
# AXI4-Lite registers, and its pads go ahead of it, so that its clock input
# comes as late as the padding allows and the phase input keeps its cycle.
proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set tap_master [$db findMaster $::env(CTS_TAP_BUFFER)]
set tap_nets {}
set tap_inputs {}
foreach tap $taps {
  lassign $tap column_x node_net
  set iterms [dict get $column_sinks $column_x]
  set name clk_tap_[expr {$column_x / 1000}]
  set tap_net [add_buffer $tap_master $name {*}[centre $iterms] $node_net]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  lappend tap_nets $tap_net
  dict set tap_inputs [$tap_net getName] $name/A
}
set gate_net [[$axi_gate findITerm GCLK] getNet]
lappend tap_nets $gate_net
dict set tap_inputs [$gate_net getName] [$axi_gate getName]/CLK

detailed_placement
foreach inst $designed_cells {
  $inst setPlacementStatus FIRM
}

# Rules on the trunk and the H-tree
create_ndr -name clock_trunk -width $::env(CTS_TRUNK_RULE_WIDTH) -spacing $::env(CTS_TRUNK_RULE_SPACING)
foreach net $designed_nets {
  if {[lsearch -exact $tap_nets $net] < 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Registers far from their gate
# Synthesis gives one gate to a few bits of a wide register, and placement
# spreads those bits along the spine, up to 100 um from the gate. Where any of
# them lies further than CTS_GATE_REACH um from it, all of the gate's
# registers are grouped by place and each group gets a buffer at its centre,
# so that no gate drives a long wire and its registers stay level. This comes
# ahead of the leaf trees, which then count the buffers behind each gate.
set far_groups 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $axi_gate} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set sinks {}
  set reach 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {$reach <= [dbu $::env(CTS_GATE_REACH)]} {
    continue
  }
  set groups {}
  foreach sink [lsort -integer -index 0 $sinks] {
    lassign $sink x y iterm
    set last [lindex $groups end]
    if {[llength $last] && abs($x - [lindex $last 0 0]) + abs($y - [lindex $last 0 1]) <= [dbu $::env(CTS_CLUSTER_DIAMETER)]} {
      lset groups end [linsert $last end $sink]
    } else {
      lappend groups [list $sink]
    }
  }
  foreach group $groups {
    set pins [lmap sink $group {
      set iterm [lindex $sink 2]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    insert_buffer -buffer_cell $::env(CTS_GATE_BUFFER) -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name clkbuf_gate -net_name clknet_gate
    incr far_groups
  }
}
puts "cts: $far_groups buffers behind gates with registers far away"
detailed_placement

# Leaf trees
# Only the tap nets are listed, so that the builder balances each gate's
# registers against the ungated ones behind the same tap.
set leaf_nets [lmap net $tap_nets {$net getName}]
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Padding
# The registers of each tap should arrive with those inside the slices, that
# is at the mean slice pin arrival plus the latency that the slice's view
# gives. One pad buffer goes in ahead of each early tap to measure what a pad
# gives there, then as many more as close the gap.
set pad_master $::env(CTS_PAD_BUFFER)
set tap_registers {}
foreach net $tap_nets {
  dict set tap_registers [$net getName] [register_clock_pins $net]
}
set slice_pins [lmap inst $slices {get_pins [$inst getName]/$::env(CTS_CLOCK_NET)}]

proc add_pads {input count} {
  set pin [get_pins $input]
  lassign [[sta::sta_to_db_inst [get_property $pin instance]] getLocation] x y
  set location [list [um $x] [um $y]]
  for {set index 0} {$index < $count} {incr index} {
    set pad [insert_buffer -buffer_cell $::pad_master -load_pins $pin \
      -location $location -buffer_name clk_pad -net_name clknet_pad]
    lappend ::designed_cells [sta::sta_to_db_inst $pad]
  }
}

set gain {}
for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set target [expr {[mean_arrival $slice_pins] + [slice_latency [lindex $slice_pins 0]]}]
  set added {}
  foreach net $tap_nets {
    set name [$net getName]
    set arrival [mean_arrival [dict get $tap_registers $name]]
    if {[dict exists $gain $name]} {
      set count [expr {int(round(($target - $arrival) / [dict get $gain $name]))}]
    } else {
      set count [expr {$target - $arrival > $::env(CTS_PAD_DELAY) / 2.0 ? 1 : 0}]
    }
    puts [format "cts: round %d, tap %s at %.1f ps against %.1f, %d pad buffers" $round \
      [[driver_of $net] getName] $arrival $target $count]
    if {$count > 0} {
      add_pads [dict get $tap_inputs $name] $count
      dict set added $name [list $arrival $count]
    }
  }
  if {![dict size $added]} {
    break
  }
  estimate_parasitics -placement
  dict for {name change} $added {
    lassign $change arrival count
    set step [expr {([mean_arrival [dict get $tap_registers $name]] - $arrival) / $count}]
    if {$step > 1.0} {
      dict set gain $name $step
    }
  }
}
detailed_placement
foreach inst $designed_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $designed_cells {get_cells [$inst getName]}]

# Constraints behind the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair
repair_stage
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 6_cts
report_cts -out_file $build/reports/cts.txt
report_stage $build/reports/cts_figures.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $build/reports/cts_ends.txt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $build/reports/cts_worst.txt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 > $build/reports/cts_worst_hold.txt
