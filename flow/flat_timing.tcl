# ============================================================================
# flat_timing.tcl : top and partitions timed flat at one corner
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set flat_dir  $::env(FLAT_DIR)
set top_dir   $::env(TOP_DIR)
set part_dir  $::env(PART_DIR)
set corner    $::env(CORNER)

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_netlist  $top_dir/final.v
set top_spef     $top_dir/final.spef
set part_netlist $part_dir/final.v
set part_spef    $::env(PART_SPEF)

foreach file [list $top_netlist $top_spef $part_netlist $part_spef] {
    if {![file exists $file]} {
        error "flat timing: no $file"
    }
}

# A netlist newer than its parasitics is from a later run than they are.
foreach {netlist spef} [list $top_netlist $top_spef $part_netlist $part_spef] {
    if {[file mtime $netlist] > [file mtime $spef]} {
        error "flat timing: $netlist is newer than $spef"
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cells and the memories of both levels. The partition's timing views are
# never read, because its netlist stands in for them.
set liberty_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set liberty {}
foreach vt $::env(VT_FLAVOURS) {
    dict for {group date} $liberty_dates {
        lappend liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
    }
}
foreach memory [concat $::env(TOP_MEMORIES) $::env(PART_MEMORIES)] {
    lappend liberty $platform/lib/NLDM/$memory.lib
}
foreach file $liberty {
    read_liberty $file
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier wfs_top

# Partition copies
set copies [lsort [lmap cell [get_cells -filter "ref_name == wfs_part" *] { get_full_name $cell }]]
if {![llength $copies]} {
    error "flat timing: wfs_top holds no copy of wfs_part"
}
puts "flat timing: partition copies $copies"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
set modes {func shift mbist}
foreach mode $modes {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $liberty
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A name in a SPEF that the netlist lacks means that the two are from
# different runs, so every warning here is a fault.
set spef_warnings 0
with_output_to_variable spef_log {
    read_spef $top_spef
    foreach copy $copies {
        read_spef -path $copy $part_spef
    }
}
foreach line [split $spef_log \n] {
    if {[string match "*WARNING*" $line] || [string match "*Warning*" $line]} {
        if {[incr spef_warnings] <= 10} {
            puts $line
        }
    }
}

# Annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    error "flat timing: parasitic annotation report not understood"
}
# An output that drives no other pin (an adder's unused carry) is never
# extracted, so it is only counted. Every other driver must be annotated.
set unannotated {}
set unannotated_by_level {}
set unloaded 0
foreach line [split $annotation \n] {
    if {[regexp {^Found} $line]} {
        set section $line
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ![string match "*partially*" $section]
        && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] <= 1} {
        incr unloaded
        continue
    }
    lappend unannotated $name
    set level [lindex [split $name /] 0]
    if {$level ni $copies} {
        set level wfs_top
    }
    dict incr unannotated_by_level $level
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraints are read after the parasitics, because the port budgets
# count from the mean clock arrival, which here takes in the partitions'
# registers too. A warning stops the run, except the two of the first delay
# calculation on missing parasitics, which the annotation has counted.
set ::clock_tree_built 1
foreach mode $modes {
    set ::mode $mode
    with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC) }
    puts -nonewline $sdc_log
    if {[regexp -line {^(?!.*STA-(3192|3366)).*(WARNING|ERROR|Warning|Error).*$} $sdc_log line]} {
        error "flat timing: constraints of mode $mode: $line"
    }
    set_mode $mode
    set_propagated_clock [all_clocks]

    # The partition's memories have a typical view only. Its own constraints
    # give them twice the cells' derate, and the top's name only its own
    # memories, so the derate is set here.
    set memories [get_lib_cells [lmap memory $::env(PART_MEMORIES) { string cat */ $memory }]]
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late  1.10 -cell_delay $memories
}

# ----------------------------------------------------------------------------
# Flat slack
# ----------------------------------------------------------------------------
# Times in ps, the libraries' unit
set paths $flat_dir/paths_$corner.rpt
file delete $paths
foreach mode $modes {
    dict set flat $mode setup      [worst_slack -max -scene $mode]
    dict set flat $mode setup_tns  [total_negative_slack -max -scene $mode]
    dict set flat $mode hold       [worst_slack -min -scene $mode]
    dict set flat $mode hold_tns   [total_negative_slack -min -scene $mode]
    report_checks -scenes $mode -path_delay max -format full_clock -fields {slew capacitance} >> $paths
    report_checks -scenes $mode -path_delay min -format full_clock -fields {slew capacitance} >> $paths
}

# ----------------------------------------------------------------------------
# Each level's own slack
# ----------------------------------------------------------------------------
# From the level's whole sign-off run where that timed the present layout,
# else from its final stage, whose scenes at the fast corner end in _fast.
proc own_slack {level_dir report} {
    set figures {}
    if {[file exists $report] && [file exists $level_dir/final.def]} {
        set def_hash [lindex [exec sha256sum $level_dir/final.def] 0]
        set file [open $report]
        set text [read $file]
        close $file
        if {[regexp {"[^"]*final\.def":\s*"([0-9a-f]{64})"} $text -> run_hash] && $run_hash eq $def_hash} {
            foreach mode $::modes {
                foreach check {setup hold} {
                    set key ${check}_slack_${mode}_${::corner}_ns
                    if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $text -> value]} {
                        error "flat timing: $report has no $key"
                    }
                    dict set figures $mode $check [expr {1000.0 * $value}]
                }
            }
            return [list $report $figures]
        }
        puts "flat timing: $report timed another layout than $level_dir/final.def"
    }

    set log $level_dir/logs/final.log
    if {![file exists $log]} {
        error "flat timing: neither a sign-off report nor $log for $level_dir"
    }
    set file [open $log]
    set text [read $file]
    close $file
    foreach mode $::modes {
        set scene [expr {$::corner eq "SS" ? $mode : "${mode}_fast"}]
        set number {(-?[0-9.]+)}
        if {![regexp -line "^timing final +$scene +setup WNS +$number ps +TNS +$number ps +hold WNS +$number ps" \
                $text -> setup tns hold]} {
            error "flat timing: no final timing of scene $scene in $log"
        }
        dict set figures $mode setup $setup
        dict set figures $mode hold  $hold
    }
    return [list $log $figures]
}

