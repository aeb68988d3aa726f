# ============================================================================
# eco_phase.tcl : functional ECO on the routed top
# ============================================================================

set ::clock_tree_built 1
set stage_input start
set stage_corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M5-$::env(MAX_SIGNAL_LAYER)
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/cell_figures.tcl
set start_cells [cell_places $block]
puts "eco: [dict size $start_cells] cells at the start"

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The patch names the synthesized cells and pins that drive each input of a
# new cell. Registers keep their names and become scan flip-flops; gates get
# names of their own. Every net whose pins change is routed again.
set added    {}
set touched  {}
set released {}
set clocks   {}

# The layout's register names carry escaped brackets.
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    if {[dict exists $::added $name]} {
        return [dict get $::added $name]
    }
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
    }
    return $inst
}

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

# The layout's net for a patch source: a new net, a cell's pin or a port
proc source_net {item} {
    lassign $item kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_net_[llength [dict keys $::added]]_$pin"]
                $iterm connect $net
            }
        }
        default {
            error "eco: a patch source of kind $kind is not handled"
        }
    }
    touch $net
    return $net
}

proc eco_register {name master} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        error "eco: register $name is a $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${size}_ASAP7_75t_$vt] [layout_name $name]]
    dict set ::added $name $inst
}

proc eco_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    dict set ::added $name $inst
    foreach {pin item} $pins {
        [$inst findITerm $pin] connect [source_net $item]
    }
}

proc eco_connect {name pin item} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::released $old
    }
    $iterm connect [source_net $item]
}

proc eco_clock {name pin item} {
    lassign $item kind driver driver_pin
    if {$kind ne "pin"} {
        error "eco: the clock of $name comes from a $kind, which is not handled"
    }
    dict set ::clocks $name [list $pin [[find_inst $driver] findITerm $driver_pin]]
}

source $level_dir/eco_patch.tcl
puts "eco: [dict size $added] cells from the patch"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the placed cells that it joins, then
# at the centre of its neighbours, and is legalized with every other cell
# locked, into sites that fill occupied.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added_layout {}
dict for {name inst} $added {
    dict set added_layout [$inst getName] $inst
}

