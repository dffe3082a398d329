# Macro clock pins off the tree builder, then onto a leaf of the register tree

# Each detached pin is kept as {instance pin net sinks}, where sinks are the flops that
# shared its net, so that their leaf nets can be found once the tree is built.
# Without a list, every macro pin on a clock port's net comes off. With a list of
# MASTER/PIN names, exactly those pins come off, wherever their nets run.
proc detach_macro_clocks {{macro_pins {}}} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      if {[llength $macro_pins] > 0} {
        if {"[[$inst getMaster] getName]/[[$iterm getMTerm] getName]" ni $macro_pins} {
          continue
        }
      } else {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength [lmap port $ports {expr {$port in $clock_ports ? $port : [continue]}}]] == 0} {
          continue
        }
      }
      set sinks {}
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {$other ne $iterm && [$other isInputSignal] && ![$master isBlock] &&
            ![string match ICG* [$master getName]] && [$master isSequential]} {
          lappend sinks [$other getInst]
        }
      }
      if {[llength $sinks] == 0} {
        error "macro clock [$inst getName]/[[$iterm getMTerm] getName] reaches no flop on its own net"
      }
      lappend detached [list $inst [$iterm getMTerm] [$net getName] $sinks]
      $iterm disconnect
      puts "macro clock: [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
    }
  }
  return $detached
}

# Each pin goes onto the leaf net, among those of its former flops, whose driver is nearest.
# With lead above 0, the own buffer is fed that many levels further up the tree, but never
# from above the clock gate or the trunk tap of its region, so that the macro is clocked a
# buffer stage or more ahead of its registers. The descriptor store's SRAM, whose leaf
# stood two levels below its tap, was once fed from the trunk itself (run top-65).
# With own_buffer set, the pin gets a buffer of its own instead: a twin of that leaf's
# driver on the same input net, placed beside the pin, so that the macro's clock arrives
# with the leaf's registers while its pin load stays off the leaf. An SRAM's clock pin
# loads 25 fF, twice the 22 registers of a bank-row leaf, and two of them on one leaf
# drove its registers' clock slew to 128 ps at the slow corner (run top-40).
proc attach_macro_clocks {detached {own_buffer 0} {lead 0}} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst mterm net_name sinks
    set iterm [$inst getITerm $mterm]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach sink $sinks {
      set leaf [[$sink findITerm CLK] getNet]
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    # A pin that goes onto the leaf itself takes the leaf of the register nearest to it,
    # so that its wire branches off beside that register. By the driver's place, the
    # partition's FIFO took a leaf of 26 registers whose driver stood 25 um away, and
    # their clock slew rose to 67.2 ps at the typical corner (run port-17).
    if {!$own_buffer} {
      set nearest ""
      foreach sink $sinks {
        set leaf [[$sink findITerm CLK] getNet]
        if {[$leaf getFirstOutput] eq "NULL" || [$leaf getName] eq $net_name} {
          continue
        }
        lassign [$sink getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
      if {$nearest ne ""} {
        set best $nearest
        set best_distance $nearest_distance
      }
    }
    if {$best eq "" || [$best getName] eq $net_name} {
      error "macro clock [$inst getName]/[$mterm getName] finds no leaf of the $net_name tree"
    }
    if {!$own_buffer} {
      $iterm connect $best
      puts "macro clock: [$inst getName]/[$mterm getName] on [$best getName],\
        [format %.1f [ord::dbu_to_microns $best_distance]] um from its nearest register"
      continue
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set inputs [lmap term [$leaf_driver getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "macro clock: leaf driver [$leaf_driver getName] has [llength $inputs] signal inputs, not 1"
    }
    set feed [[lindex $inputs 0] getNet]
    for {set step 0} {$step < $lead} {incr step} {
      set upper [$feed getFirstOutput]
      if {$upper eq "NULL"} {
        error "macro clock: no driver $step levels above [$leaf_driver getName]"
      }
      if {[string match ICG* [[[$upper getInst] getMaster] getName]] ||
          [regexp {^clk_(gate_)?tap_[0-9]+$} [[$upper getInst] getName]]} {
        break
      }
      set upper_inputs [lmap term [[$upper getInst] getITerms] {
        expr {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK} ? $term : [continue]}
      }]
      if {[llength $upper_inputs] != 1} {
        error "macro clock: [[$upper getInst] getName] has no single clock input"
      }
      set feed [[lindex $upper_inputs 0] getNet]
    }
    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $feed
      } elseif {[$term isOutputSignal]} {
        $term connect $net
      }
    }
    $iterm connect $net
    # Beside the pin, outside the macro on the side that the pin faces
    set box [$inst getBBox]
    set width [[$leaf_driver getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $width}]
    } else {
      set x [$box xMax]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts "macro clock: [$inst getName]/[$mterm getName] on $name, a [[$leaf_driver getMaster] getName]\
      beside the pin, fed from [$feed getName], up to $lead levels above [$leaf_driver getName] of [$best getName]"
  }
}
