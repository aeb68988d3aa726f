# ============================================================================
# spares.tcl : spare-cell groups in the fill of a routed level
# ============================================================================

set ::clock_tree_built 1
set stage_input start
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/cell_figures.tcl
source $::env(FLOW_DIR)/route_only.tcl
set start_cells [cell_places $block]
set start_wires [net_wires $block]
puts "spares: [dict size $start_cells] cells and [dict size $start_wires] routed nets at the start"

remove_fillers

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Every input is tied: the NAND and AND gates' high, all others' low, the
# flip-flop's D, SE and SI too. Outputs stay open. The flip-flop hangs on
# the clock leaf that the plan names, once the tie nets are routed.
set spare_cells {}
set spare_nets  {}
set leaves      {}
set clock_pins  {}

proc spare_group {index leaf args} {
    set high [odb::dbNet_create $::block spare_g${index}_hi]
    set low  [odb::dbNet_create $::block spare_g${index}_lo]
    lappend ::spare_nets $high $low
    foreach cell $args {
        lassign $cell kind master x y orient
        set inst [odb::dbInst_create $::block [$::db findMaster $master] spare_g${index}_$kind]
        $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::spare_cells $inst
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            switch -glob -- $kind,$pin {
                tiehi,H  { $iterm connect $high }
                tielo,L  { $iterm connect $low }
                sdf,CLK  {
                    set net [$::block findNet $leaf]
                    if {$net eq "NULL"} {
                        error "spares: no clock leaf $leaf"
                    }
                    dict set ::leaves $leaf $net
                    lappend ::clock_pins $iterm $net
                }
                nand2,*  -
                and2,*   { if {[$iterm isInputSignal]} { $iterm connect $high } }
                default  { if {[$iterm isInputSignal]} { $iterm connect $low } }
            }
        }
    }
}

source $level_dir/spare_plan.tcl
global_connect
puts "spares: [llength $spare_cells] cells in [expr {[llength $spare_nets] / 2}] groups, on [dict size $leaves] clock leaves"

set placement_log [check_placement -verbose]

# ----------------------------------------------------------------------------
# Routing of the spares' nets
# ----------------------------------------------------------------------------
# Tie nets stay on M2 and M3. A clock leaf that gained a flip-flop is routed
# again whole, on the layers that it used before.
route_only $spare_nets M2-M3 tie_nets 13_spare_failed
foreach {iterm net} $clock_pins {
    $iterm connect $net
}
dict for {name net} $leaves {
    odb::dbWire_destroy [$net getWire]
}
route_only [dict values $leaves] M2-M4 leaves 13_spare_failed
set routed [concat $spare_nets [dict values $leaves]]

fill_rows

# Later stages leave the spares alone: no repair, sweep or legalizer may
# size, move or remove them.
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures [cell_figures $start_cells $block spares]

set other {}
foreach name [changed_wires $start_wires $block] {
    if {![string match spare_* $name] && ![dict exists $leaves $name]} {
        lappend other $name
    }
}
set report [open $level_dir/spare.rpt w]
puts $report "Spare groups in the fill of the routed level"
dict for {key value} $figures {
    puts $report [format "cells %-14s %d" $key $value]
}
puts $report [format "nets %-15s %d" routed [llength $routed]]
puts $report [format "nets %-15s %d" "leaves routed" [dict size $leaves]]
puts $report [format "nets %-15s %d" "others changed" [llength $other]]
puts $report "leaves          [join [lsort [dict keys $leaves]] { }]"
close $report
puts "spares: [join [lmap {key value} $figures {format {%s %d} $key $value}] {, }]"

if {[llength $other]} {
    write_db $level_dir/13_spare_failed.odb
    write_def $level_dir/13_spare_failed.def
    error "spares: released nets routed again: [join $other { }]"
}
if {[dict get $figures moved] || [dict get $figures removed] || [dict get $figures resized]} {
    error "spares: placed cells moved, removed or resized"
}

save_stage 13_spare
