# Spare cell groups for metal-only changes

# Placed cells that cover each row, as x intervals in database units
proc row_obstacles {row} {
  set box [$row getBBox]
  set low [$box yMin]
  set high [$box yMax]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMax] > $low && [$inst_box yMin] < $high} {
      lappend spans [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  return $spans
}

proc nearest_row {x y} {
  set best ""
  set best_distance 1e30
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Puts the instance at the first free sites from x on, in the row nearest to y
# or the ones above it, and fixes it there.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set row [nearest_row $x $y]
  while {$row ne ""} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set left [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [row_obstacles $row] {
        lassign $span start end
        if {$left < $end && $left + $width > $start} {
          set left [expr {$origin + int(ceil(double($end - $origin) / $site)) * $site}]
          set moved 1
        }
      }
    }
    if {$left + $width <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
    set y [expr {[$box yMax] + 1}]
    set row [nearest_row $x $y]
  }
  error "no room for spare [$inst getName]"
}

# One group: the gates of SPARE_CELLS and two scan flops on the clock, every
# input tied low. Gates are dont_touch; the flops stay free for the tree builder.
proc add_spare_group {name x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {int($x * $dbu)}]
  set y [expr {int($y * $dbu)}]

  set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set members [list $tie]

  set index 0
  foreach cell $::env(SPARE_CELLS) {
    set gate [odb::dbInst_create $block [$db findMaster $cell] ${name}_gate$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $gate setDoNotTouch 1
    lappend members $gate
    incr index
  }

  set clock [$block findNet $::env(SPARE_CLOCK)]
  set scan_enable [$block findNet scan_en]
  for {set index 0} {$index < 2} {incr index} {
    set flop [odb::dbInst_create $block [$db findMaster $::env(SPARE_FLOP)] ${name}_flop$index]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    lappend members $flop
  }

  foreach member $members {
    place_fixed $member $x $y
    set x [expr {[[$member getBBox] xMax]}]
  }
  puts "spares: $name at [format {%.2f %.2f} [expr {double([[$tie getBBox] xMin]) / $dbu}] [expr {double([[$tie getBBox] yMin]) / $dbu}]]"
}
