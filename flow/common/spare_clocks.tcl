# Spare flops off the tree builder, then onto the nearest leaf of their region
#
# The tree builder clusters sinks by place, and a spare flop at the edge of a region
# pulled far registers onto its leaf: one at the partition's north edge shared a
# 35 um leaf with the FIFO's stall synchronizer, whose clock pin then saw 64.5 ps of
# slew at the typical corner. Spare flops are kept dont_touch like every spare, so
# they are freed while their clock pins move.

# Each entry is {instance net}, the net at the head of the flop's clock region
proc detach_spare_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_sdff* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      error "spare clocks: [$inst getName] has no clock"
    }
    $inst setDoNotTouch 0
    $clock disconnect
    lappend detached [list $inst [$net getName]]
  }
  return $detached
}

# Leaf nets below a clock net, through buffers and inverters but no clock gate, each
# with the places of its registers. A net that also drives buffers sits higher in the
# tree and arrives early, so it is no leaf here, and an SRAM's own clock buffer, fed
# further up the tree, is none either: a spare flop beside the descriptor SRAM took
# that net and came 136 ps ahead of the domain's latest register.
proc spare_leaves {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $net_name]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        lappend registers [$inst getLocation]
      }
    }
    if {[llength $registers] > 0 && $buffers == 0 && [$net getFirstOutput] ne "NULL"} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

# Each flop joins the leaf whose nearest register is nearest to it, so that its wire
# branches off beside that register. By the leaf driver's place instead, a flop at the
# partition's north edge took a leaf whose wire ran 20 um to it, and its clock pin saw
# 60.3 ps of slew at the typical corner.
proc attach_spare_clocks {detached} {
  array set leaves {}
  foreach entry $detached {
    lassign $entry inst net_name
    if {![info exists leaves($net_name)]} {
      set leaves($net_name) [spare_leaves $net_name]
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves($net_name) {
      lassign $leaf net registers
      foreach point $registers {
        lassign $point register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "spare clocks: no leaf below $net_name for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    $inst setDoNotTouch 1
  }
  puts "spare clocks: [llength $detached] spare flops on the leaves nearest to them in their regions"
}
