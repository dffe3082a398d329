# Spare cells for metal-only ECOs, in islands after global placement and repair.
#
# Each clock region gets islands over its own flops, and more islands go in wherever a
# standard cell is still farther than spare_reach from one. An island's flops hang on
# the net at the head of their region (the regional gate's output or the clock port)
# until the clock tree stage moves them onto a leaf of that region. Every other input
# is tied low by the island's own tie cell and every output is left open. The cells
# and the tie nets are kept from repair, resizing, buffering and hold repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc spare_region_token {name rules} {
  foreach {pattern prefix} $rules {
    set index ""
    if {[regexp -- $pattern $name match index]} {
      return $prefix$index
    }
  }
  return ""
}

# Clock region of a register: the regional gate or clock port above its clock pin
proc spare_clock_region {iterm} {
  global spare_region_gates spare_region_ports
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      set token [spare_region_token [$bterm getName] $spare_region_ports]
      if {$token ne ""} {
        return [list $token $net]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set token [spare_region_token [$inst getName] $spare_region_gates]
    if {$token ne ""} {
      return [list $token $net]
    }
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  error "spares: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no region"
}

proc spare_in_tiles {x y} {
  global spare_full_tiles
  foreach tile $spare_full_tiles {
    lassign $tile x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Buckets of points, for nearest-point searches
proc spare_bucket_key {x y size} {
  return "[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]"
}

proc spare_nearest {buckets_name size x y {limit 400.0} {skip_full 0}} {
  upvar $buckets_name buckets
  set best ""
  set best_distance 1e12
  set cx [expr {int(floor($x / $size))}]
  set cy [expr {int(floor($y / $size))}]
  for {set ring 0} {$ring * $size <= $limit} {incr ring} {
    if {$best ne "" && ($ring - 1) * $size > $best_distance} {
      break
    }
    for {set ix [expr {$cx - $ring}]} {$ix <= $cx + $ring} {incr ix} {
      for {set iy [expr {$cy - $ring}]} {$iy <= $cy + $ring} {incr iy} {
        if {max(abs($ix - $cx), abs($iy - $cy)) != $ring || ![info exists buckets($ix,$iy)]} {
          continue
        }
        foreach item $buckets($ix,$iy) {
          lassign $item px py
          if {$skip_full && [spare_in_tiles $px $py]} {
            continue
          }
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
          }
        }
      }
    }
  }
  return [list $best $best_distance]
}

# Standard cells and registers from the global placement
set bucket 5.0
set cell_points {}
array set cell_buckets {}
array set flop_buckets {}
set region_net [dict create]
set region_flops [dict create]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set logic_area [expr {$logic_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  lappend cell_points [list $x $y]
  lappend cell_buckets([spare_bucket_key $x $y $bucket]) [list $x $y]
  set clock [$inst findITerm CLK]
  if {![$master isSequential] || $clock eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  lassign [spare_clock_region $clock] token net
  dict set region_net $token $net
  dict lappend region_flops $token [list $x $y]
  lappend flop_buckets([spare_bucket_key $x $y $bucket]) [list $x $y $token]
}
puts "spares: [llength $cell_points] standard cells, [format %.1f $logic_area] um2"
dict for {token members} $region_flops {
  puts "spares: region $token, [llength $members] registers under [[dict get $region_net $token] getName]"
}

# Island points: the centroid of each region's registers in every square of
# spare_pitch, moved to the nearest place in a row. Cells are not yet legal here and
# may stand over a macro, so the rows decide. A row too short for the whole island,
# as in the gaps between the partitions, counts 6 um farther, and legalization
# spreads such an island over the rows around it.
set island_width 0
foreach {kind master_name} [list tielo $spare_tie {*}$spare_mix] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set island_width [expr {$island_width + [spare_um [$master getWidth]]}]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [spare_um [$box xMin]]
  set x1 [spare_um [$box xMax]]
  set row_y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x1 - $x0 < $island_width} {
    set middle [expr {($x0 + $x1) / 2}]
    lappend row_spans [list $middle $middle $row_y 6.0]
  } else {
    lappend row_spans [list [expr {$x0 + $island_width / 2}] [expr {$x1 - $island_width / 2}] $row_y 0.0]
  }
}

proc spare_site {x y} {
  global row_spans spare_full_tiles
  set best ""
  set best_distance 1e12
  set free ""
  set free_distance 1e12
  foreach span $row_spans {
    lassign $span x0 x1 row_y penalty
    set px [expr {min(max($x, $x0), $x1)}]
    set distance [expr {hypot($px - $x, $row_y - $y) + $penalty}]
    if {$distance < $best_distance} {
      set best [list $px $row_y]
      set best_distance $distance
    }
    if {$distance < $free_distance && ![spare_in_tiles $px $row_y]} {
      set free [list $px $row_y]
      set free_distance $distance
    }
  }
  if {$free ne "" && $free_distance <= $best_distance + 8.0} {
    return $free
  }
  return $best
}

set islands {}
dict for {token members} $region_flops {
  array unset squares
  foreach point $members {
    lassign $point x y
    set key "[expr {int(floor($x / $spare_pitch))}],[expr {int(floor($y / $spare_pitch))}]"
    lappend squares($key) $point
  }
  foreach key [lsort -dictionary [array names squares]] {
    if {[llength $squares($key)] < $spare_min_registers} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $squares($key) {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $squares($key)]
    lappend islands [list $token {*}[spare_site [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  }
}
set region_islands [llength $islands]

# Islands for cells still out of reach, each at the centroid of the uncovered cells
# around the first one, in the region of the nearest register
array set island_buckets {}
foreach island $islands {
  lassign $island token x y
  lappend island_buckets([spare_bucket_key $x $y $bucket]) [list $x $y]
}
set uncovered {}
foreach point $cell_points {
  lassign $point x y
  lassign [spare_nearest island_buckets $bucket $x $y $spare_reach] found distance
  if {$found eq "" || $distance > $spare_reach} {
    lappend uncovered $point
  }
}
set uncovered [lsort -real -index 0 [lsort -real -index 1 $uncovered]]
while {[llength $uncovered] > 0} {
  lassign [lindex $uncovered 0] x0 y0
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach point $uncovered {
    lassign $point x y
    if {hypot($x - $x0, $y - $y0) <= $spare_reach} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [spare_site [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  if {hypot($x - $x0, $y - $y0) > $spare_reach} {
    lassign [spare_site $x0 $y0] x y
  }
  lassign [spare_nearest flop_buckets $bucket $x $y] flop
  lappend islands [list [lindex $flop 2] $x $y]

  # The first cell leaves the list even when no row within reach holds an island,
  # as for a cell that global placement left over a macro
  set still_uncovered {}
  foreach point [lrange $uncovered 1 end] {
    lassign $point px py
    if {hypot($px - $x, $py - $y) > $spare_reach} {
      lappend still_uncovered $point
    }
  }
  set uncovered $still_uncovered
}
puts "spares: [llength $islands] islands, $region_islands over the regions' registers and\
  [expr {[llength $islands] - $region_islands}] for the cells between them"

# Cells of each island, side by side in the row under its point
proc spare_row {x y} {
  global block
  set dbu_x [expr {round($x * $::dbu)}]
  set dbu_y [expr {round($y * $::dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$dbu_x >= [$box xMin] && $dbu_x <= [$box xMax] && $dbu_y >= [$box yMin] && $dbu_y <= [$box yMax]} {
      return $row
    }
  }
  error "spares: no row under $x $y"
}

set tie_master [[ord::get_db] findMaster $spare_tie]
set spare_cells {}
set spare_area 0.0
set plan [open $::env(STAGE_OUT).spares.tsv w]
puts $plan "island\tregion\tx_um\ty_um"
set number 0
foreach island $islands {
  lassign $island token x y
  set name [format "spare_%s_i%02d" $token $number]
  incr number
  puts $plan [format "%s_i%02d\t%s\t%.3f\t%.3f" $token [expr {$number - 1}] $token $x $y]

  set kinds [list tielo $spare_tie {*}$spare_mix]
  set width 0
  foreach {kind master_name} $kinds {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    incr width [$master getWidth]
  }
  set row [spare_row $x $y]
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set left [expr {round($x * $dbu) - $width / 2}]
  set left [expr {[$row_box xMin] + max(0, ($left - [$row_box xMin]) / $site) * $site}]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  foreach {kind master_name} $kinds {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr left [$master getWidth]
    if {$kind eq "tielo"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [dict get $region_net $token]
        } else {
          $iterm connect $tie_net
        }
      }
      set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }
    $inst setDoNotTouch 1
    lappend spare_cells $inst
  }
  $tie_net setDoNotTouch 1
}
close $plan
global_connect
puts "spares: [llength $spare_cells] cells, tie cells included, [format %.1f $spare_area] um2 of spares\
  ([format %.2f [expr {100.0 * $spare_area / $logic_area}]]% of the standard cells)"
