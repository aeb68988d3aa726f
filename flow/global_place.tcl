# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

set stage_input 6_power
source $::env(FLOW_DIR)/setup.tcl

check_constraints
check_macros
check_supplies 1

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER)

global_placement -timing_driven -density 0.62

estimate_parasitics -placement
report_modes global

save_stage 7_global
