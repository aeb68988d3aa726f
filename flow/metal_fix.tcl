# ============================================================================
# metal_fix.tcl : spare cells wired into a routed level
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
puts "fix: [dict size $start_cells] cells and [dict size $start_wires] routed nets at the start"

# ----------------------------------------------------------------------------
# Edits of the plan
# ----------------------------------------------------------------------------
# A metal-only fix changes connections alone. The spares that it takes and
# their tie nets lose dont_touch for the edit and get it back afterwards.
set taken    {}
set touched  {}
set fix_nets {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "fix: no net $name"
    }
    return $net
}

proc fix_take {name tie} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "fix: no spare cell $name"
    }
    $inst setDoNotTouch 0
    [find_net $tie] setDoNotTouch 0
    lappend ::taken $inst
    lappend ::touched [find_net $tie]
}

proc fix_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "fix: net $name exists already"
    }
    lappend ::fix_nets [odb::dbNet_create $::block $name]
}

proc fix_connect {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "fix: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "fix: no pin $name/$pin"
    }
    set net [find_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        puts "fix: $name/$pin from [$old getName] to $net_name"
        $iterm disconnect
    } else {
        puts "fix: $name/$pin to $net_name"
    }
    $iterm connect $net
}

# A cell that the change leaves without loads is removed, and so is each
# of its nets that keeps no pin.
set removed {}
set dropped {}

proc fix_remove {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "fix: no cell $name"
    }
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    puts "fix: removed [[$inst getMaster] getName] $name"
    odb::dbInst_destroy $inst
    lappend ::removed $name
    foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            puts "fix: net [$net getName] removed with it"
            lappend ::dropped [$net getName]
            odb::dbNet_destroy $net
        }
    }
}

# Each changed net loses its wiring and is routed again to its pins as they
# now stand, so that no old wire lands on a pin that changed nets.
proc fix_route {args} {
    set nets [lmap name $args {find_net $name}]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set ::routed $nets
    route_only $nets M2-M4 fix 13_fix_failed
}

source $level_dir/fix_plan.tcl

# The rows are filled again where removed cells stood.
if {[llength $removed]} {
    fill_rows
}

foreach inst $taken {
    $inst setDoNotTouch 1
}
foreach net [concat $touched $fix_nets] {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures [cell_figures $start_cells $block fix]

set routed_names [lmap net $routed {$net getName}]
set other {}
foreach name [changed_wires $start_wires $block] {
    if {$name ni $routed_names} {
        lappend other $name
    }
}

set report [open $level_dir/fix.rpt w]
puts $report "Metal-only fix on the routed level"
dict for {key value} $figures {
    puts $report [format "cells %-14s %d" $key $value]
}
puts $report [format "nets %-15s %d" routed [llength $routed]]
puts $report [format "nets %-15s %d" "others changed" [llength $other]]
puts $report "routed          [join $routed_names { }]"
foreach inst $taken {
    puts $report "taken           [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $report "removed         $name"
}
if {[llength $dropped]} {
    puts $report "dropped         [join $dropped { }]"
}
close $report
puts "fix: [join [lmap {key value} $figures {format {%s %d} $key $value}] {, }]"

if {[llength $other]} {
    write_db $level_dir/13_fix_failed.odb
    error "fix: released nets changed: [join $other { }]"
}
if {[dict get $figures added] || [dict get $figures moved] || [dict get $figures resized]
        || [dict get $figures removed] != [llength $removed] || [dict get $figures fill_removed]
        || ([llength $removed] == 0 && [dict get $figures fill_added])} {
    error "fix: cells added, moved or resized, or removed other than by the plan"
}

save_stage 13_fix
