# Timing of one level in one mode and corner, flat across its partitions' netlists

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

set out $::env(MEASURE_OUT)
set design $::env(DESIGN)
set partition_design [expr {[info exists ::env(PARTITION_DESIGN)] ? $::env(PARTITION_DESIGN) : ""}]

# The *DESIGN line of a SPEF must name the module that it is read for
proc spef_design {path} {
  set file [open $path]
  set name ""
  while {[gets $file line] >= 0 && $name eq ""} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> name
    if {[string match "\*NAME_MAP*" $line]} {
      break
    }
  }
  close $file
  return $name
}

proc require_spef {path module} {
  if {![file readable $path]} {
    error "measure: no parasitics at $path"
  }
  set name [spef_design $path]
  if {$name ne $module} {
    error "measure: $path describes '$name', not $module"
  }
}

# Netlists, the partition's after the level's own
read_verilog $::env(NETLIST)
if {$partition_design ne ""} {
  read_verilog $::env(PARTITION_NETLIST)
}
link_design $design

set partitions {}
if {$partition_design ne ""} {
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq $partition_design} {
      lappend partitions [get_full_name $cell]
    }
  }
  if {[llength $partitions] == 0} {
    error "measure: $design holds no instance of $partition_design"
  }
  puts "measure: partitions [join $partitions {, }]"
}

# Parasitics
proc read_parasitics {} {
  global partitions partition_design design
  if {[llength $partitions] > 0} {
    require_spef $::env(PARTITION_SPEF) $partition_design
  }
  foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
  require_spef $::env(SPEF) $design
  read_spef $::env(SPEF)
}
read_parasitics

# Constraints of the mode. Clocks are propagated once every level has its trees;
# before that the whole session keeps them ideal.
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# The partitions' own crossings and the FIFO macro's derate
# The level's constraints stop at the partition pins, so every partition's crossing
# exceptions are read again for its instance. A port of the partition becomes the
# top port that drives it, and a clock the one that reaches that pin. Any other
# object in the file stops the run, since it could not be mapped.
proc source_port {instance pin} {
  set starts [get_fanin -to [get_pins $instance/$pin] -startpoints_only]
  set ports [lmap start $starts {expr {[get_property $start is_port] ? [get_full_name $start] : [continue]}}]
  if {[llength $ports] != 1 || [llength $starts] != 1} {
    error "measure: $instance/$pin is not driven from exactly one top port"
  }
  return [lindex $ports 0]
}

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return [get_name $clock]
      }
    }
  }
  error "measure: no clock is defined on $port"
}

proc promote {instance text} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^set_(max_delay|false_path) } $line]} {
      error "measure: cannot carry this line of the partition's constraints to $instance: $line"
    }
    set promoted $line
    foreach {query command argument} [regexp -all -inline {\[(\S+) ([^\]]*)\]} $line] {
      set names [string trim $argument "{}"]
      switch -- $command {
        get_cells {
          set mapped "\[get_cells {[lmap name $names {string cat $instance/ $name}]}\]"
        }
        get_ports {
          set mapped "\[get_ports [source_port $instance $names]\]"
        }
        get_clocks {
          # The partition names each clock after its port
          set mapped "\[get_clocks [clock_of_port [source_port $instance $names]]\]"
        }
        default {
          error "measure: cannot carry $query to $instance"
        }
      }
      set promoted [string map [list $query $mapped] $promoted]
    }
    lappend lines $promoted
  }
  return $lines
}

if {[llength $partitions] > 0} {
  set file [open $::env(PARTITION_CDC)]
  set partition_cdc [read $file]
  close $file

  foreach instance $partitions {
    foreach line [promote $instance $partition_cdc] {
      eval $line
    }
    puts "measure: crossings of $instance carried over"
  }

  # The FIFO macro has a typical view only, and the partition's own mode files give it 10%
  set fifo_macro [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -early 0.90 -cell_delay $fifo_macro
  set_timing_derate -late 1.10 -cell_delay $fifo_macro
  set_timing_derate -early 1.10 -cell_check $fifo_macro
  set_timing_derate -late 1.10 -cell_check $fifo_macro
}

# set_load in the constraints leaves the output nets timed wrongly until the
# parasitics are read again
read_parasitics

# Every driver with a load must have parasitics. Drivers whose nets reach nothing,
# such as the adders' unused carry outputs, carry none and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set counts 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
    incr counts
    set partial [expr {$partly ne ""}]
  } elseif {$counts > 0 && [regexp {^\S+$} $line]} {
    set net [get_nets -of_objects [get_pins $line]]
    if {$partial || [llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend missing $line
    }
  } else {
    error "measure: unreadable line of the annotation report: $line"
  }
}
if {$counts != 2} {
  error "measure: the annotation report lacks its counts"
}
if {[llength $missing] > 0} {
  error "measure: [llength $missing] loaded drivers lack parasitics, first [lrange $missing 0 4]"
}

# Slack
proc time_ui {seconds} {
  return [sta::format_time $seconds 1]
}

# Metrics and tables get their names only at the end, so that a session that stops
# halfway leaves nothing that make or the checks would take as done
set metrics [open $out.metrics.part w]
puts $metrics "mode $::env(MODE)"
puts $metrics "corner $::env(CORNER)"
puts $metrics "clocks $::env(CLOCKS)"
puts $metrics "setup_wns [time_ui [sta::worst_slack_cmd max]]"
puts $metrics "setup_tns [time_ui [sta::total_negative_slack_cmd max]]"
puts $metrics "hold_wns [time_ui [sta::worst_slack_cmd min]]"
puts $metrics "hold_tns [time_ui [sta::total_negative_slack_cmd min]]"

