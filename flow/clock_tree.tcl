# ============================================================================
# clock_tree.tcl : clock tree, then setup and hold repair
# ============================================================================

set stage_input place
set stage_corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M5-$::env(MAX_SIGNAL_LAYER)

# The platform prices clock wires at 51 ohm/um, M5 has 19, and the tree's
# upper levels are routed there.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts memories on a macro tree of their own, clocked well
# ahead of the registers, which then costs hold buffers at every memory input.
# Their clock pins are taken off here and hung on the register tree below.
# Hardened blocks stay sinks of the tree, which balances them by the clock
# latency of their timing views.
set memory_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend memory_pins [list $iterm $pin]
    $iterm disconnect
}
puts "clock tree: [llength $memory_pins] memory clock pins taken off"

# ----------------------------------------------------------------------------
# Root of the top's tree
# ----------------------------------------------------------------------------
# clk enters on the north edge above a row-N alignment channel. Two buffers
# carry it down that channel, and a third drives the tree from the middle of
# the field band, since the die's centre lies on the delay macros of row N.
source $level_dir/plan.tcl
if {[info exists clock_root]} {
    set clock_net [$block findNet clk]
    set loads [$clock_net getITerms]
    foreach iterm $loads {
        $iterm disconnect
    }
    set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set units [$block getDbUnitsPerMicron]
    set driver_net $clock_net
    set index 0
    foreach point $clock_root {
        set buffer [odb::dbInst_create $block $root_master clock_root_$index]
        set net [odb::dbNet_create $block clock_root_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        lassign $point x y
        $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $buffer setPlacementStatus PLACED
        set driver_net $net
        incr index
    }
    foreach iterm $loads {
        $iterm connect $driver_net
    }
    detailed_placement
    puts "clock tree: root of [llength $clock_root] buffers, [llength $loads] loads on [$driver_net getName]"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The slew aim is the kit's bar at the typical corner, met here at the slow
# one. The skew bound keeps the builder from spending skew on timing.
set clock_slew 60
set clock_skew 25
set tree_limits {}
if {[info commands clock_tree_limits] ne ""} {
    set tree_limits [clock_tree_limits $clock_slew $clock_skew]
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The top's tree spans the die. Where BUFx4 drove its long branches, routing
# put port registers 47 ps off the mean at the slow corner, against 30 ps
# placed, so the top builds from BUFx6f up.
if {$design eq "wfs_top"} {
    set clock_buffers [lrange $clock_buffers 1 end]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L {*}$tree_limits

# ----------------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------------
# Each memory gets a buffer of its own, fed from the ungated branch of the
# nearest register that the clock reaches through buffers alone. The feed is
# moved up that branch until the memory's clock arrives with the register's
# at the slow corner, to spare hold buffers at the memory's inputs.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The nets from a register's clock pin up to the clock port or the root's
# last net, or nothing where a gate lies between.
proc branch_of {net} {
    set branch [list $net]
    while {[llength [$net getBTerms]] == 0 && ![string match clock_root_* [$net getName]]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend branch $net
    }
    return $branch
}

proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set ungated {}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    # Only clk registers serve; the TAP's tck registers may lie nearer.
    set branch [branch_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {[llength $branch] <= 2} {
        continue
    }
    set root [[lindex $branch end] getName]
    if {$root eq "clk" || [string match clock_root_* $root]} {
        lassign [$inst getLocation] x y
        lappend ungated [list $pin $branch $x $y]
    }
}

set memory_buffer BUFx12f_ASAP7_75t_L
set memories {}
foreach memory_pin $memory_pins {
    lassign $memory_pin iterm pin
    dict lappend memories [[$iterm getInst] getName] $iterm $pin
}

dict for {name pins} $memories {
    set iterms [dict keys $pins]
    set sink [lindex $pins 1]
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    foreach candidate $ungated {
        lassign $candidate pin branch x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $candidate
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no ungated register branch for $name"
    }
    lassign $nearest register branch

    regsub -all {[^A-Za-z0-9]+} $name _ stem
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_buffer] ${stem}_clock_buffer]
    set net [odb::dbNet_create $block ${stem}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]

    # The leaf net itself is skipped: a buffer there comes a stage late.
    set target [slow_arrival $register]
    set best ""
    foreach feed [lrange $branch 1 end] {
        $input connect $feed
        estimate_parasitics -placement
        set offset [expr {[slow_arrival $sink] - $target}]
        if {$best eq "" || abs($offset) < abs($best_offset)} {
            set best $feed
            set best_offset $offset
        }
        $input disconnect
        if {$offset < 0} {
            break
        }
    }
    $input connect $best
    puts [format "clock tree: %s fed from %s, %+.1f ps from its register at the slow corner" $name [$best getName] $best_offset]
}

# The memory buffers load the upper nets of the ungated branches, which
# puts those registers late: the tree is evened out again.
estimate_parasitics -placement
if {[info commands even_clock_tree] ne ""} {
    even_clock_tree $clock_skew
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
estimate_parasitics -placement
report_modes tree

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the registers, which
# the constraints take once the tree is built, so they are read again.
set ::clock_tree_built 1
read_modes

# The top's long field and port paths read 150 to 180 ps slower on global
# routes than on these estimates (R9), and repair on the global routes won
# back only about 80 ps, so the top repairs here with a wider margin.
set setup_margin [dict get {wfs_part 15 wfs_top 80} $design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
check_supplies 1

estimate_parasitics -placement
report_modes cts
report_clock_latency -scenes func
report_clock_latency -scenes func_fast
report_design_area

save_stage 10_cts
