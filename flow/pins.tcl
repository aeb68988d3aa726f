# ============================================================================
# pins.tcl : pin sides from the plan
# ============================================================================

set stage_input 2_macros
source $::env(FLOW_DIR)/setup.tcl
source $level_dir/plan.tcl

foreach side $pin_sides {
    lassign $side edge span names
    set_io_pin_constraint -pin_names $names -region $edge:$span
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
