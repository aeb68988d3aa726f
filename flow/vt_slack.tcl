# ============================================================================
# vt_slack.tcl : final setup slack through the cells turned SLVT by stage
# ============================================================================

set ::clock_tree_built 1
set stage_input final
set stage_corners {SS}
source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
set spef $level_dir/final.spef
if {![file exists $spef]} {
    error "vt-slack: no parasitics $spef for $level_dir/final.odb"
}
if {[file mtime $level_dir/final.odb] > [file mtime $spef]} {
    error "vt-slack: $level_dir/final.odb is newer than $spef"
}
read_spef $spef

# A pin's slack is the worst over every scene, so the setup checks of the
# other modes are cut to leave the slack of func alone.
foreach mode $modes {
    if {$mode ne "func"} {
        set_mode $mode
        set_false_path -setup -to [all_clocks]
        set_false_path -setup -from [all_inputs]
        set_false_path -setup -to [all_outputs]
        if {[worst_slack -max -scene $mode] < 1e20} {
            error "vt-slack: setup paths of mode $mode are still timed"
        }
    }
}
set_mode func
report_modes vt_slack

# ----------------------------------------------------------------------------
# Slack through a cell
# ----------------------------------------------------------------------------
# Pins off every timed path read INF, and a cell with no timed pin is left
# out of the figures and counted.
proc setup_slack {inst} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc median {values} {
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells_file $::env(VT_CELLS)
set channel [open $cells_file]
set rows [split [string trim [read $channel]] \n]
close $channel
if {![llength $rows]} {
    error "vt-slack: no stages in $cells_file"
}

set report [open $::env(VT_SLACK_REPORT) w]
puts $report "# Setup slack at SS in mode func on $level_dir/final.odb with final.spef"
puts $report [format "%-10s %8s %8s %8s %8s %8s %9s %9s" \
    stage turned buffers still present untimed least median]
foreach row $rows {
    set fields [split $row]
    lassign $fields stage turned buffers still
    set names [lrange $fields 4 end]
    set slacks {}
    set untimed 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "vt-slack: $name of stage $stage not found in $level_dir/final.odb"
        }
        set slack [setup_slack $inst]
        if {$slack eq ""} {
            incr untimed
        } else {
            lappend slacks $slack
        }
    }
    set least  -
    set middle -
    if {[llength $slacks]} {
        set slacks [lsort -real $slacks]
        set least  [format %+.1f [lindex $slacks 0]]
        set middle [format %+.1f [median $slacks]]
    }
    set line [format "%-10s %8d %8d %8d %8d %8d %9s %9s" \
        $stage $turned $buffers $still [llength $names] $untimed $least $middle]
    puts $report $line
    puts "vt-slack $line"
}
close $report
