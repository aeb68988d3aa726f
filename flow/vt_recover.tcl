# ============================================================================
# vt_recover.tcl : slower thresholds where the routed timing allows
# ============================================================================

set ::clock_tree_built 1
set stage_input 12_route
set stage_corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M5-$::env(MAX_SIGNAL_LAYER)
set block [ord::get_db_block]
set started [clock seconds]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/12_route.spef
read_spef $level_dir/12_route.spef
report_modes vt_in

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc sta_cell {name} {
    return [get_cells [string map {[ \\[ ] \\]} $name]]
}

proc vt_shares {label} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            dict incr counts $vt
        }
    }
    set total [expr {max(1, [tcl::mathop::+ {*}[dict values $counts]])}]
    puts [format "vt %-7s RVT %6d  LVT %6d  SLVT %6d  SLVT share %5.1f %%" $label \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Pins over a slew or load limit in any mode
proc slew_violators {} {
    set pins {}
    foreach mode $::modes {
        set_mode $mode
        with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $mode }
        foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
            dict set pins $name 1
        }
    }
    set_mode func
    return $pins
}

# The cells of each pin's net and the cells driving them
proc slew_neighbours {pins} {
    set cells {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {![llength $net]} {
            continue
        }
        foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
            dict set cells [get_full_name $cell] 1
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                set input_net [get_nets -quiet -of_objects $input]
                if {![llength $input_net]} {
                    continue
                }
                foreach driver [get_pins -quiet -of_objects $input_net -filter "direction == output"] {
                    dict set cells [get_full_name [get_cells -of_objects $driver]] 1
                }
            }
        }
    }
    return $cells
}

# Pins off every timed path read INF or -INF, whose difference has no value.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Worst setup and hold slack over a cell's pins other than its clock, its
# worst output slew and its delay. A register's own checks sit on its data
# pins, and a slower register can need more hold time there.
proc cell_timing {cell} {
    set setup INF
    set hold INF
    set slew 0
    set arrival_in  ""
    set arrival_out ""
    foreach pin [get_pins -quiet -of_objects $cell] {
        set arrival [get_property $pin arrival_max]
        set output [expr {[get_property $pin direction] eq "output"}]
        if {[finite $arrival]} {
            if {$output} {
                set arrival_out [expr {$arrival_out eq "" ? $arrival : max($arrival_out, $arrival)}]
            } else {
                set arrival_in [expr {$arrival_in eq "" ? $arrival : max($arrival_in, $arrival)}]
            }
        }
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[finite $slack] && ($setup eq "INF" || $slack < $setup)} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {[finite $slack] && ($hold eq "INF" || $slack < $hold)} {
            set hold $slack
        }
        if {$output} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    set delay [expr {$arrival_in ne "" && $arrival_out ne "" ? max(0.0, $arrival_out - $arrival_in) : 0.0}]
    return [list $setup $hold $slew $delay]
}

vt_shares in

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Setup keeps 30 ps in every scene and hold the margin of the repair on
# global routes, or what a scene has now if that is less, less 1 ps: a swap
# changes pin loads on the clock nets, which moved the FF hold by 0.1 ps.
# The ECO stage after this one repairs a scene that ends under 0.
set setup_margin 30
set hold_margin  [dict get {wfs_part 10 wfs_top 20} $design]
set tolerance    1.0
set floors {}
foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    dict set floors $scene [list \
        [expr {$setup < $setup_margin ? $setup - $tolerance : $setup_margin}] \
        [expr {$hold < $hold_margin ? $hold - $tolerance : $hold_margin}]]
}
set hold_floor [tcl::mathfunc::max {*}[lmap floor [dict values $floors] {lindex $floor 1}]]

