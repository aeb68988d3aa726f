# ============================================================================
# layout_hooks.tcl : laypnr's own commands for the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# aims its slew at the libraries' limit unless -max_slew is given.
proc clock_tree_limits {slew skew} {
    return [list -max_slew $slew -max_skew $skew]
}

# Evens out a standing tree after clock pins were added to it by hand.
proc even_clock_tree {skew} {
    repair_clock_tree -max_skew $skew
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Opens, dead ends and rings in the wiring, by metal alone
proc wiring_faults {} {
    return [check_wiring]
}

# Opens the rings of wire that the router counts as no violation and mends
# the markers it left; returns the wiring faults that remain.
proc mend_wiring {} {
    finish_route
    return [check_wiring]
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# More rounds of setup repair, and long late nets kept clear of their
# neighbours' tracks where that gains time.
proc late_net_repair_settings {} {
    set_opt_config -effort high -wide_late_nets 1
}

# ----------------------------------------------------------------------------
# Repair on the routed design
# ----------------------------------------------------------------------------
# Setup and hold with 5 ps in hand, extracted after each round; slew is left
# to the flow's own ECO passes.
proc routed_timing_repair {rules} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin 5 -hold_margin 5 -skip_design
}