lassign [own_slack $top_dir  $::env(TOP_REPORT)]  top_source  top_own
lassign [own_slack $part_dir $::env(PART_REPORT)] part_source part_own

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
set faults {}
if {$spef_warnings} {
    lappend faults "$spef_warnings warnings while the parasitics were read"
}
if {[llength $unannotated]} {
    set counts [join [lmap {level count} $unannotated_by_level { string cat "$level $count" }] ", "]
    lappend faults "[llength $unannotated] loaded drivers without full parasitics ($counts), such as [lrange $unannotated 0 2]"
}

set table $flat_dir/flat_$corner.rpt
set report [open $table w]
set lines [list \
    "flat timing of wfs_top with [llength $copies] copies of wfs_part at $corner" \
    "top's own from       $top_source" \
    "partition's own from $part_source" \
    "parasitics: $unannotated_count drivers without, $unloaded of them unloaded, $partial_count in part, $spef_warnings warnings" \
    "" \
    [format "%-6s %-6s %-6s %10s %12s %10s %10s %10s" mode corner check "flat WNS" "flat TNS" "top own" "part own" "difference"]]
foreach mode $modes {
    foreach check {setup hold} {
        set wns  [dict get $flat $mode $check]
        set tns  [dict get $flat $mode ${check}_tns]
        set top  [dict get $top_own $mode $check]
        set part [dict get $part_own $mode $check]
        if {![string is double -strict $wns] || abs($wns) > 1e6} {
            lappend faults "$mode $check at $corner: no timed path"
            continue
        }
        lappend lines [format "%-6s %-6s %-6s %10.1f %12.1f %10.1f %10.1f %+10.1f" \
            $mode $corner $check $wns $tns $top $part [expr {$wns - min($top, $part)}]]
        if {$wns < 0} {
            lappend faults "$mode $check at $corner: flat WNS [format %.1f $wns] ps"
        }
    }
}
lappend lines "times in ps; difference is flat WNS less the worse of the levels' own"
foreach fault $faults {
    lappend lines "FAIL $fault"
}
if {![llength $faults]} {
    lappend lines "PASS flat slack at $corner in every mode, every loaded net annotated"
}
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

if {[llength $faults]} {
    error "flat timing at $corner: [llength $faults] faults"
}
