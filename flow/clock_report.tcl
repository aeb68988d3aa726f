# ============================================================================
# clock_report.tcl : insertion delay, skew and clock pin slew
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(CLOCK_STAGE)
set stage_corners {TT SS FF}
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M5-$::env(MAX_SIGNAL_LAYER)
set_wire_rc -clock -layer M5
# A routed stage brings its extracted parasitics.
if {[file exists $level_dir/$stage_input.spef]} {
    read_spef $level_dir/$stage_input.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------
# Clock pin slew at the typical corner is held to the kit's 60 ps. Every
# register on a port path must lie within 5% of the period (at least 30 ps)
# of the mean arrival at every corner, and the whole tree within twice that.
set slew_bar    60.0
set period      [get_property [get_clocks clk] period]
set port_bar    [expr {max(0.05 * $period, 30.0)}]
set skew_bar    [expr {2 * $port_bar}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Registers clocked on the rising edge; clock gates are left out, and the
# clock pins of macros (memories and hardened blocks) are listed apart.
set registers {}
set macros    {}
set register_names {}
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $pin
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend registers $pin
        dict set register_names [$inst getName] $pin
    }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Traced through the logic from every data port to the first registers. Ports
# held by case analysis in every mode are left out, as is the clock.
proc trace_registers {net direction} {
    upvar register_names register_names
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set output [$iterm isOutputSignal]
            if {($direction eq "forward") == $output} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $register_names [$inst getName]]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other isOutputSignal] != $output} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en test_mode}} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach name [trace_registers $net $direction] {
        dict set port_registers [dict get $register_names $name] 1
    }
}

# ----------------------------------------------------------------------------
# Arrivals and slews
# ----------------------------------------------------------------------------
# An arrival is the middle of the early and late rising edge, as the port
# budgets take it.
proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew at [get_full_name $pin] in $scene"
    }
    return [expr {max($rise, $fall)}]
}

set report [open $level_dir/clock_[string map {10_ {}} $stage_input].rpt w]
proc say {line} {
    upvar report report
    puts $line
    puts $report $line
}

say "clock clk of $design at $stage_input: [llength $registers] registers, [dict size $port_registers] on port paths, [llength $macros] macro clock pins"
say [format "%-12s %9s %9s %9s %9s %9s %9s %9s" scene min mean max skew port_off slew macro]

set faults {}
foreach scene {func func_slow func_fast} {
    set times {}
    set worst_slew 0.0
    set worst_slew_pin ""
    foreach pin $registers {
        dict set times $pin [arrival $pin $scene]
        set value [slew $pin $scene]
        if {$value > $worst_slew} {
            set worst_slew $value
            set worst_slew_pin [get_full_name $pin]
        }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]

    set port_off 0.0
    set port_pin ""
    dict for {pin time} $times {
        if {[dict exists $port_registers $pin] && abs($time - $mean) > $port_off} {
            set port_off [expr {abs($time - $mean)}]
            set port_pin [get_full_name $pin]
        }
    }

    set macro_off 0.0
    foreach pin $macros {
        set offset [expr {[arrival $pin $scene] - $mean}]
        if {abs($offset) > abs($macro_off)} {
            set macro_off $offset
        }
    }

    say [format "%-12s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %+9.1f" $scene $low $mean $high [expr {$high - $low}] $port_off $worst_slew $macro_off]

    if {$port_off > $port_bar} {
        lappend faults "$scene: port register $port_pin lies [format %.1f $port_off] ps from the mean, bar [format %.1f $port_bar] ps"
    }
    if {$high - $low > $skew_bar} {
        lappend faults "$scene: skew [format %.1f [expr {$high - $low}]] ps, bar [format %.1f $skew_bar] ps"
    }
    if {$scene eq "func" && $worst_slew > $slew_bar} {
        lappend faults "$scene: clock pin slew [format %.1f $worst_slew] ps at $worst_slew_pin, bar $slew_bar ps"
    }
}
say "times in ps; func is the typical corner, port_off the largest distance of a port register from the mean, macro the macro clock pin farthest from it"

if {[llength $faults]} {
    foreach fault $faults {
        say "FAIL $fault"
    }
    close $report
    file rename -force $level_dir/clock_[string map {10_ {}} $stage_input].rpt $level_dir/clock_[string map {10_ {}} $stage_input].failed
    error "[llength $faults] clock tree faults"
}
say "PASS slew, port skew and skew within their bars"
close $report
