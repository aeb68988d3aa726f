# ============================================================================
# repair.tcl : slew, load and setup repair after placement
# ============================================================================

set stage_input 8_stitch
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER)
estimate_parasitics -placement

# Sign-off wants a buffer at every port that switches. The ports held by
# case analysis are left without one.
buffer_ports

# scan_en reaches every scan flip-flop and sits under case analysis in every
# mode, so its tree is asked for by name.
repair_design -case_ports
repair_timing -setup -setup_margin 10

report_modes repair

save_stage 9_repair
