# The router's own commands and options. The layout scripts under flow/ keep to
# OpenROAD's commands and reach what the router adds only through the procedures
# below, which every layout stage of both levels sources after the constraints
# (LAYOUT_HOOKS in tools.mk). A router without these needs new bodies here.

# Options of clock_tree_synthesis that bound the skew and the slew of the trees
proc tree_bound_args {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew]
}

# Options of detailed_route that end a long route after the given time
proc route_time_args {limit} {
  return [list -droute_time_limit $limit]
}

# Options of extract_parasitics that hand the extraction to the timer at once
proc timing_extraction_args {} {
  return [list -for_timing]
}

# Options of repair_design that also buffer the nets of ports under case analysis
proc case_port_repair_args {} {
  return [list -case_ports]
}

# Checks the routed wires for opens, dead ends, rings and joints; returns the fault count
proc check_routed_nets {} {
  return [check_wiring]
}

# Keeps a net's wires on the layers given as MIN-MAX
proc route_net_on_layers {layers net_name} {
  set_net_routing -layers $layers $net_name
}

# Evens out the clock trees on the routed wires, judged by skew, within the slew bound,
# and routes the changed clock nets again
proc balance_routed_clocks {max_skew max_slew extraction route_args} {
  repair_clock_tree -max_skew $max_skew -max_slew $max_slew -judge_by skew -extract_args $extraction \
    -route_args $route_args
}

# Repairs setup and hold on the routed layout, extracting the wires itself, and routes
# the touched nets again
proc repair_routed {margins extraction route_args} {
  repair_routed_timing {*}$margins -extract_args $extraction -route_args $route_args
}
