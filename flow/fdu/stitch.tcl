# Top scan chains: each thread of four slice chains ends in a share of the top's flops

source [file join [file dirname [info script]] .. common kit.tcl]
load_stage 5_1_gpl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain heads
# The RTL threads chain k through four chains of slice k/2 and ends it at the
# last slice output. The top's flops go between that output and scan_out[k],
# ahead of any buffers that placement put on the way to the port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "fdu_slice"} {
    error "scan_out\[$chain\] is not driven by a slice"
  }
  lappend heads [list $chain [lindex [centre $driver] 0] $driver $tail]
}

# Shares by location
# The flops are cut into equal shares from west to east, and the shares go to
# the chains in the order of their slices' pins, so each share lies near the
# slice it follows.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set heads [lsort -integer -index 1 $heads]
set band [expr {$::env(SCAN_BAND) * $dbu}]

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $output connect $net
  }
  return $net
}

set report [open $build/reports/scan_chains.txt w]
set share 0
foreach head $heads {
  lassign $head chain head_x driver tail
  set first [expr {$share * $count / $chains}]
  set last [expr {($share + 1) * $count / $chains - 1}]
  incr share

  # Walk
  # Horizontal bands from north to south, alternating direction, so that the
  # share ends near the south edge, and the last band runs toward the port.
  set port_x [lindex [centre [$block findBTerm "scan_out\[$chain\]"]] 0]
  set share_flops [lrange $flops $first $last]
  set share_west [lindex $share_flops 0 0]
  set share_east [lindex $share_flops end 0]
  set toward [expr {2 * $port_x > $share_west + $share_east ? 1 : -1}]
  set south_band [expr {int([tcl::mathfunc::min {*}[lmap flop $share_flops {lindex $flop 1}]] / $band)}]
  set walk {}
  foreach flop $share_flops {
    lassign $flop x y inst
    set row [expr {int($y / $band)}]
    set direction [expr {($row - $south_band) % 2 ? -$toward : $toward}]
    lappend walk [list [expr {-$row}] [expr {$direction * $x}] $inst]
  }
  set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]

  # Stitch
  set net [$driver getNet]
  $tail disconnect
  foreach step $walk {
    set inst [lindex $step 2]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  $tail connect $net
  puts $report [format "chain %d: %s, then %d top flops" $chain [[$driver getInst] getName] [llength $walk]]
}
close $report
puts "scan: $count top flops in $chains chains"

# scan_en tree
# Every scan data mux, clock gate and slice hangs on scan_en. Placement buffers
# it as a deep chain of repairs, so that is taken out and a tree is built by
# location: the loads are cut into groups of SCAN_ENABLE_FANOUT along bands,
# each driven by a buffer at its centre, and the buffers are grouped again
# until few enough are left for the port.
set scan_enable [$block findNet scan_en]
set loads {}
set nets [list $scan_enable]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
      } else {
        lappend loads $iterm
      }
    }
    if {$net ne $scan_enable} {
      odb::dbNet_destroy $net
    }
  }
  set nets $next
}

proc buffer_level {loads level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set band [expr {$::env(SCAN_BAND) * [$block getDbUnitsPerMicron]}]
  set walk {}
  foreach iterm $loads {
    lassign [centre $iterm] x y
    set row [expr {int($y / $band)}]
    lappend walk [list [expr {$row % 2 ? -$x : $x}] $row $iterm]
  }
  set walk [lsort -integer -index 1 [lsort -integer -index 0 $walk]]
  set inputs {}
  for {set first 0} {$first < [llength $walk]} {incr first $fanout} {
    set group [lrange $walk $first [expr {$first + $fanout - 1}]]
    set name scan_en_l${level}_[llength $inputs]
    set buffer [odb::dbInst_create $block $master $name]
    # A netlist may not give a cell and a net one name.
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach step $group {
      set iterm [lindex $step 2]
      lassign [centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set leaves [llength $loads]
set level 0
while {[llength $loads] > $::env(SCAN_ENABLE_FANOUT)} {
  set loads [buffer_level $loads $level]
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
# Later repairs leave the tree as built.
foreach inst [$block getInsts] {
  if {[string match scan_en_l* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set report [open $build/reports/scan_chains.txt a]
puts $report "scan_en: $leaves loads under $level levels of $::env(SCAN_ENABLE_BUFFER), at most $::env(SCAN_ENABLE_FANOUT) each"
close $report
puts "scan: scan_en tree of $level levels over $leaves loads"

global_connect
save_stage 5_2_stitch
