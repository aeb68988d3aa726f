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
# mode, so its tree is asked for by name. The top's test_mode and scan_en
# nets cross the die to the four partitions, and their routed slews came out
# three times the placement estimate (964 ps at the partitions' test_mode
# pins against 320 ps, R9). The repair on global routes that once mended them
# is not run at the top, so the top repairs here with half of each limit in
# hand.
set slew_margin [dict get {wfs_part 0 wfs_top 50} $design]
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin 10

report_modes repair

save_stage 9_repair
