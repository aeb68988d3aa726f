# ============================================================================
# wfs_top.sdc : renderer top-level constraints, every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {[info exists ::mode]} {
    set mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift mbist}} {
    error "wfs_top.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period     [dict get {func 941.176 mbist 941.176 shift 10000.0} $mode]
set tck_period 40000.0

create_clock -name clk -period $period     [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8   [get_clocks {clk tck}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate of the cells.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
set test_level [dict get {func 0 mbist 0 shift 1} $mode]

# scan_en is static in each mode: shift selects the chains, func and mbist the function.
set_case_analysis $test_level [get_ports scan_en]

# test_mode is static in each mode: shift opens every clock gate and bypasses the reset synchroniser.
set_case_analysis $test_level [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Hand-off views leave the driver out, because it would count in every arc.
if {![info exists ::for_views] || !$::for_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load -pin_load 4  [all_outputs]
set_load -pin_load 10 [get_ports {drv_valid drv_data*}]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_tck [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# Object stream, west (clk)
# ----------------------------------------------------------------------------
set_input_delay  {*}$on_clk -max 375 [get_ports {obj_valid obj_data*}]
set_input_delay  {*}$on_clk -min 0   [get_ports {obj_valid obj_data*}]
set_output_delay {*}$on_clk -max 375 [get_ports obj_ready]
set_output_delay {*}$on_clk -min 0   [get_ports obj_ready]

# ----------------------------------------------------------------------------
# Driver stream, east (clk)
# ----------------------------------------------------------------------------
set_output_delay {*}$on_clk -max 425 [get_ports {drv_valid drv_data*}]
set_output_delay {*}$on_clk -min 0   [get_ports {drv_valid drv_data*}]
set_input_delay  {*}$on_clk -max 425 [get_ports drv_ready]
set_input_delay  {*}$on_clk -min 0   [get_ports drv_ready]

# ----------------------------------------------------------------------------
# Scan chains (clk)
# ----------------------------------------------------------------------------
# The tester drives and samples the chains through the pads, which take a
# quarter of the clk period on each side.
set scan_budget [expr {0.25 * $period}]

set_input_delay  {*}$on_clk -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$on_clk -min 0            [get_ports scan_in*]
set_output_delay {*}$on_clk -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$on_clk -min 0            [get_ports scan_out*]

# ----------------------------------------------------------------------------
# TAP (tck)
# ----------------------------------------------------------------------------
# tms and tdi are sampled on the rising edge of tck and tdo changes on the
# falling edge, so the tester gets a quarter of the tck period on each side.
set tap_budget [expr {0.25 * $tck_period}]

set_input_delay  {*}$on_tck -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$on_tck -min 0           [get_ports {tms tdi}]
set_output_delay {*}$on_tck -max $tap_budget [get_ports tdo]
set_output_delay {*}$on_tck -min 0           [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The resets carry a zero input delay on the ideal clock edge, so that their
# bounds below count from the pins. Against the tree's mean arrival, the
# launch would take the clock latency that -ignore_clock_latency drops at the
# capture, and rst_n to obj_ready would lose about 500 ps once the tree is built.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# rst_n asserts at once, also through the synchroniser's clear into the logic
# behind it, and is released through the synchroniser, so its paths are
# bounded to one clk period and not timed against the clock.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no hold relation to clk, because its release is resynchronised.
set_false_path -hold -from [get_ports rst_n]

# trst_n releases while tms is high, which keeps the TAP in Test-Logic-Reset
# whatever tck does, so only its wire is bounded, to a quarter of the tck period.
set_max_delay $tap_budget -ignore_clock_latency -from [get_ports trst_n]

# trst_n has no hold relation to tck, for the same reason.
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# TAP and MBIST crossings (tck and clk)
# ----------------------------------------------------------------------------
# The start request crosses from tck to clk through a synchroniser wrapper.
# Its wire is bounded to one functional clk period to keep the latency fixed.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# The two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# done, fail and busy cross from clk to tck through synchroniser wrappers, and
# done qualifies the fail map, which must settle within one clk period of it.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# The two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
