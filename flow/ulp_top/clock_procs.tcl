# Procedures of the top's clock tree stage

# Points every SPACING um along a path of corners, the first at its start
proc trunk_points {corners spacing} {
  set points [list [lindex $corners 0]]
  set carried 0.0
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$spacing - $carried}]
    while {$position <= $length} {
      set share [expr {$position / $length}]
      lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set position [expr {$position + $spacing}]
    }
    set carried [expr {$length - ($position - $spacing)}]
  }
  return $points
}

# New cell at a point in um, on the site grid; detailed placement legalizes it
proc add_cell {master_name name point} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cts: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu [expr {round($x / 0.054) * 0.054}]] \
    [ord::microns_to_dbu [expr {round($y / 0.27) * 0.27}]]
  $inst setPlacementStatus PLACED
  return $inst
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest_point {points point} {
  lassign $point x y
  set best 0
  set best_distance 1e9
  set index 0
  foreach candidate $points {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Cells that pass the clock on: buffers, inverters and clock gates
proc passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  return [expr {[string match ICG* $name] || [string match BUF* $name] || [string match INV* $name]
                || [string match CKINV* $name] || [string match CKBUF* $name]}]
}

# The given nets and every net that gates, buffers and inverters drive below them
proc clock_nets_below {nets} {
  set found {}
  set queue $nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $found} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![passes_clock $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Clock pins of registers, SRAMs and blocks below a net, as timer pins
proc sinks_below {net} {
  set sinks {}
  foreach below [clock_nets_below [list $net]] {
    foreach iterm [$below getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[passes_clock $inst]} {
        continue
      }
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks [timer_pin $iterm]
      }
    }
  }
  return $sinks
}

proc timer_pin {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "cts: no single timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Latest clock arrival below a net, with a block's own tree added at its pin
proc latest_arrival {net block_latency} {
  set latest -1e9
  foreach pin [sinks_below $net] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_property $pin instance] ref_name] eq $::partition_master} {
      set arrival [expr {$arrival + $block_latency}]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Latest core_clk tree delay inside a block, from its slow view at a 30 ps edge
proc block_clock_latency {master pin} {
  set path ""
  foreach lib $::env(MACRO_LIBS) {
    if {[string match *${master}_slow.lib $lib]} {
      set path $lib
    }
  }
  if {$path eq ""} {
    error "cts: no slow view of $master among the macro views"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set group [string range $text $start $end]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $group -> template values]} {
    error "cts: no max_clock_tree_path for $master/$pin in $path"
  }
  set template_start [string first "lu_table_template($template)" $text]
  set template_text [string range $text $template_start [expr {$template_start + 400}]]
  if {$template_start < 0 || ![regexp {index_1\("([^"]+)"\)} $template_text -> index]} {
    error "cts: no index of template $template in $path"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set slew 30.0
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    if {$slew <= $s1 || $i == [llength $slews] - 1} {
      set d0 [lindex $delays [expr {$i - 1}]]
      set d1 [lindex $delays $i]
      return [expr {$d0 + ($slew - $s0) * ($d1 - $d0) / ($s1 - $s0)}]
    }
  }
  return [lindex $delays 0]
}

# Arrival at each tap and at its latest register, late derate included
proc report_taps {gate_taps local_taps block_latency} {
  estimate_parasitics -placement
  puts "tap                               clock pin   latest sink (ps, late derate)"
  foreach entry $gate_taps {
    lassign $entry gate tap net
    puts [format "%-32s %10.1f %10.1f" [$gate getName] \
      [get_property [timer_pin [$gate findITerm CLK]] arrival_max_rise] \
      [latest_arrival [[$gate findITerm GCLK] getNet] $block_latency]]
  }
  foreach tap $local_taps {
    puts [format "%-32s %10.1f %10.1f" [$tap getName] \
      [get_property [timer_pin [$tap findITerm A]] arrival_max_rise] \
      [latest_arrival [[$tap findITerm Y] getNet] $block_latency]]
  }
}

# Trunk plan as built: each trunk buffer and tap with its place and its input net
proc report_trunk {trunk_buffers gate_taps local_taps} {
  puts "cell                     master                  x (um)    y (um)  input net"
  foreach inst [concat $trunk_buffers [lmap entry $gate_taps {lindex $entry 1}] $local_taps] {
    lassign [inst_point $inst] x y
    puts [format "%-24s %-22s %8.2f %8.2f  %s" [$inst getName] [[$inst getMaster] getName] $x $y \
      [[[$inst findITerm A] getNet] getName]]
  }
  foreach entry $gate_taps {
    lassign $entry gate tap net
    puts "[$tap getName] drives [$gate getName]"
  }
}

# Synthesis gives one clock gate to each enable, wherever its registers stand, and
# a gate whose registers lie far apart gets a tree with a long bare wire to one end.
# Such a gate is cloned: its registers are cut in two along the wider side at the
# largest gap, and the clone, on the same clock, enable and test enable, takes the
# second part. Each gate then stands at the middle of its own registers.
proc clone_wide_gates {span skip} {
  set block [ord::get_db_block]
  set cloned 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]] || [$gate getName] in $skip} {
      continue
    }
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set sink [[$iterm getInst] getMaster]
      if {[$sink isSequential] && ![$sink isBlock] && ![string match ICG* [$sink getName]]} {
        lappend sinks [list $iterm {*}[inst_point [$iterm getInst]]]
      } else {
        incr other
      }
    }
    if {$other > 0 || [llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span} {
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set cut 1
    set widest 0.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set clone [odb::dbInst_create $block $master "[$gate getName]_clone"]
    foreach pin {CLK ENA SE} {
      set term [$gate findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        [$clone findITerm $pin] connect [$term getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] inst [list $gate $clone] {
      set x 0.0
      set y 0.0
      foreach sink $part {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
        if {$inst eq $clone} {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $clone_net
        }
      }
      set count [llength $part]
      $inst setLocation [ord::microns_to_dbu [expr {round($x / $count / 0.054) * 0.054}]] \
        [ord::microns_to_dbu [expr {round($y / $count / 0.27) * 0.27}]]
      $inst setPlacementStatus PLACED
    }
    incr cloned
  }
  puts "cts: $cloned clock gates with registers more than $span um apart cloned"
}
