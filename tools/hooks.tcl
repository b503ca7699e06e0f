# Layout requests that OpenROAD's commands cannot make, in laypnr's own
# commands. The top's layout scripts source this file by the path in
# FLOW_HOOKS (tools.mk) and call these procedures by name, so that they keep
# to OpenROAD's commands themselves.

# Estimate the wires of placed and globally routed nets from the extraction
# rules
proc hook_estimate_from_rules {rules} {
    set_extraction_rules_file $rules
}

# Repair hold only at the ends that miss the margin; repair_timing -hold
# alone also pads the ends that meet it narrowly. Further options of
# repair_timing may follow.
proc hook_repair_hold_missed {margin {options {}}} {
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$options
}

# Keep nets to a range of routing layers and, with a length, route them
# first and at most that long, in microns
proc hook_route_nets {nets layers {max_length 0}} {
    if {$max_length > 0} {
        set_net_routing -layers $layers -max_length $max_length $nets
    } else {
        set_net_routing -layers $layers $nets
    }
}