# A slower cell drives its net more slowly, so a cell is taken only while
# its output slew stays under 60 % of the kit's 320 ps limit. A register
# needs more hold time at a slower threshold, so one is taken only with
# 10 ps of hold beyond the floor. Cells off every timed path (the trees of
# scan_en and test_mode under case analysis) stay as they are.
set slew_ceiling        190.0
set register_hold_guard 10.0
set slew_before [slew_violators]
set free_slew_before [with_test_controls_free { slew_violators }]
puts "vt: [dict size $slew_before] pins over a slew or load limit before the swaps, [dict size $free_slew_before] with the test controls free"

proc scene_misses {} {
    set misses {}
    set ::hold_missed 0
    dict for {scene floor} $::floors {
        lassign $floor setup_floor hold_floor
        set setup [worst_slack -max -scene $scene]
        set hold  [worst_slack -min -scene $scene]
        if {$hold < $hold_floor} {
            set ::hold_missed 1
        }
        if {$setup < $setup_floor || $hold < $hold_floor} {
            lappend misses [format "%s setup %.1f%s hold %.1f%s" $scene \
                $setup [expr {$setup < $setup_floor ? " (missed)" : ""}] \
                $hold  [expr {$hold < $hold_floor ? " (missed)" : ""}]]
        }
    }
    return $misses
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Clock buffers and gates, and any cell held by dont_touch, stay as they are.
# The tree is found by the nets that the tree builder marked as clock nets,
# since the timer's is_clock property of a pin did not cover its buffers.
# Registers may change, since their clock pins are loads and not drivers of
# the tree.
set slower {SL L L R}
set original {}
set frozen {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt] || [regexp {^(TAPCELL|FILLER|DECAP|ICG)} $master]} {
        continue
    }
    if {[$inst isDoNotTouch]} {
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$clocked} {
        dict set original [$inst getName] $master
    }
}
puts "vt: [dict size $original] cells may change threshold"

proc next_master {name} {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        return ""
    }
    set next ${base}_ASAP7_75t_[dict get $::slower $vt]
    set db_master [[ord::get_db] findMaster $next]
    if {$db_master eq "NULL" || [$db_master getWidth] != [[[[ord::get_db_block] findInst $name] getMaster] getWidth]} {
        return ""
    }
    return $next
}

