# ============================================================================
# route_only.tcl : routing of a few nets on a routed level
# ============================================================================

# Each routed net's segment count and length, by name
proc net_wires {block} {
    set wires {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set wires [$net getName] [list [$wire count] [$wire length]]
        }
    }
    return $wires
}

# Nets of the start whose wiring now differs or is gone
proc changed_wires {start block} {
    set changed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $start $name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict get $start $name] ne [list [$wire count] [$wire length]]} {
            lappend changed $name
        }
    }
    return $changed
}

# The router moves neighbouring wires too, even those of special nets, so
# each other net is taken out of its reach for the run: its wire is
# detached and put back afterwards, and where it lies near the nets to be
# routed its shapes stand in as fixed special wires.
set margin [expr {5 * [$block getDbUnitsPerMicron]}]

proc near_areas {box areas} {
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

proc route_only {routed layers step failed} {
    set areas {}
    foreach net $routed {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        lappend areas [list [expr {[tcl::mathfunc::min {*}$xs] - $::margin}] [expr {[tcl::mathfunc::min {*}$ys] - $::margin}] \
                            [expr {[tcl::mathfunc::max {*}$xs] + $::margin}] [expr {[tcl::mathfunc::max {*}$ys] + $::margin}]]
    }

    set held {}
    set stand_ins {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || $net in $routed} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [near_areas [$wire getBBox] $areas]} {
            set stand_in [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set via_box [$via getBBox]
                    odb::dbSBox_create $stand_in $via [expr {[$shape xMin] - [$via_box xMin]}] \
                        [expr {[$shape yMin] - [$via_box yMin]}] NONE
                } else {
                    odb::dbSBox_create $stand_in [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
            lappend stand_ins $stand_in
        }
        if {$wire ne "NULL"} {
            $wire detach
        }
        $net setSpecial
        lappend held [list $net $wire]
    }
    puts "route_only: $step, [llength $routed] nets on $layers, [llength $held] held, [llength $stand_ins] of them near"

    set_routing_layers -signal $layers -clock $layers
    global_route -congestion_report_file $::level_dir/congestion_$step.rpt
    detailed_route \
        -output_drc $::level_dir/${step}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1

    foreach stand_in $stand_ins {
        odb::dbSWire_destroy $stand_in
    }
    foreach item $held {
        lassign $item net wire
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
    }
    lassign [route_faults $step $::level_dir/${step}_drc.rpt] violations wiring_faults
    if {$violations || $wiring_faults} {
        write_db $::level_dir/$failed.odb
        error "$violations router violations and $wiring_faults wiring faults after routing the $step"
    }
}
