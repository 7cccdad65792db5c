# Spine figures of the placed top: fill, cells outside it, spare groups

source [file join [file dirname [info script]] .. common kit.tcl]
load_stage 5_3_dpl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um2 {area} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Spine rows
# The spine is the band of rows between the two slice rows, clock strip aside.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fdu_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
set middle [expr {$spine_top / 2}]
foreach box $slice_boxes {
  if {[$box yMax] <= $middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set row_area [expr {$row_area + [um2 [expr {[$box dx] * [$box dy]}]]}]
  }
}

# Cells
set spine_area 0.0
set outside {}
set unit_sums {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set spine_area [expr {$spine_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend outside [$inst getName]
  }
  if {[regexp {^([^/.]+)[/.]} [string map {\\ ""} [$inst getName]] -> unit]} {
    lassign [$inst getLocation] x y
    dict lappend unit_sums $unit [list $x $y]
  }
}

set channel [open $build/reports/spine.txt w]
puts $channel [format "spine_height_um %.3f" [expr {double($spine_top - $spine_bottom) / $dbu}]]
puts $channel [format "spine_row_area_um2 %.1f" $row_area]
puts $channel [format "spine_cell_area_um2 %.1f" $spine_area]
puts $channel [format "spine_utilization_pct %.1f" [expr {100.0 * $spine_area / $row_area}]]
puts $channel "cells_outside_spine [llength $outside] [lrange $outside 0 4]"

# Spare groups
# Each group is held against the centre of the unit it serves.
foreach unit $::env(SPARE_UNITS) {
  set points [dict get $unit_sums $unit]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre_x [expr {$sum_x / [llength $points] / $dbu}]
  set centre_y [expr {$sum_y / [llength $points] / $dbu}]
  set group spare_[string map {u_ ""} $unit]
  lassign [[$block findInst ${group}_tie] getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  puts $channel [format "spare %s at %.1f %.1f, %s centre at %.1f %.1f, %.1f um apart" \
    $group $x $y $unit $centre_x $centre_y [expr {hypot($x - $centre_x, $y - $centre_y)}]]
}
close $channel

# Static drop, an estimate
# The platform gives M8 and M9 no resistance, so they get the 0.4 ohm a square
# that sign-off takes. Each slice draws SLICE_POWER_MW at its supply pins, and
# the top's cells draw their power at the default activity. The bumps are the
# ones that the grid stage wrote.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fdu_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_POWER_MW) / 1000.0}]
  }
}
estimate_parasitics -placement
set channel [open $build/reports/spine.txt a]
foreach net {VDD VSS} rail [list $::env(SUPPLY_VOLTS) 0.0] {
  analyze_power_grid -net $net -vsrc $build/reports/bumps_$net.csv \
    -voltage_file $build/reports/ir_$net.csv
  set worst 0.0
  set voltages [open $build/reports/ir_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $rail))}]
  }
  close $voltages
  puts $channel [format "ir_drop_estimate_pct %s %.2f" $net [expr {100.0 * $worst / $::env(SUPPLY_VOLTS)}]]
}
close $channel

