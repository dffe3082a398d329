# Registers far from their leaf's driver move to a nearer leaf of the same clock
#
# The tree builder clusters the sparse registers along the partition's north edge into
# leaves whose drivers stand 30 to 50 um away, and one such leaf's clock slew reached
# 88.5 ps at the typical corner against the 60 ps limit (run port-18). A register
# moves only between leaves below the same clock pin or gate, so its clock and enable
# stay the same.

proc leaf_is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Net at the head of a leaf: up through buffers and inverters to a port or another cell
proc leaf_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" || ![leaf_is_buffer [$driver getInst]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

proc pull_far_registers {reach} {
  set block [ord::get_db_block]
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]

  # Leaf nets: driven by a buffer, loading registers and no buffer
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![leaf_is_buffer [$driver getInst]]} {
      continue
    }
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[leaf_is_buffer [$iterm getInst]]} {
        incr buffers
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && $buffers == 0} {
      lappend leaves [list $net [[$driver getInst] getLocation] [[leaf_root $net] getName]]
    }
  }

  set moved 0
  foreach leaf $leaves {
    lassign $leaf net place root
    lassign $place driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] ||
          [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $reach_dbu} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other $leaves {
        lassign $other other_net other_place other_root
        lassign $other_place other_x other_y
        if {$other_root ne $root || $other_net eq $net} {
          continue
        }
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne "" && $best_distance < $distance - $reach_dbu / 4} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "leaf reach: $moved registers more than [format %.1f $reach] um from their leaf's driver\
    moved to a nearer leaf"
}
