# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

set stage_input 6_power
source $::env(FLOW_DIR)/setup.tcl

check_constraints
check_macros
check_supplies 1

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER)

# ----------------------------------------------------------------------------
# Regions from the plan
# ----------------------------------------------------------------------------
# Fences for the test logic, the memory test controller and each field
# group's logic, as the plan gives them. The placer keeps all other cells out.
# Macros keep their places from the plan.
source $level_dir/plan.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach region $regions {
    lassign $region name prefixes box
    set db_region [odb::dbRegion_create $block $name]
    $db_region setRegionType EXCLUSIVE
    lassign [lmap value $box {expr {round($value * $units)}}] x_low y_low x_high y_high
    odb::dbBox_create $db_region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $db_region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "region $name holds no instance"
    }
    puts "region $name: $count instances in $box"
}


# The top's band holds the writer, the decoder and the state logic side by
# side, and routability-driven placement spreads them where their global
# routes would overflow (R11: 45 tracks over the adjusted capacity without,
# 14 with).
set routability [expr {$design eq "wfs_top" ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density 0.62

# The fences guide global placement alone. Clock and repair buffers join no
# group, so a fence would keep them out of the channels whose registers they
# drive: at the top, leaf buffers left outside drove 84 um of channel and
# broke the clock slew limit. Detailed placement keeps the cells where they are.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_modes global

save_stage 7_global
