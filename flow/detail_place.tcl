# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

set stage_input 9_repair
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER)

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies 1

estimate_parasitics -placement
report_modes detail
report_design_area
report_checks -path_delay max -group_path_count 5 -format end

write_db  $level_dir/place.odb
write_def $level_dir/place.def
