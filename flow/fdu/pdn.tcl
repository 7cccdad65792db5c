# Top power grid: rails in the spine, M7 over the die, M8 and M9 mesh fed at bumps

source [file join [file dirname [info script]] .. common kit.tcl]
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps carry the current down to the spine's rails and onto the
# slices' M6 straps. The M8 and M9 mesh spreads it from the bumps; its pitch is
# set for the top's share of the drop.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$::env(PDN_M7_PITCH) / 2 - 0.544}] \
  -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $::env(PDN_MESH_WIDTH) \
  -spacing [expr {$::env(PDN_MESH_PITCH) / 2 - $::env(PDN_MESH_WIDTH)}] \
  -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $::env(PDN_MESH_WIDTH) \
  -spacing [expr {$::env(PDN_MESH_PITCH) / 2 - $::env(PDN_MESH_WIDTH)}] \
  -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The stock V6 arrays stand closer than the kit's cut spacing allows, and the
# stack from the rails passes V6 too, hence the cut pitch.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The stock cut pitch on M8 to M9 breaks the kit's rules in the GDS.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Only vias: the M7 straps drop onto the slices' M6 supply pins, with the same
# cut pitch on V6.
define_pdn_grid -name slices -macro -cells fdu_slice -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Feed points
# A bump of each supply stands every FEED_PITCH um in both directions, VSS
# half a pitch off VDD, and the array is centred on the die. Each bump feeds
# the M9 straps of its net under a square of FEED_SIZE um, at a point every
# 2 um along each strap.
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pitch $::env(FEED_PITCH)
set half [expr {$::env(FEED_SIZE) / 2.0}]
set straps {}
foreach net {VDD VSS} {
  dict set straps $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
set sources [open $build/reports/power_sources.toml w]
set bumps {}
set half_pitch [expr {$pitch / 2.0}]
set columns [expr {int(floor(($width - 2 * $half) / $half_pitch)) + 1}]
set rows [expr {int(floor(($height - 2 * $half) / $half_pitch)) + 1}]
set first_x [expr {($width - ($columns - 1) * $half_pitch) / 2.0}]
set first_y [expr {($height - ($rows - 1) * $half_pitch) / 2.0}]
foreach {net shift} {VDD 0 VSS 1} {
  set points {}
  for {set row $shift} {$row < $rows} {incr row 2} {
    for {set column $shift} {$column < $columns} {incr column 2} {
      set bump_x [expr {$first_x + $column * $half_pitch}]
      set bump_y [expr {$first_y + $row * $half_pitch}]
      lappend bumps [list $net $bump_x $bump_y]
      foreach strap [dict get $straps $net] {
        lassign $strap left right bottom top
        set x [expr {($left + $right) / 2.0}]
        if {$x < $bump_x - $half || $x > $bump_x + $half} {
          continue
        }
        for {set y [expr {$bump_y - $half}]} {$y <= $bump_y + $half + 1e-6} {set y [expr {$y + 2.0}]} {
          if {$y >= $bottom && $y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed at [llength $points] points"
}
close $sources

# The same bumps for the grid analysis of the flow, one file a net
foreach net {VDD VSS} volts [list $::env(SUPPLY_VOLTS) 0.0] {
  set vsrc [open $build/reports/bumps_$net.csv w]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net eq $net} {
      puts $vsrc [format "%.3f,%.3f,%.1f,%.3f" $x $y $::env(FEED_SIZE) $volts]
    }
  }
  close $vsrc
}
puts "pdn: [llength $bumps] bumps, listed in $build/reports/bumps_VDD.csv and bumps_VSS.csv"

save_stage 3_pdn
