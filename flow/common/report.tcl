# Stage reports: slack by clock, worst paths with their depth, design rules, area

proc time_ui {seconds} {
  return [sta::format_time $seconds 1]
}

proc report_stage {stage} {
  set out $::env(STAGE_OUT)

  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.drv.rpt
  report_design_area > $out.area.rpt

  # Worst paths launched and captured by each clock, then those that cross between clocks
  set paths [open $out.paths.tsv w]
  puts $paths "clock\tslack\tlevels\tstart\tend"
  set metrics [open $out.metrics w]
  set groups {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend groups $name [find_timing_paths -path_delay max -from $clock -to $clock -group_path_count 10 -sort_by_slack]
  }
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} {
        lappend groups "[get_name $launch]>[get_name $capture]" \
          [find_timing_paths -path_delay max -from $launch -to $capture -group_path_count 5 -sort_by_slack]
      }
    }
  }
  foreach {name ends} $groups {
    set worst none
    foreach path_end $ends {
      set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
      set start [get_full_name [get_property $path_end startpoint]]
      set levels [expr {[lsearch -exact $pins $start] / 2}]
      set slack [time_ui [$path_end slack]]
      if {$worst eq "none"} {
        set worst $slack
      }
      puts $paths "$name\t$slack\t$levels\t$start\t[lindex $pins 0]"
    }
    puts $metrics "setup_wns_$name $worst"
  }
  close $paths
  puts $metrics "setup_wns [time_ui [sta::worst_slack_cmd max]]"
  puts $metrics "setup_tns [time_ui [sta::total_negative_slack_cmd max]]"
  puts $metrics "hold_wns [time_ui [sta::worst_slack_cmd min]]"
  puts $metrics "hold_tns [time_ui [sta::total_negative_slack_cmd min]]"

  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $metrics "cells $cells"
  puts $metrics "cell_area_um2 [format %.1f $area]"
  set die [$block getDieArea]
  puts $metrics "die_um [format %.2f [ord::dbu_to_microns [$die dx]]]x[format %.2f [ord::dbu_to_microns [$die dy]]]"
  close $metrics
  puts "$stage metrics:\n[exec cat $out.metrics]"
}
