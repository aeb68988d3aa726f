# ============================================================================
# worst_paths.tcl : worst setup and hold endpoints of a routed level
# ============================================================================

set ::clock_tree_built 1
set stage_input final
set stage_corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

read_spef $level_dir/final.spef

# Setup at SS and hold at FF in mode func, one line an endpoint, in ps
set out [open $::env(WORST_PATHS) w]
foreach {check scene delay} {setup func max hold func_fast min} {
    set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 10 -sort_by_slack]
    if {![llength $paths]} {
        error "worst paths: no $check path in $level_dir"
    }
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $out [format "%-5s %10.1f  %s  %s" $check [expr {[get_property $path slack]}] $endpoint $start]
    }
}
close $out
