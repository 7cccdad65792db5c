# Top floorplan: two rows of four slices around the spine

source [file join [file dirname [info script]] .. common kit.tcl]
load_netlist $build/1_synth.v

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Slices and the spine's cells
# Flops count at the size of their scan twins, which replace them after the
# floorplan.
set slice_by_name {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fdu_slice"} {
    dict set slice_by_name [$inst getName] $inst
    continue
  }
  if {[regsub {^DFFHQN(x\d)} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set slices [lmap name [lsort -dictionary [dict keys $slice_by_name]] {dict get $slice_by_name $name}]
if {[llength $slices] != 8} {
  error "expected eight fdu_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Placement grid of the slices
# A slice origin must lie on a site and put the slice's pins on the top's
# tracks of their layer, so the origins step by the least common multiple of
# the site width and that track pitch.
set pin_layer ""
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    break
  }
}
set pitch_dbu [$pin_layer getPitch]
set site_dbu [expr {round($site_width * $dbu)}]
set gcd_a $pitch_dbu
set gcd_b $site_dbu
while {$gcd_b} {
  set rest [expr {$gcd_a % $gcd_b}]
  set gcd_a $gcd_b
  set gcd_b $rest
}
set slice_grid [expr {$pitch_dbu * $site_dbu / $gcd_a / double($dbu)}]

# Outline
# Four slices and three channels fill the width east of the clock strip, with
# the channels at most CHANNEL_WIDTH. The spine takes the larger of the height
# that its crossbar wires need and the height that holds its cells at
# SPINE_UTILIZATION, in an even number of rows so that the north slices start
# on an R0 row like the south ones end on one.
set strip [expr {ceil($::env(CLOCK_STRIP) / $slice_grid - 1e-6) * $slice_grid}]
set column_pitch [snap_down [expr {$slice_width + $::env(CHANNEL_WIDTH)}] $slice_grid]
set channel [expr {$column_pitch - $slice_width}]
set die_width [expr {$strip + 3 * $column_pitch + $slice_width}]
set spine_length [expr {$die_width - $strip}]
set spine_for_cells [expr {$cell_area / ($::env(SPINE_UTILIZATION) / 100.0) / $spine_length}]
set spine_height [expr {max($::env(SPINE_HEIGHT), $spine_for_cells)}]
set spine_rows [expr {int(ceil($spine_height / $row_height - 1e-6))}]
set spine_rows [expr {$spine_rows + $spine_rows % 2}]
set spine_height [expr {$spine_rows * $row_height}]
set die_height [expr {2 * $slice_height + $spine_height}]
set spine_bottom $slice_height
set spine_top [expr {$slice_height + $spine_height}]
puts [format "floorplan: slice %.3f x %.3f um, pins on %s, grid %.3f um" \
  $slice_width $slice_height [$pin_layer getName] $slice_grid]
puts [format "floorplan: cells %.1f um2, spine %.3f um (%d rows, %.1f um for the cells)" \
  $cell_area $spine_height $spine_rows $spine_for_cells]
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, clock strip %.3f um" \
  $die_width $die_height $channel $strip]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Slices
# Slice s takes column s mod 4, the first four in the north row (R0) and the
# rest in the south row (MX), so that every pin edge faces the spine.
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [expr {$strip + $column * $column_pitch}]
}
set index 0
foreach inst $slices {
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    set y $spine_top
    set orient R0
  } else {
    set y 0
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  if {[$inst getOrient] ne $orient
      || abs([um $placed_x] - $x) > 1e-3 || abs([um $placed_y] - $y) > 1e-3} {
    error "slice [$inst getName] went to [um $placed_x] [um $placed_y] [$inst getOrient]"
  }
  incr index
}

# Keep-outs
# The channels carry only the wires of the south pins, and the clock strip
# north of the spine serves nothing, so their rows go and blockages keep them
# clear. The clock strip south of the spine keeps its rows for the trunk's
# buffers, and its blockage is set once its end caps are in.
set keep_outs {}
foreach x [lrange $columns 1 end] {
  set left [expr {$x - $channel}]
  lappend keep_outs [list $left 0 $x $spine_bottom] [list $left $spine_top $x $die_height]
}
lappend keep_outs [list 0 $spine_top $strip $die_height]
foreach box $keep_outs {
  create_blockage -region $box
}

# Rows, halos and taps
# The halo keeps cells off the slice edges, and its height keeps whole rows.
lassign $::env(SLICE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out left bottom right top
    if {[um [$box xMin]] >= $left - 1e-3 && [um [$box xMax]] <= $right + 1e-3
        && [um [$box yMin]] >= $bottom - 1e-3 && [um [$box yMax]] <= $top + 1e-3} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "floorplan: $removed rows removed from the channels and the north strip"
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) -halo_width_x $halo_x -halo_width_y $halo_y

# Clock strip
# A hard blockage between the end caps of its rows keeps every cell out, and
# the clock tree stage puts the trunk's buffers there.
set tap_width [um [[$db findMaster $::env(TAP_CELL)] getWidth]]
set strip_end $strip
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $spine_bottom + 1e-3 && [um [$box xMin]] < $strip} {
    set strip_end [expr {min($strip_end, [um [$box xMax]])}]
  }
}
create_blockage -region [list $tap_width 0 [expr {$strip_end - $tap_width}] $spine_bottom]

# Pins
# Ingress on the west edge and egress on the east edge, both level with the
# spine. Clock and phase sit at the southwest corner. AXI4-Lite and scan leave
# at the feet of the channels, the resets at the foot of the clock strip.
set edge_margin 1.0
set west_band "left:[expr {$spine_bottom + $edge_margin}]-[expr {$spine_top - $edge_margin}]"
set east_band "right:[expr {$spine_bottom + $edge_margin}]-[expr {$spine_top - $edge_margin}]"
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}
proc channel_foot {x channel} {
  return "bottom:[expr {$x - $channel + 0.5}]-[expr {$x - 0.5}]"
}

set_io_pin_constraint -region $west_band -pin_names [ports {in_valid in_ready in_id*}]
set_io_pin_constraint -region $east_band -pin_names [ports {out_valid out_ready out_count* out_id*}]
set_io_pin_constraint -region "left:0.5-4.5" -pin_names {core_clk clk_axi_phase}
set_io_pin_constraint -region "bottom:1-[expr {$strip - 1}]" -pin_names {rst_core_n rst_axi_n}

# Scan chains 2s and 2s+1 thread slice s, so the four chains of a column leave
# at the channel beside it. The AXI4-Lite port takes the first channel, which
# is nearest its logic at the west end.
set foot1 [channel_foot [lindex $columns 1] $channel]
set foot2 [channel_foot [lindex $columns 2] $channel]
set foot3 [channel_foot [lindex $columns 3] $channel]
set scan_feet [list $foot1 $foot2 $foot2 $foot3]
set_io_pin_constraint -region $foot1 -pin_names [ports {axi_*}]
for {set column 0} {$column < 4} {incr column} {
  set chains {}
  foreach slice [list $column [expr {$column + 4}]] {
    foreach chain [list [expr {2 * $slice}] [expr {2 * $slice + 1}]] {
      lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set_io_pin_constraint -region [lindex $scan_feet $column] -pin_names $chains
}
set_io_pin_constraint -region $foot2 -pin_names {scan_en}

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
