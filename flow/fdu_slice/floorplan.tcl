# Slice floorplan: four sub-table tiles over a band along the pin edge

source [file join [file dirname [info script]] .. common kit.tcl]
load_netlist $build/1_synth.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Area to hold
# Flops count at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN(x\d)} $name {SDFH\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Tiles by hierarchy
# Each sub-table's macros are found by name, and macro m of a tile takes place m
# of its two-by-two block (left column MY, right column R0, pins on the channel).
set tiles {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $::env(MACRO_TILE_PATTERN) $name -> subtable macro]} {
    error "macro [$inst getName] does not fit MACRO_TILE_PATTERN"
  }
  dict lappend tiles $subtable [list $macro $inst]
}
set tile_count [dict size $tiles]
set tile_rows [expr {($tile_count + 1) / 2}]

# Outline
# The macro columns fix the height and the band takes what is left below the
# macros, which stand flush with the north edge. The channels then take the
# width that brings the start to the target utilization.
# The height is rounded up to a step of whole rows that is also a whole number
# of pin layer tracks (2.16 um for 0.27 um rows and a 0.048 um M4 pitch). The
# macro height is itself a whole number of tracks, so every macro pin then lies
# on a track, which the router needs to reach it.
set stack_height [expr {2 * $tile_rows * $macro_height}]
set row_nm [expr {round($row_height * 1000)}]
set pitch_nm [expr {round($::env(MACRO_PIN_PITCH) * 1000)}]
set a $row_nm
set b $pitch_nm
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set height_step [expr {$row_nm * $pitch_nm / $a / 1000.0}]
set core_height [expr {ceil(($::env(BAND_HEIGHT) + $stack_height) / $height_step - 1e-6) * $height_step}]
set band_height [expr {$core_height - $stack_height}]

# End caps take two sites of each row piece: one piece a row in the band and
# two in the stack. The taps between them are too few to count.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set band_rows [expr {int($band_height / $row_height)}]
set stack_rows [expr {int(round($stack_height / $row_height))}]
set row_pieces [expr {$band_rows + 2 * $stack_rows}]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_width [expr {($cell_area + $macro_area + 2 * $row_pieces * $tap_area) / $target / $core_height}]
set core_width [expr {ceil($core_width / $site_width / 2) * 2 * $site_width}]
set channel_width [expr {($core_width - 4 * $macro_width) / 2}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, channel %.2f um, band %.2f um" \
  $cell_area $macro_area $core_width $core_height $channel_width $band_height]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Macros
# Sub-table s takes tile column s mod 2 and tile row s div 2, counted from the band.
set columns [list 0 [expr {$macro_width + $channel_width}] \
  [expr {2 * $macro_width + $channel_width}] [expr {$core_width - $macro_width}]]
set orients {MY R0 MY R0}
dict for {subtable members} $tiles {
  set tile_column [expr {2 * ($subtable % 2)}]
  set tile_row [expr {$subtable / 2}]
  foreach member $members {
    lassign $member macro inst
    set column [expr {$tile_column + $macro % 2}]
    set y [expr {$core_height - (2 * ($tile_rows - $tile_row) - $macro / 2) * $macro_height}]
    set x [expr {round([lindex $columns $column] * $dbu) / double($dbu)}]
    set y [expr {round($y * $dbu) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $orients $column] -exact
    $inst setPlacementStatus FIRM
  }
}

# Via keep-out at the macro pins
# The macros' M4 supply bars end 24 nm behind their signal pins, so a via that
# comes down onto a pin leaves its M4 enclosure too close to a bar end. A
# blockage on the cut layer above the pins, from one pin width outside the edge
# to MACRO_VIA_KEEPOUT inside it, makes the router leave every pin on M4.
set pin_layer [[[ord::get_db] getTech] findLayer $::env(MACRO_PIN_LAYER)]
set cut_layer [$pin_layer getUpperLayer]
set depth [expr {round($::env(MACRO_VIA_KEEPOUT) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set low 1e30
  set high -1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set low [expr {min($low, [[$iterm getBBox] xMin])}]
    set high [expr {max($high, [[$iterm getBBox] xMax])}]
  }
  set width [expr {$high - $low}]
  if {$low - [$box xMin] < [$box xMax] - $high} {
    set strip [list [expr {[$box xMin] - $width}] [expr {[$box xMin] + $depth}]]
  } else {
    set strip [list [expr {[$box xMax] - $depth}] [expr {[$box xMax] + $width}]]
  }
  odb::dbObstruction_create $block $cut_layer [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]
}

# Rows, taps and end caps
# The halo keeps the channel rows off the macro pins and leaves every row piece
# beside a macro wider and taller than 14 um, so that each gets its taps.
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# Pins on the spine edge
# They sit on M3, below the M5 straps, which reach the die edge.
# Requests enter on the west half near the input FIFO, returns leave on the east
# half beside the return queue, and the clock sits at the middle of the edge,
# where the top's tree ends.
set middle [expr {$core_width / 2}]
place_pin -pin_name core_clk -layer $::env(PIN_LAYER) -location [list $middle 0] -force_to_die_boundary
set west [format "bottom:%.3f-%.3f" [expr {0.05 * $core_width}] [expr {$middle - 8}]]
set east [format "bottom:%.3f-%.3f" [expr {$middle + 8}] [expr {0.95 * $core_width}]]
set centre [format "bottom:%.3f-%.3f" [expr {$middle - 8}] [expr {$middle + 8}]]
set_io_pin_constraint -pin_names [get_ports {req_*}] -region $west
set_io_pin_constraint -pin_names [get_ports {ret_*}] -region $east
set_io_pin_constraint -pin_names [get_ports {rst_n ctl_* evt_* scan_*}] -region $centre
# Each M5 strap pair of the grid (0.312 um with its spacing, as pdn.tcl draws
# it) comes down onto the rail at the die edge, and the via pads there reach
# the pin layer, so the pair and 0.3 um on each side stay free of pins.
set excludes {}
for {set x [expr {$::env(PDN_M5_PITCH) / 4}]} {$x < $core_width} {set x [expr {$x + $::env(PDN_M5_PITCH)}]} {
  lappend excludes -exclude [format "bottom:%.3f-%.3f" [expr {$x - 0.3}] [expr {$x + 0.612}]]
}
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -min_distance 2 -min_distance_in_tracks {*}$excludes

# Start
set placed_area $cell_area
foreach inst [$block getInsts] {
  if {[string match $::env(TAP_CELL) [[$inst getMaster] getName]]} {
    set placed_area [expr {$placed_area + $tap_area}]
  }
}
puts [format "floorplan: utilization at the start %.1f%% (scan netlist, taps and macros)" \
  [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 2_floorplan
