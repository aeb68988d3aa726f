# ============================================================================
# final.tcl : routed results, extraction and final timing
# ============================================================================

set ::clock_tree_built 1
# The spared levels end on their own stage.
set stage_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "13_eco"}]
set stage_corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M5-$::env(MAX_SIGNAL_LAYER)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_macros
check_supplies 1

set wiring_faults 0
if {[info commands wiring_faults] ne ""} {
    set wiring_faults [wiring_faults]
}
drt::check_drc -output_file $level_dir/final_drc.rpt
set violations [route_violations $level_dir/final_drc.rpt]
puts "final: $violations router rule violations, $wiring_faults wiring faults"
if {$violations || $wiring_faults} {
    error "$violations rule violations and $wiring_faults wiring faults in the routed design"
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# The clock root's buffers and their output nets share their names, which a
# Verilog netlist cannot hold (a wire and a cell of one name), so each such
# net takes a name of its own.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clock_root_* $name] && [$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "final: net $name renamed ${name}_net"
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches. The netlist leaves out fill, decaps and taps, which carry
# no logic.
write_db  $level_dir/final.odb
write_def $level_dir/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $level_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the slow and the fast corner
# read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef

report_modes final
foreach scene {func func_fast shift shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end
}
report_checks -scenes func -path_delay max -format full_clock
report_checks -scenes func_fast -path_delay min -format full_clock
report_clock_latency -scenes func
report_clock_latency -scenes func_fast
report_slew_faults final
report_design_area
