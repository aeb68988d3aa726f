# ============================================================================
# fix_timing.tcl : slack through the fix's cells and overall
# ============================================================================

set ::clock_tree_built 1
set stage_input final
set stage_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/setup.tcl

read_spef $level_dir/final.spef

# One corner a run: setup at SS, hold at FF, in every mode. A row gives the
# worst slack of the mode and the worst through each cell that the change
# took or rewired. Without a list of cells, as for the released layout, only
# the first kind of row is written.
set check [dict get {SS setup FF hold} $::env(CORNER)]
set delay [dict get {setup max hold min} $check]
set cells {}
if {$::env(FIX_TAKEN) ne ""} {
    foreach line [split [read [open $::env(FIX_TAKEN)]] "\n"] {
        if {[regexp {^([^,]+),} $line -> name] && $name ne "name"} {
            lappend cells $name
        }
    }
    if {![llength $cells]} {
        error "fix timing: no cell in $::env(FIX_TAKEN)"
    }
}

set out [open $::env(FIX_TIMING) w]
foreach mode $modes {
    set paths [find_timing_paths -path_delay $delay -scene $mode -sort_by_slack]
    if {![llength $paths]} {
        error "fix timing: no $check path in mode $mode"
    }
    puts $out [format "%-5s %-2s %-5s %-22s %8.1f ps  %s" $check $::env(CORNER) $mode all \
        [expr {[get_property [lindex $paths 0] slack]}] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    foreach cell $cells {
        set through [find_timing_paths -path_delay $delay -scene $mode -through [get_pins $cell/Y] -sort_by_slack]
        if {![llength $through]} {
            error "fix timing: no $check path through $cell in mode $mode"
        }
        set path [lindex $through 0]
        puts $out [format "%-5s %-2s %-5s %-22s %8.1f ps  %s from %s" $check $::env(CORNER) $mode $cell \
            [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    }
}
close $out
