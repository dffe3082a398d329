# Scan chains stitched by location, one chain per clock domain.
# Flops go in columns, up the first and down the next.

set block [ord::get_db_block]

# Clock port that reaches a clock pin, through gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# An even number of columns brings every chain back to the south edge
set core [$block getCoreArea]
set columns [expr {2 * int(ceil([ord::dbu_to_microns [$core dx]] / (2 * $scan_column_width)))}]
set column_width [expr {int(ceil(double([$core dx]) / $columns))}]
foreach chain_clock $scan_chain_clocks {
  set flops($chain_clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    error "scan: [$inst getName] is clocked by '$clock', which has no chain"
  }
  set origin [$inst getOrigin]
  set column [expr {([lindex $origin 0] - [$core xMin]) / $column_width}]
  set y [lindex $origin 1]
  lappend flops($clock) [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}

# A clock with several chains has its flops shared out among them in column order
foreach chain_clock [lsort -unique $scan_chain_clocks] {
  set order [lsort -integer -index 1 $flops($chain_clock)]
  set remaining($chain_clock) [lsort -integer -index 0 $order]
  set chain_count [llength [lsearch -all -exact $scan_chain_clocks $chain_clock]]
  set chain_length($chain_clock) [expr {int(ceil(double([llength $order]) / $chain_count))}]
}

set chain $scan_first_chain
foreach chain_clock $scan_chain_clocks {
  set order [lrange $remaining($chain_clock) 0 [expr {$chain_length($chain_clock) - 1}]]
  set remaining($chain_clock) [lrange $remaining($chain_clock) $chain_length($chain_clock) end]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan"]
      $output connect $previous
    }
  }

  # The last flop drives scan_out in place of the tie cell that synthesis left there
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $chain on $chain_clock holds [llength $order] flops"
  incr chain
}
