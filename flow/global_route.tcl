# ============================================================================
# global_route.tcl : global routes, repair on their parasitics
# ============================================================================

set ::clock_tree_built 1
set stage_input 10_cts
set stage_corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M5-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_SIGNAL_LAYER) 0.25

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on overflow, so no design with
# overflow reaches detailed routing.
global_route -congestion_report_file $level_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_modes groute

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The top's routed hold paths came out up to 10 ps short of their global
# routes, so its hold margin is twice the partition's.
set hold_margin [dict get {wfs_part 10 wfs_top 20} $design]

# At the top, repair_design on global routes buffered over 33,000 nets for
# wire length and for wires over the blocks, which no limit asks for: in R9
# it found one slew miss, inserted up to 51,826 buffers and lost 0.2 to 2 ns
# of setup. The top's last slew and load misses are mended on the routed
# database by the ECO stage.
if {$design ne "wfs_top"} {
    repair_design
}

# The top's misses on global routes are long nets across the field and to
# the streams' ports, which the layout tool's own settings for late nets
# serve, where it has them.
if {$design eq "wfs_top" && [info commands late_net_repair_settings] ne ""} {
    late_net_repair_settings
}
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies 1

# The top's repair buffers the band, and routing only the changed nets left
# 184 to 266 tracks over the adjusted capacity where a new route of the same
# placement left 35 to 82 (R11). The top is therefore routed again in full,
# repaired on those routes, and only the last repair is routed incrementally.
if {$design eq "wfs_top"} {
    global_route
    estimate_parasitics -global_routing
    report_modes reroute
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
}

global_route -start_incremental
# The router writes its report only where it finds overflow.
file delete -force $level_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $level_dir/congestion.rpt
if {![file exists $level_dir/congestion.rpt]} {
    close [open $level_dir/congestion.rpt w]
}
estimate_parasitics -global_routing
report_modes repair
report_design_area

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEFs state no antenna rules, so the check can find nothing here.
set antenna_faults [check_antennas]
puts "antennas: $antenna_faults nets over the rules (the technology LEF has none)"
if {$antenna_faults} {
    error "$antenna_faults antenna faults"
}

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------
# Detailed routing starts only with setup within 1% of the period and hold
# met in every scene. The top's bar is 5% of the period. With the merge
# select built by column its repair here ends with setup met, and extracted
# wires read 5 to 6 ps better (R11), but the crossings of the field still
# move by some tens of picoseconds between placements, and the ECO stage
# repairs what is left on the routed wires.
set period      [get_property [get_clocks clk] period]
set setup_share [dict get {wfs_part 0.01 wfs_top 0.05} $design]
foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    if {$setup < -$setup_share * $period || $hold < 0} {
        report_checks -path_delay [expr {$hold < 0 ? "min" : "max"}] -scene $scene -format end -group_path_count 40
        report_checks -path_delay [expr {$hold < 0 ? "min" : "max"}] -scene $scene -group_path_count 2 -fields {cap slew fanout}
        error [format "scene %s: setup %.1f ps, hold %.1f ps at global route" $scene $setup $hold]
    }
}

save_stage 11_groute
