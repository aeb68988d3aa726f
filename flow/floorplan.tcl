# ============================================================================
# floorplan.tcl : die, core, rows and tracks
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $level_dir/plan.tcl

check_constraints

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
