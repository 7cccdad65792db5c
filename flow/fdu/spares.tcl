# Spare groups beside the register file in fdu_control and beside the allocator

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Where the units land
# Nothing in the spine is placed yet, so a trial placement without timing shows
# where the placer puts each unit, and is taken back.
begin_trial
global_placement -density $::env(PLACE_DENSITY)
set centres {}
foreach unit $::env(SPARE_UNITS) {
  set pattern "^$unit\[./\]"
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [string map {\\ ""} [$inst getName]]] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "no placed cells of $unit for its spare group"
  }
  dict set centres $unit [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
end_trial -undo

foreach unit $::env(SPARE_UNITS) {
  lassign [dict get $centres $unit] x y
  puts [format "spares: %s centre at %.1f %.1f" $unit $x $y]
  add_spare_group spare_[string map {u_ ""} $unit] $x $y
}
