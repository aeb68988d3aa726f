# ============================================================================
# macros.tcl : macro placement from the plan
# ============================================================================

set stage_input 1_floorplan
source $::env(FLOW_DIR)/setup.tcl
source $level_dir/plan.tcl

# Macros are found by name in the plan, which took them from the netlist by
# master and role. A plan that names a missing macro, or misses one, stops here.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set placed {}
foreach place $macro_places {
    lassign $place name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "no macro $name of $master"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "macro [$inst getName] has no place in the plan"
    }
}

check_macros

save_stage 2_macros
