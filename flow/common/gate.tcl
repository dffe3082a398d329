# Stops the flow on unconstrained endpoints, an illegal macro or an unconnected supply

set findings {}

sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend findings "constraints leave clocks open"
}

# Unconstrained endpoints, less the level's own list of pins that are known to be open
if {![info exists gate_open_endpoints]} {
  set gate_open_endpoints {}
}
foreach pin $gate_open_endpoints {
  if {[llength [get_pins -quiet $pin]] != 1} {
    lappend findings "open endpoint $pin in the settings is no pin of the design"
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [string trim [sta::redirect_string_end]]
set skipped 0
foreach line [split $endpoint_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {![regexp {^\S+$} $line]} {
    puts "gate: unparsed line: $line"
    lappend findings "check_setup printed a line that the gate cannot read"
  } elseif {$line in $gate_open_endpoints} {
    incr skipped
  } else {
    puts "gate: unconstrained endpoint $line"
    lappend findings "constraints leave endpoints open"
  }
}
if {$skipped > 0} {
  puts "gate: $skipped unconstrained endpoints skipped as the settings list them"
}

# Macros placed, inside the core, clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend findings "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend findings "grid of $net is cut off in places"
  }
}

# A stage that fails here leaves its layout beside the database it would have written
if {[llength $findings] > 0} {
  write_def $::env(STAGE_OUT).failed.def
  error "gate: [join [lsort -unique $findings] {; }]"
}
puts "gate: constraints, macros and supplies pass"
