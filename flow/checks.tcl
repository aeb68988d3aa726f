# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every endpoint timed, every clock reaching its registers, in every mode.
proc check_constraints {} {
    foreach mode $::modes {
        set_mode $mode
        with_output_to_variable report { check_setup -verbose }
        puts -nonewline $report
        if {[regexp -line {^Warning: .*$} $report finding]} {
            error "mode $mode: $finding"
        }
    }
    set_mode func
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro placed and fixed, inside the core, on the row and site grid, and
# clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set row   [lindex [$block getRows] 0]
    set site_width  [[$row getSite] getWidth]
    set site_height [[$row getSite] getHeight]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $site_height} {
            lappend faults "$name is off the site grid at ($x0 $y0)"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "[llength $faults] macro placement faults"
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin on a supply net; with a grid, each net joined to its pins.
proc check_supplies {with_grid} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 20] \n]
        error "[llength $faults] supply pins are unconnected"
    }
    if {$with_grid} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------
proc report_modes {stage} {
    foreach scene $::scenes {
        set wns  [worst_slack -max -scene $scene]
        set tns  [total_negative_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts [format "timing %-7s %-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $stage $scene $wns $tns $hold]
    }
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en and test_mode are constant in each mode, so the timer gives their
# trees no slew, yet they switch between shift and capture and sign-off holds
# their slews to the limits. Repair and slew reports lift the case analysis.
proc with_test_controls_free {script} {
    set controls [get_ports {scan_en test_mode}]
    foreach mode $::modes {
        set_mode $mode
        unset_case_analysis $controls
    }
    set_mode func
    set status [catch {uplevel 1 $script} result]
    foreach mode $::modes {
        set_mode $mode
        set_case_analysis [dict get {func 0 shift 1 mbist 0} $mode] $controls
    }
    set_mode func
    return -code $status $result
}

proc report_slew_faults {stage} {
    with_test_controls_free {
        set count 0
        foreach mode $::modes {
            set_mode $mode
            with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $mode }
            incr count [regexp -all -line {\(VIOLATED\)} $text]
            if {$mode eq "func"} {
                puts $text
            }
        }
        set_mode func
        puts "slew $stage: $count slew and load violations over the modes, test controls free"
    }
    return $count
}

# ----------------------------------------------------------------------------
# Fill and routed wiring
# ----------------------------------------------------------------------------
# Every row is filled, decaps first. The kit's DRC wants full rows, and each
# gap takes fill of its neighbours' threshold flavour.
proc fill_rows {} {
    set fill_cells {}
    foreach vt $::env(VT_FLAVOURS) {
        foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${size}_ASAP7_75t_$vt
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_supplies 1
}

proc route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $violations
}

# The router leaves rings of wire, which it counts as no violation and the
# wiring check does. They are opened, with any markers mended, and the rules
# checked again. Returns the violations and the wiring faults left.
proc route_faults {step report} {
    set violations [route_violations $report]
    set wiring_faults 0
    if {[info commands wiring_faults] ne ""} {
        set wiring_faults [wiring_faults]
    }
    puts "$step: $violations router violations, $wiring_faults wiring faults"
    if {($violations || $wiring_faults) && [info commands mend_wiring] ne ""} {
        set wiring_faults [mend_wiring]
        drt::check_drc -output_file $report
        set violations [route_violations $report]
        puts "$step: $violations router violations, $wiring_faults wiring faults after mending"
    }
    return [list $violations $wiring_faults]
}
