# Clock latency padded to a fixed target at the root

# Spare flops are left out. One at the partition's north edge, far from every
# leaf buffer, came 15 ps after the latest functional register, took the
# padding buffer away and moved the whole tree earlier against the top.
proc latest_register_clock {clock} {
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match spare_* [get_full_name [get_property $pin instance]]]} {
      continue
    }
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Buffers go in one at a time right behind the clock port, each timed, until the
# latest register clock pin arrives within the tolerance of the target.
proc pad_clock_latency {clock target cell tolerance} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $clock] getBBox]
  set point [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set pads {}
  estimate_parasitics -placement
  set natural [latest_register_clock $clock]
  set latest $natural
  while {$latest < $target - $tolerance && [llength $pads] < 20} {
    lappend pads [insert_buffer -buffer_cell $cell -net $clock -buffer_name ${clock}_pad \
      -net_name ${clock}_pad_net -location $point]
    estimate_parasitics -placement
    set latest [latest_register_clock $clock]
  }
  puts "pad: $clock latest register at [format %.1f $latest] ps ([format %.1f $natural] ps without\
    padding), target $target ps, [llength $pads] buffers"
  if {abs($latest - $target) > $tolerance} {
    error "pad: $clock ends [format %.1f $latest] ps, more than $tolerance ps from its target of $target ps"
  }
  if {[llength $pads] > 0} {
    set_dont_touch $pads
  }
}
