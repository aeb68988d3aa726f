# ============================================================================
# eco.tcl : slew and timing repair on the routed design
# ============================================================================

set ::clock_tree_built 1
# The top's routed layout has its thresholds recovered first. The
# partition's SLVT share (10.6%) is within its target, and in R12 its slower
# ports after a recovery moved the top's placement and repairs into an
# overflow of 415 gcell edges, so it keeps the thresholds of its routing.
set stage_input [dict get {wfs_part 12_route wfs_top 12_vt} $::env(DESIGN)]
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
# The pins that miss a slew or load limit, with the case analysis lifted
proc slew_misses {} {
    set pins {}
    with_test_controls_free {
        foreach mode $::modes {
            set_mode $mode
            with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $mode }
            foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
                dict set pins $name 1
            }
        }
        set_mode func
    }
    return [dict keys $pins]
}

# The centre of a pin of the layout, an instance's pin or a port, in um
proc pin_place {name} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set box [[$inst findITerm $pin_name] getBBox]
    } else {
        set box [[$block findBTerm $name] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set sizes {
    INV {1 2 3 4 5 6 8 11 13}
    BUF {2 3 4 5 6f 8 10 12f 16f 24}
}
set repeater BUFx12f_ASAP7_75t_R

# Fill, detailed routes and extraction after a repair
proc route_repair {label repair} {
    fill_rows

    set_thread_count 8
    detailed_route \
        -output_drc $::level_dir/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1

    lassign [route_faults $label $::level_dir/eco_drc.rpt] violations wiring_faults
    if {$violations || $wiring_faults} {
        write_db $::level_dir/13_eco_failed.odb
        error "$violations router violations and $wiring_faults wiring faults left after the $repair"
    }

    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::level_dir/13_eco.spef
    read_spef $::level_dir/13_eco.spef
}

# Each pass resizes the buffers and inverters that drive a miss, two sizes up,
# on the extracted wires. A miss whose driver is a port, or is no buffer or
# inverter or the largest already, gets a repeater halfway along its wire:
# the test controls enter at ports that sign-off drives with a small buffer
# and cross the die to the four partitions. Only new and resized cells move,
# their nets are routed again, and the wires are extracted anew.
for {set pass 1} {$faults && $pass <= 3} {incr pass} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental

    set stranded {}
    for {set round 1} {$round <= 4} {incr round} {
        set drivers {}
        foreach name [slew_misses] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                set port [get_ports -quiet $name]
                if {[llength $port] && [get_property $port direction] eq "input"} {
                    dict set stranded $name $name
                }
                continue
            }
            set driver $pin
            if {[get_property $pin direction] ne "output"} {
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            if {![llength $driver]} {
                dict set stranded $name [get_full_name [get_ports -of_objects [get_nets -of_objects $pin]]]
                continue
            }
            foreach one $driver {
                dict lappend drivers [get_full_name [get_cells -of_objects $one]] $name
            }
        }
        if {![dict size $drivers]} {
            break
        }
        set resized 0
        dict for {name loads} $drivers {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![regexp {^(INV|BUF)x(\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size vt]} {
                foreach load $loads {
                    dict set stranded $load $name
                }
                continue
            }
            set ladder [dict get $sizes $kind]
            set index [lsearch -exact $ladder $size]
            set next [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
            if {$index < 0 || $next eq $size} {
                foreach load $loads {
                    dict set stranded $load $name
                }
                continue
            }
            replace_cell [get_cells $name] ${kind}x${next}_ASAP7_75t_$vt
            incr resized
        }
        puts "eco: pass $pass round $round, [dict size $drivers] drivers of misses, $resized resized"
        if {!$resized} {
            break
        }
    }

    # A port that drives a miss gets a strong buffer beside it first.
    set port_buffers 0
    foreach port [lsort -unique [dict values $stranded]] {
        if {![llength [get_ports -quiet $port]]} {
            continue
        }
        lassign [pin_place $port] port_x port_y
        set core [$block getCoreArea]
        set units [$block getDbUnitsPerMicron]
        set x [expr {min(max($port_x, [$core xMin] / double($units) + 1), [$core xMax] / double($units) - 1)}]
        set y [expr {min(max($port_y, [$core yMin] / double($units) + 1), [$core yMax] / double($units) - 1)}]
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
            -location [list $x $y] -buffer_name eco_port_buffer -net_name eco_port_buffer
        incr port_buffers
    }

    # Repeaters halfway between each stranded load and its driver
    set repeaters 0
    dict for {load driver} $stranded {
        set load_pin [get_pins -quiet $load]
        if {$load eq $driver || ![llength $load_pin] || [get_property $load_pin direction] ne "input"} {
            continue
        }
        lassign [pin_place $load] load_x load_y
        set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]
        set source [expr {[llength $driver_pin] ? [get_full_name $driver_pin] : $driver}]
        lassign [pin_place $source] source_x source_y
        insert_buffer -buffer_cell $repeater -load_pins [get_pins $load] \
            -location [list [expr {($load_x + $source_x) / 2}] [expr {($load_y + $source_y) / 2}]] \
            -buffer_name eco_repeater -net_name eco_repeater
        incr repeaters
    }
    puts "eco: pass $pass, [dict size $stranded] misses without a larger driver, $port_buffers port buffers, $repeaters repeaters"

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
    puts "eco: pass $pass, [llength $changed] cells changed or moved, [dict size $rerouted] nets to route again"

    global_route -end_incremental -congestion_report_file $level_dir/congestion_eco.rpt
    route_repair eco repair
    set faults [report_slew_faults "repaired, pass $pass"]
    report_modes eco
}
if {$faults} {
    error "$faults slew and load violations left after the repair"
}

# ----------------------------------------------------------------------------
# Setup and hold on the extracted wires
# ----------------------------------------------------------------------------
# What the repair on global routes left of the top's paths across the field
# is repaired on the routed design, with its wires extracted after each round.
# The layout tool's own slew repair is left out there, since it buffers every
# long wire and every net over the blocks; slew is judged again after it.
#
# The flat check times the top's ports against the mean clock arrival of the
# whole block, the partitions' registers included, which at FF lies about
# 40 ps before the top's own: in R10 an object input read 12.9 ps short of
# hold there and 5.7 ps over it here. For this repair the clk inputs' hold
# budget is taken 20 ps earlier, and set back after it.
if {$design eq "wfs_top"} {
    set port_reference [at_mean_arrival clk]
    foreach mode $modes {
        set_mode $mode
        set_input_delay {*}$port_reference -min -20 [get_ports {obj_valid obj_data* drv_ready scan_in*}]
    }
    set_mode func
}
set missed 0
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        set missed 1
    }
}
if {$missed && [info commands routed_timing_repair] ne ""} {
    remove_fillers
    routed_timing_repair $platform/rcx_patterns.rules
    route_repair timing "timing repair"
    if {$design eq "wfs_top"} {
        foreach mode $modes {
            set_mode $mode
            set_input_delay {*}$port_reference -min 0 [get_ports {obj_valid obj_data* drv_ready scan_in*}]
        }
        set_mode func
    }
    set faults [report_slew_faults "after the timing repair"]
    if {$faults} {
        error "$faults slew and load violations after the timing repair"
    }
    report_modes timing
}

save_stage 13_eco
