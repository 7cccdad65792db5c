# Spare groups beside each sub-table's decide logic and in the band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles by hierarchy
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $::env(MACRO_TILE_PATTERN) $name -> subtable macro]} {
    dict lappend tiles $subtable [$inst getBBox]
  }
}

# The decide logic sits in the middle of the tile's channel, between the read
# data pins of its four macros.
dict for {subtable boxes} [lsort -stride 2 -integer $tiles] {
  set left 1e30
  set right 0
  set bottom 1e30
  set top 0
  foreach box $boxes {
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set x [expr {($left + $right) / 2.0 / $dbu - 3.0}]
  set y [expr {($bottom + $top) / 2.0 / $dbu}]
  add_spare_group spare_subtable$subtable $x $y
}

# Band groups beside the input FIFO and the return queue
set die [$block getDieArea]
set band_y [expr {$::env(BAND_HEIGHT) / 2.0}]
add_spare_group spare_band0 [expr {[$die xMax] * 0.25 / $dbu}] $band_y
add_spare_group spare_band1 [expr {[$die xMax] * 0.70 / $dbu}] $band_y
