# ============================================================================
# virus_power.tcl : flat power of the routed netlists under the virus
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set activity  $::env(ACTIVITY)
set report    $::env(POWER_REPORT)
set min_share $::env(MIN_SHARE)

set_thread_count $::env(NUM_THREADS)

foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) $activity] {
    if {![file exists $file]} {
        error "virus power: no $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Typical corner. The partition's netlist stands in for its timing views.
set liberty_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach vt $::env(VT_FLAVOURS) {
    dict for {group date} $liberty_dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${date}.lib*]
    }
}
foreach memory [concat $::env(TOP_MEMORIES) $::env(PART_MEMORIES)] {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier wfs_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A name that the netlist lacks means that the two are from different runs,
# so every warning here is a fault.
set copies [lsort [lmap cell [get_cells -filter "ref_name == wfs_part" *] { get_full_name $cell }]]
if {![llength $copies]} {
    error "virus power: wfs_top holds no copy of wfs_part"
}
with_output_to_variable spef_log {
    read_spef $::env(TOP_SPEF)
    foreach copy $copies {
        read_spef -path $copy $::env(PART_SPEF)
    }
}
set spef_warnings [regexp -all -line {^.*(WARNING|Warning).*$} $spef_log]
with_output_to_variable parasitics { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unextracted]} {
    error "virus power: parasitic annotation report not understood"
}

# The clocks set the unit of the activity, so they come before it. The
# routed trees are propagated, so that clock pins see their real slew.
set ::mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(ACTIVITY_SCOPE) $activity

# Pins of the cells and top ports, with and without activity from the file
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated]} {
    set annotated 0
}
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
    if {$line eq "Unannotated pins:"} {
        set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
        lappend unannotated [string trim $line]
    }
}
if {!$listing} {
    error "virus power: activity annotation report not understood"
}
set pins  [expr {$annotated + [llength $unannotated]}]
set share [expr {$pins ? double($annotated) / $pins : 0.0}]

# Window of the file
set file [open $activity]
set head [read $file 4096]
close $file
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)} $head -> scale unit]
    || ![regexp {\(DURATION\s+(\d+)\)} $head -> duration]} {
    error "virus power: $activity has no TIMESCALE or DURATION"
}
set window_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
with_output_to_variable table { report_power -digits 4 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $table -> internal switching leakage total]} {
    error "virus power: power report not understood"
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
set lines [list \
    "power of wfs_top with its partitions flat at the typical corner, from the virus activity" \
    "activity     $activity" \
    "window       [format %.1f $window_ns] ns" \
    [format "pins         %d of %d with activity (%.2f %%), %d without" \
        $annotated $pins [expr {100.0 * $share}] [llength $unannotated]] \
    [format "power        %.2f mW total: %.2f mW internal, %.2f mW switching, %.2f mW leakage" \
        [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]] \
    "parasitics   [llength $copies] copies of the partition, $unextracted drivers without, $spef_warnings warnings" \
    ""]
foreach line [split [string trimright $table] \n] {
    lappend lines $line
}
lappend lines ""
foreach pin [lrange $unannotated 0 9] {
    lappend lines "without activity: $pin"
}
set faults 0
if {$spef_warnings} {
    lappend lines "FAIL $spef_warnings warnings while the parasitics were read"
    incr faults
}
if {$share < $min_share} {
    lappend lines [format "FAIL annotated share %.2f %%, under %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $min_share}]]
    incr faults
} else {
    lappend lines [format "PASS annotated share %.2f %%, at least %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $min_share}]]
}

set out [open $report w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out

if {$faults} {
    error "virus power: $faults faults"
}