with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set open_endpoints 0
foreach line [split [string trim $unconstrained] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {![regexp {^\S+$} $line]} {
    error "measure: unreadable line of the endpoint check: $line"
  }
  incr open_endpoints
}
puts $metrics "unconstrained_endpoints $open_endpoints"
close $metrics
set file [open $out.unconstrained.rpt w]
puts $file $unconstrained
close $file

# Worst paths of each path group
set paths [open $out.paths.tsv w]
puts $paths "check\tclocks\tslack\tstart\tend"
foreach {check delay} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set clocks [lmap side {startpoint_clock endpoint_clock} {
      set clock [get_property $path_end $side]
      expr {$clock eq "" ? "none" : [get_name $clock]}
    }]
    puts $paths "$check\t[join $clocks >]\t[time_ui [$path_end slack]]\t$start\t$end"
  }
}
close $paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.rpt

# Clock sinks and gates
# Each clock is followed from its port through buffers, inverters and clock gates to
# its sinks, so every sink knows the gates above it. The walk steps into a partition
# through its pin, whose net inside bears the pin's name. The input pins of the cells
# that it passes go into the list that tree_name names.
proc clock_sinks {port tree_name} {
  upvar $tree_name tree
  set queue [list [list $port {}]]
  set found {}
  array set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] driver gates
    set queue [lrange $queue 1 end]
    if {[get_property $driver is_hierarchical]} {
      set net [get_nets [get_full_name $driver]]
    } else {
      set net [get_nets -of_objects $driver]
    }
    set net_name [get_full_name $net]
    if {[info exists seen($net_name)]} {
      continue
    }
    set seen($net_name) 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        lappend queue [list $pin $gates]
        continue
      }
      set cell [get_property $pin instance]
      if {[get_property $cell is_memory]} {
        lappend found [list $pin macro $gates]
      } elseif {[get_property $pin is_register_clock]} {
        lappend found [list $pin register $gates]
      } elseif {[get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "CLK"} {
        lappend tree [list $pin gate]
        lappend queue [list [get_pins [get_full_name $cell]/GCLK] [concat $gates [list [get_full_name $cell]]]]
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend tree [list $pin [expr {[get_property $cell is_buffer] ? "buffer" : "inverter"}]]
        foreach output [get_pins -of_objects $cell] {
          if {[get_property $output direction] eq "output"} {
            lappend queue [list $output $gates]
          }
        }
      } else {
        lappend found [list $pin other $gates]
      }
    }
  }
  return $found
}

if {$::env(CLOCK_DUMP) eq "1"} {
  set sinks [open $out.sinks.tsv.part w]
  puts $sinks "clock\tpin\tcell\tkind\tlate\tearly\tgates\tregion"
  set regional_gates {}
  set tree_cells [open $out.tree.tsv.part w]
  puts $tree_cells "clock\tpin\tcell\tkind\tlate\tearly"
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
      set tree {}
      set found [clock_sinks $source tree]
      foreach entry $tree {
        lassign $entry pin kind
        set cell [get_property [get_property $pin instance] ref_name]
        puts $tree_cells "$clock_name\t[get_full_name $pin]\t$cell\t$kind\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
      }
      foreach sink $found {
        lassign $sink pin kind gates
        set regions [lmap gate $gates {expr {[regexp $::env(REGION_GATES) $gate] ? $gate : [continue]}}]
        foreach gate $regions {
          dict set regional_gates $gate 1
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set cell [get_property [get_property $pin instance] ref_name]
        set region [expr {[llength $regions] > 0 ? [join $regions ,] : "-"}]
        puts $sinks "$clock_name\t[get_full_name $pin]\t$cell\t$kind\t$late\t$early\t[llength $gates]\t$region"
      }
    }
  }
  close $sinks
  file rename -force $out.sinks.tsv.part $out.sinks.tsv
  close $tree_cells
  file rename -force $out.tree.tsv.part $out.tree.tsv
  puts "measure: [dict size $regional_gates] regional clock gates"

  # Regional gates: clock pin latency, enable slack and the enable's register
  set gates [open $out.gates.tsv.part w]
  puts $gates "gate\tclock_late\tclock_early\tenable_slack\tenable_register\tregister_late"
  foreach name [lsort [dict keys $regional_gates]] {
    set clock_pin [get_pins $name/CLK]
    set enable_pin [get_pins $name/ENA]
    set registers [lmap pin [get_fanin -to $enable_pin -startpoints_only] {
      expr {[get_property $pin is_register_clock] ? $pin : [continue]}
    }]
    set register_names [join [lmap pin $registers {get_full_name $pin}] ,]
    set register_late [join [lmap pin $registers {get_property $pin arrival_max_rise}] ,]
    puts $gates "$name\t[get_property $clock_pin arrival_max_rise]\t[get_property $clock_pin arrival_min_rise]\t[get_property $enable_pin slack_max]\t$register_names\t$register_late"
  }
  close $gates
  file rename -force $out.gates.tsv.part $out.gates.tsv

  report_clock_skew -digits 1 > $out.skew.rpt
}

file rename -force $out.metrics.part $out.metrics
