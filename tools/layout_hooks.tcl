# Layout steps that use the router's own commands
# The stages in flow/ call these procedures by purpose, so that no other file
# names a command or option that OpenROAD lacks. tools/layout.mk names this
# file in LAYOUT_HOOKS.

# Repair closes every end that can meet, rather than stop at one that can't.
proc repair_every_reachable_end {} {
    set_opt_config -close_reachable 1
}

# Repair buffers for slew, capacitance, fanout and wire length alone, and not
# against crosstalk, which no limit of ours asks for.
proc repair_limits_only {} {
    set_signoff_parts -noise_cures 0
}

# Repairs on extracted wires after detailed routing, each round rerouted
proc repair_on_extracted_wires {hold_margin drc_report} {
    repair_routed_timing -rounds 3 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
        -route_args [list -output_drc $drc_report]
}

# Mends the markers that reroutes left and returns the count that remains
proc mend_routes {} {
    finish_route
}

# Hold repair that mends only the ends under the margin. By default the
# repair also pads the ends that meet the margin narrowly: on the routed
# tile, four ends short of the 15 ps margin by at most 1 ps took 431 hold
# buffers that way, against four resized cells with -hold_missed_only.
proc repair_missed_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
