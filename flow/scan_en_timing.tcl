# ============================================================================
# scan_en_timing.tcl : paths from scan_en in shift
# ============================================================================

set ::clock_tree_built 1
set stage_input final
set stage_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/setup.tcl

read_spef $level_dir/final.spef

# One corner a run: setup at SS, hold at FF. A row gives the worst slack
# from scan_en, the number of endpoints that it reaches and the latest and
# earliest arrival at them.
set check [dict get {SS setup FF hold} $::env(CORNER)]
set delay [dict get {setup max hold min} $check]
set paths [find_timing_paths -path_delay $delay -scene shift -from [get_ports scan_en] \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    error "scan_en timing: no $check path from scan_en in shift"
}
set gates 0
set arrivals {}
foreach path $paths {
    if {[string match */SE [get_full_name [get_property $path endpoint]]]} {
        incr gates
    }
    lappend arrivals [get_property $path arrival]
}
set worst [lindex $paths 0]
set out [open $::env(SCAN_EN_TIMING) w]
puts $out [format "%-5s %-2s shift scan_en %8.1f ps  %s, %d endpoints (%d SE pins), arrival %.1f to %.1f ps" \
    $check $::env(CORNER) [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
    [llength $paths] $gates [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $out