# ----------------------------------------------------------------------------
# Swaps by slack
# ----------------------------------------------------------------------------
# The cells on the worst path through a pin share that path's slack, so the
# cells of one slack value are taken as one path. A pass gives each path
# half of its slack over the margin, spent on its cells of least delay
# first, each costing a share of its delay: the kit's cells are 17 to 19 %
# slower from SLVT to LVT and 27 to 28 % from LVT to RVT, and the slower
# slew adds to the next stage. One timing update follows the pass, and the
# cells that now sit on a path under the margin or by a new slew or load
# violation go back and are not tried again. Paths share cells across slack
# values, which those take-backs cover.
set delay_share  0.35
set budget_share 0.5
set least_slack  $setup_margin
for {set pass 1} {$pass <= 6} {incr pass} {
    set paths {}
    dict for {name master} $original {
        if {[dict exists $frozen $name]} {
            continue
        }
        set next [next_master $name]
        if {$next eq ""} {
            continue
        }
        lassign [cell_timing [sta_cell $name]] setup hold slew delay
        if {$setup eq "INF" || $setup < $least_slack || $slew >= $slew_ceiling} {
            continue
        }
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [dict get $original $name]] && $hold ne "INF" && $hold < $hold_floor + $register_hold_guard} {
            continue
        }
        dict lappend paths [format %.2f $setup] [list $name $next [expr {$delay_share * $delay}]]
    }

    # Slacks are read for the whole pass before any cell changes, since each
    # swap would time the design again at the next read.
    set batch {}
    dict for {slack cells} $paths {
        set budget [expr {$budget_share * ($slack - $setup_margin)}]
        foreach candidate [lsort -real -index 2 $cells] {
            lassign $candidate name next cost
            if {$cost > $budget} {
                break
            }
            set budget [expr {$budget - $cost}]
            dict set batch $name [[[$block findInst $name] getMaster] getName]
            replace_cell [sta_cell $name] $next
        }
    }

    set taken_back 0
    for {set round 1} {[dict size $batch] && $round <= 5} {incr round} {
        set misses [scene_misses]
        set new_slews {}
        dict for {pin _} [slew_violators] {
            if {![dict exists $slew_before $pin]} {
                dict set new_slews $pin 1
            }
        }
        if {![llength $misses] && ![dict size $new_slews]} {
            break
        }

        # Cells of the batch on short paths, and those around each new slew
        # or load violation
        set back {}
        dict for {name master} $batch {
            lassign [cell_timing [sta_cell $name]] setup hold slew
            if {($setup ne "INF" && $setup < $setup_margin) || ($::hold_missed && $hold ne "INF" && $hold < $hold_floor)} {
                dict set back $name 1
            }
        }
        dict for {name _} [slew_neighbours [dict keys $new_slews]] {
            dict set back $name 1
        }

        # After three rounds the rest of the batch goes back as a whole.
        if {$round > 3} {
            set back $batch
        }
        set count 0
        dict for {name _} $back {
            if {[dict exists $batch $name]} {
                replace_cell [sta_cell $name] [dict get $batch $name]
                dict unset batch $name
                dict set frozen $name 1
                incr count
            }
        }
        incr taken_back $count
        puts "vt: pass $pass round $round, [join $misses {, }], [dict size $new_slews] new slew or load violations, $count cells taken back"
        if {!$count} {
            foreach {name master} $batch {
                replace_cell [sta_cell $name] $master
                dict set frozen $name 1
            }
            incr taken_back [dict size $batch]
            set batch {}
        }
    }
    puts "vt: pass $pass, [dict size $paths] paths, [dict size $batch] cells swapped, $taken_back taken back, [expr {[clock seconds] - $started}] s"
    vt_shares "pass $pass"
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The passes judge slew under case analysis. A new violation that shows only
# with the test controls free sends the swapped cells on its net and those
# driving them back.
set free_slews {}
dict for {pin _} [with_test_controls_free { slew_violators }] {
    if {![dict exists $free_slew_before $pin]} {
        lappend free_slews $pin
    }
}
set back [slew_neighbours $free_slews]
set count 0
dict for {name _} $back {
    if {[dict exists $original $name] && [[[$block findInst $name] getMaster] getName] ne [dict get $original $name]} {
        replace_cell [sta_cell $name] [dict get $original $name]
        incr count
    }
}
puts "vt: $count cells taken back for slew or load with the test controls free"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set misses [scene_misses]
if {[llength $misses]} {
    error "after the threshold swaps: [join $misses {, }]"
}

set changes {}
dict for {name master} $original {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now eq $master} {
        continue
    }
    regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base from
    regexp {_ASAP7_75t_(R|L)$} $now -> to
    if {[regexp {^(INV|BUF|HB)} $base]} {
        set kind buffer
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $base]} {
        set kind register
    } else {
        set kind logic
    }
    dict incr changes "$kind $from>$to"
}
dict for {change count} [lsort -stride 2 -index 0 $changes] {
    puts [format "vt swaps %-20s %6d" $change $count]
}
vt_shares out
report_modes vt_out
report_slew_faults vt_out
set new_slews {}
dict for {pin _} [with_test_controls_free { slew_violators }] {
    if {![dict exists $free_slew_before $pin]} {
        lappend new_slews $pin
    }
}
if {[llength $new_slews]} {
    error "[llength $new_slews] new slew or load violations after the threshold swaps: [lrange $new_slews 0 9]"
}
puts "vt: [expr {[clock seconds] - $started}] s"

# The fill takes its neighbours' threshold flavour, so the rows are filled
# again around the swapped cells.
remove_fillers
fill_rows

save_stage 12_vt
