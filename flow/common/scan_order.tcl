# Scan chains stitched again after the clock tree, in the order of its leaves.
#
# A link between flops on different branches of the tree sees the branches' on-chip
# variation and the full hold uncertainty, and at the fast corner SDFH's clock-to-QN
# leaves about 12 ps for that (run port-10 before hold repair). Flops on one leaf net
# share their whole clock path, so the chain walks the tree depth first and visits
# every flop of a leaf before it leaves it. Within a net, the next flop or branch is
# the nearest one to the last flop taken.

set block [ord::get_db_block]

# Net that drives a clock pin, one level up the tree
proc clock_parent {net} {
  if {[llength [$net getBTerms]] > 0} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  foreach pin {CLK A} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL"} {
      return [$input getNet]
    }
  }
  return NULL
}

proc inst_xy {inst} {
  return [$inst getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Depth-first order below a net, each step to the nearest flop or branch centre
proc order_below {net_name position_name} {
  upvar $position_name position
  global tree_flops tree_children tree_centre
  set items {}
  foreach inst $tree_flops($net_name) {
    lappend items [list flop $inst [inst_xy $inst]]
  }
  foreach child $tree_children($net_name) {
    lappend items [list net $child $tree_centre($child)]
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance [distance [lindex $items 0 2] $position]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set item_distance [distance [lindex $items $index 2] $position]
      if {$item_distance < $best_distance} {
        set best $index
        set best_distance $item_distance
      }
    }
    lassign [lindex $items $best] kind name point
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $name
      set position $point
    } else {
      lappend order {*}[order_below $name position]
    }
  }
  return $order
}

# Flops sum up to the centre of each branch
proc branch_centre {net_name} {
  global tree_flops tree_children tree_centre tree_count
  set count 0
  set x 0.0
  set y 0.0
  foreach inst $tree_flops($net_name) {
    lassign [inst_xy $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
    incr count
  }
  foreach child $tree_children($net_name) {
    branch_centre $child
    lassign $tree_centre($child) cx cy
    set x [expr {$x + $cx * $tree_count($child)}]
    set y [expr {$y + $cy * $tree_count($child)}]
    incr count $tree_count($child)
  }
  set tree_count($net_name) $count
  set tree_centre($net_name) [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

# Net on which the chain's first SI sits, past the port's input buffers
proc chain_start_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$iterm getInst] findITerm Y]
      }
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      error "scan order: no SI found behind scan_in\[$chain\]"
    }
    set net [$next getNet]
  }
}

# Pin that the chain's last QN drives: the output buffer of the port, or the port
proc chain_end_pin {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# Tree of every scan flop's clock path, root first. Spare flops stay off the chains.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  if {![info exists tree_flops($leaf)]} {
    set tree_flops($leaf) {}
    set tree_children($leaf) {}
  }
  lappend tree_flops($leaf) $inst
  while {1} {
    set parent [clock_parent $net]
    if {$parent eq "NULL"} {
      set roots([$net getName]) 1
      break
    }
    set parent_name [$parent getName]
    set known [info exists tree_flops($parent_name)]
    if {!$known} {
      set tree_flops($parent_name) {}
      set tree_children($parent_name) {}
    }
    if {[lsearch -exact $tree_children($parent_name) [$net getName]] < 0} {
      lappend tree_children($parent_name) [$net getName]
    }
    if {$known} {
      break
    }
    set net $parent
  }
}

# One order for each clock port, shared out among its chains in turn. Every chain's
# ends are found first, because a flop may move from one chain to another.
set chain $scan_first_chain
set clock_chains {}
foreach chain_clock $scan_chain_clocks {
  dict lappend clock_chains $chain_clock $chain
  set start_net($chain) [chain_start_net $block $chain]
  set end_pin($chain) [chain_end_pin $block $chain]
  incr chain
}
set old_nets {}
dict for {chain_clock chains} $clock_chains {
  if {![info exists roots($chain_clock)]} {
    error "scan order: no scan flop is clocked from $chain_clock"
  }
  branch_centre $chain_clock
  set pin_box [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBBox]
  set position [list [$pin_box xMin] [$pin_box yMin]]
  set order [order_below $chain_clock position]
  set length [expr {int(ceil(double([llength $order]) / [llength $chains]))}]

  foreach chain $chains {
    set part [lrange $order 0 [expr {$length - 1}]]
    set order [lrange $order $length end]

    # A chain that ends on a synchronizer's first stage would carry its metastable
    # output to the scan-out port, so such a flop trades places with the one before it
    if {[string match {*.stage1$*} [[lindex $part end] getName]]} {
      set part [concat [lrange $part 0 end-2] [lindex $part end] [lindex $part end-1]]
      puts "scan order: chain $chain would end on [[lindex $part end-1] getName], moved back one place"
    }
    set previous $start_net($chain)
    set links 0
    set shared 0
    set leaf ""
    foreach inst $part {
      set scan_in [$inst findITerm SI]
      set old [$scan_in getNet]
      $scan_in disconnect
      if {$old ne "NULL"} {
        lappend old_nets $old
      }
      $scan_in connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan"]
        $output connect $previous
      }
      set this_leaf [[[$inst findITerm CLK] getNet] getName]
      incr links
      if {$this_leaf eq $leaf} {
        incr shared
      }
      set leaf $this_leaf
    }
    $end_pin($chain) disconnect
    $end_pin($chain) connect $previous
    puts "scan order: chain $chain on $chain_clock holds [llength $part] flops, $shared of $links links within a leaf net"
  }
}

# Buffers and inverters that only served the old links go, and their nets with them
set removed 0
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets end]
  set old_nets [lrange $old_nets 0 end-1]
  if {[info exists destroyed($net)]} {
    continue
  }
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
      set destroyed($net) 1
    }
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set destroyed($net) 1
  incr removed
  if {$input ne "NULL"} {
    lappend old_nets $input
  }
}
puts "scan order: $removed buffers and inverters of the old links removed"