# A cell's points are the drivers of its inputs and the loads of its
# output, and it starts at their median, which a single far driver (the
# frame timebase's) does not pull across the die.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set targets {}
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $added_layout {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                    continue
                }
                if {[dict exists $added_layout $other_name]} {
                    if {![dict exists $targets $other_name]} {
                        continue
                    }
                    lassign [dict get $targets $other_name] x y
                } else {
                    lassign [centre $other_inst] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set targets $name [list [median $xs] [median $ys]]
        }
    }
}
dict for {name inst} $added_layout {
    if {![dict exists $targets $name]} {
        error "eco: $name joins no placed cell"
    }
    lassign [dict get $targets $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc legalize {} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::added_layout [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect
}

legalize

dict for {name inst} $added_layout {
    lassign [dict get $targets $name] x y
    lassign [centre $inst] cx cy
    puts [format "eco: %-40s %-22s at (%8.3f, %8.3f) um, %.1f um from its target" $name [[$inst getMaster] getName] \
        [expr {[lindex [$inst getLocation] 0] / double($units)}] [expr {[lindex [$inst getLocation] 1] / double($units)}] \
        [expr {(abs($cx - $x) + abs($cy - $y)) / double($units)}]]
}

# ----------------------------------------------------------------------------
# Long branches
# ----------------------------------------------------------------------------
# The patch takes signals from the cells that already compute them, some of
# them small gates of the frame timebase, about 330 um from the output merge.
# Where a new cell lies farther than 20 um from such a driver, a buffer beside
# the driver takes the new loads, so that the driver keeps its own wire, and
# repeaters carry them on every 80 um.
set reach [expr {20 * $units}]
set buffers {}
dict for {name net} $touched {
    set driver {}
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            if {![dict exists $added_layout [$inst getName]]} {
                set driver $inst
            }
        } elseif {[dict exists $added_layout [$inst getName]] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend far $iterm
        }
    }
    if {$driver eq {} || ![llength $far]} {
        continue
    }
    lassign [centre $driver] dx dy
    set pins {}
    foreach iterm $far {
        lassign [centre [$iterm getInst]] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {![llength $pins]} {
        continue
    }
    # A buffer beside the driver, then repeaters every 80 um toward the loads
    set x 0
    set y 0
    foreach pin $pins {
        lassign [centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set lx [expr {$x / [llength $pins]}]
    set ly [expr {$y / [llength $pins]}]
    set span [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($units)}]
    set stages [expr {1 + int($span / 80)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {$stage / double($stages)}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pins \
            -location [list [expr {($dx + $share * ($lx - $dx)) / double($units)}] [expr {($dy + $share * ($ly - $dy)) / double($units)}]] \
            -buffer_name eco_buffer -net_name eco_buffer
    }
    foreach inst [$block getInsts] {
        if {[string match eco_buffer* [$inst getName]] && ![dict exists $added_layout [$inst getName]]} {
            dict set added_layout [$inst getName] $inst
            dict set added [$inst getName] $inst
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
    puts [format "eco: %d new loads of %s, %.0f um from %s, behind %d buffers" [llength $pins] $name $span [$driver getName] $stages]
    lappend buffers $name
}
if {[llength $buffers]} {
    legalize
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chain
# ----------------------------------------------------------------------------
# A new register hangs on the leaf of its clock gate's tree whose registers
# lie nearest, takes the scan enable of the nearest of them, and joins the
# chain of the nearest register of that tree ahead of it.
proc tree_sinks {iterm} {
    set sinks {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal] && [[$load getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK" && ![dict exists $::added_layout [$inst getName]]} {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

proc nearest {x y iterms} {
    set best {}
    set best_distance {}
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    return $best
}

set chain_points {}
dict for {name request} $clocks {
    lassign $request pin driver
    set inst [dict get $added $name]
    set sinks [tree_sinks $driver]
    if {![llength $sinks]} {
        error "eco: the clock gate of $name drives no register"
    }
    set neighbour [nearest {*}[centre $inst] $sinks]
    set leaf [$neighbour getNet]
    [$inst findITerm $pin] connect $leaf
    touch $leaf
    set neighbour_inst [$neighbour getInst]
    set enable [[$neighbour_inst findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
    puts "eco: $name clocked by [$leaf getName], scan enable [$enable getName], beside [$neighbour_inst getName]"
    dict set chain_points $name $sinks
}

# New registers join one chain, ahead of the existing register nearest to
# their centre, in the order of a walk from that register's scan input.
if {[dict size $chain_points]} {
    set names [dict keys $chain_points]
    set x 0
    set y 0
    foreach name $names {
        lassign [centre [dict get $added $name]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set anchor [[nearest [expr {$x / [llength $names]}] [expr {$y / [llength $names]}] \
        [dict get $chain_points [lindex $names 0]]] getInst]

    set anchor_in [$anchor findITerm SI]
    set chain_net [$anchor_in getNet]
    $anchor_in disconnect
    touch $chain_net
    set order {}
    set left $names
    set here $anchor
    while {[llength $left]} {
        lassign [centre $here] hx hy
        set best {}
        foreach name $left {
            lassign [centre [dict get $added $name]] cx cy
            set distance [expr {abs($cx - $hx) + abs($cy - $hy)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set here [dict get $added $best]
    }
    foreach name [lreverse $order] {
        set inst [dict get $added $name]
        [$inst findITerm SI] connect $chain_net
        set chain_net [[$inst findITerm QN] getNet]
        touch $chain_net
    }
    $anchor_in connect $chain_net
    puts "eco: chain [$anchor getName] <- [join $order { <- }]"
}

# ----------------------------------------------------------------------------
# Cells left without loads
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/sweep.tcl
set removed [sweep_unloaded $released]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $level_dir/congestion_eco.rpt

fill_rows
set_thread_count $::env(NUM_THREADS)
detailed_route \
    -output_drc $level_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
lassign [route_faults eco $level_dir/eco_drc.rpt] violations wiring_faults
if {$violations || $wiring_faults} {
    write_db $level_dir/13_eco_failed.odb
    error "$violations router violations and $wiring_faults wiring faults left after the ECO"
}

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/13_eco.spef
read_spef $level_dir/13_eco.spef
report_modes eco
set faults [report_slew_faults eco]

set new_pins {}
dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend new_pins [get_pins -quiet "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]/[[$iterm getMTerm] getName]"]
        }
    }
}
foreach scene $scenes {
    set setup [get_property [lindex [find_timing_paths -through $new_pins -path_delay max -scene $scene] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $new_pins -path_delay min -scene $scene] 0] slack]
    puts [format "eco: through the new cells, %-12s setup %8.1f ps  hold %8.1f ps" $scene $setup $hold]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures [cell_figures $start_cells $block eco]
set report [open $level_dir/eco.rpt w]
puts $report "ECO of the beat header's phase on release 1.1's routed top"
dict for {key value} $figures {
    puts $report [format "cells %-14s %d" $key $value]
}
puts $report [format "nets %-15s %d" rerouted [dict size $touched]]
puts $report "removed logic   [join $removed { }]"
close $report
puts "eco: [join [lmap {key value} $figures {format {%s %d} $key $value}] {, }], [dict size $touched] nets rerouted"
if {[dict get $figures moved]} {
    error "eco: [dict get $figures moved] placed cells moved"
}
if {$faults} {
    error "$faults slew and load violations after the ECO"
}

save_stage 13_eco
