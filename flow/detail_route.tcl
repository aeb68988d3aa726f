# ============================================================================
# detail_route.tcl : row fill, decaps and detailed routing
# ============================================================================

set ::clock_tree_built 1
set stage_input 11_groute
set stage_corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M5-$::env(MAX_SIGNAL_LAYER)

# ----------------------------------------------------------------------------
# Decaps and fill
# ----------------------------------------------------------------------------
# Every row is filled before routing, since cells added to a routed design
# can break spacing to its wires.
fill_rows

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# The thread count is pinned, so that a rerun routes alike.
set_thread_count 8
detailed_route \
    -output_drc $level_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

lassign [route_faults route $level_dir/route_drc.rpt] violations wiring_faults
if {$violations || $wiring_faults} {
    write_db $level_dir/12_route_failed.odb
    error "$violations router violations and $wiring_faults wiring faults left"
}

save_stage 12_route
