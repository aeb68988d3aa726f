# ============================================================================
# views.tcl : abstract and timing views of a level
# ============================================================================

# The views leave out the input drivers, which would count in every arc.
# They are written from the routed design with its extracted parasitics.
set ::for_views 1
set ::clock_tree_built 1
set stage_input final
source $::env(FLOW_DIR)/setup.tcl

read_spef $level_dir/final.spef

set role [dict get {SS slow TT typical FF fast} $corner]
# The abstract and each mode's constraints, resolved by the timer, are
# written once, at the slow corner.
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
    foreach mode $modes {
        set_mode $mode
        write_sdc -no_timestamp $level_dir/${design}_$mode.sdc
    }
}

set_mode func
write_timing_model -scene func -library_name ${design}_$role -cell_name $design $level_dir/${design}_$role.lib
