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
# Every row is filled before routing, decaps first, since cells added to a
# routed design can break spacing to its wires. The kit's DRC wants full rows,
# and each gap takes fill of its neighbours' threshold flavour.
set fill_cells {}
foreach vt $::env(VT_FLAVOURS) {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# The thread count is pinned, so that a rerun routes alike.
set_thread_count 8
detailed_route \
    -output_drc $level_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

proc route_violations {} {
    set violations 0
    if {[file exists $::level_dir/route_drc.rpt]} {
        set report [open $::level_dir/route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    return $violations
}

set violations [route_violations]
set wiring_faults 0
if {[info commands wiring_faults] ne ""} {
    set wiring_faults [wiring_faults]
}
puts "route: $violations router violations, $wiring_faults wiring faults"

# The router leaves rings of wire, which it counts as no violation and the
# wiring check does. They are opened, with any markers mended, and the rules
# checked again.
if {($violations || $wiring_faults) && [info commands mend_wiring] ne ""} {
    set wiring_faults [mend_wiring]
    drt::check_drc -output_file $level_dir/route_drc.rpt
    set violations [route_violations]
    puts "route: $violations router violations, $wiring_faults wiring faults after mending"
}
if {$violations || $wiring_faults} {
    write_db $level_dir/12_route_failed.odb
    error "$violations router violations and $wiring_faults wiring faults left"
}

save_stage 12_route
