# ============================================================================
# eco.tcl : slew repair on the routed design
# ============================================================================

set ::clock_tree_built 1
set stage_input 12_route
set stage_corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M5-$::env(MAX_SIGNAL_LAYER)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Misses on the routed wires
# ----------------------------------------------------------------------------
# The trees of scan_en and test_mode are sized at placement under case
# analysis, which hides their slews from the later repairs. They are judged
# here on the extracted wires with the case analysis lifted.
# The timer takes extracted wires only as read back from a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/12_route.spef
read_spef $level_dir/12_route.spef
set faults [report_slew_faults routed]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {$faults} {
    # Only new and resized cells may move, so that the rest keeps its wires.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental

    # The wires' own parasitics hold, so the repair resizes the drivers of
    # the nets that miss, on the extracted wires, until none misses. The
    # placement estimate that repair_design would use sees none of them.
    set sizes {
        INV {1 2 3 4 5 6 8 11 13}
        BUF {2 3 4 5 6f 8 10 12f 16f 24}
    }
    for {set round 1} {$round <= 4} {incr round} {
        set drivers {}
        with_test_controls_free {
            foreach mode $modes {
                set_mode $mode
                with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $mode }
                foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
                    set pin [get_pins -quiet $name]
                    if {![llength $pin]} {
                        continue
                    }
                    if {[get_property $pin direction] ne "output"} {
                        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                    }
                    foreach driver $pin {
                        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
                    }
                }
            }
            set_mode func
        }
        if {![dict size $drivers]} {
            break
        }
        set resized 0
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![regexp {^(INV|BUF)x(\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size vt]} {
                puts "eco: $name drives a miss and is no inverter or buffer"
                continue
            }
            set ladder [dict get $sizes $kind]
            set index [lsearch -exact $ladder $size]
            set next [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
            if {$index < 0 || $next eq $size} {
                puts "eco: $name is the largest $kind already"
                continue
            }
            replace_cell [get_cells $name] ${kind}x${next}_ASAP7_75t_$vt
            incr resized
        }
        puts "eco: round $round, [dict size $drivers] drivers of misses, $resized resized"
        if {!$resized} {
            break
        }
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Every net of a changed or moved cell is routed again.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    set rerouted {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set rerouted [$net getName] $net
        }
    }
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $changed] cells changed or moved, [dict size $rerouted] nets to route again"

    global_route -end_incremental -congestion_report_file $level_dir/congestion_eco.rpt

    # Fill and routes
    fill_rows

    set_thread_count 8
    detailed_route \
        -output_drc $level_dir/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1

    lassign [route_faults eco $level_dir/eco_drc.rpt] violations wiring_faults
    if {$violations || $wiring_faults} {
        write_db $level_dir/13_eco_failed.odb
        error "$violations router violations and $wiring_faults wiring faults left after the repair"
    }

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $level_dir/13_eco.spef
    read_spef $level_dir/13_eco.spef
    set faults [report_slew_faults repaired]
    report_modes eco
    if {$faults} {
        error "$faults slew and load violations left after the repair"
    }
}

save_stage 13_eco
