# ============================================================================
# wfs_part.sdc : renderer partition constraints, every mode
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
    error "wfs_part.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period [dict get {func 941.176 mbist 941.176 shift 10000.0} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate of the cells.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
set test_level [dict get {func 0 mbist 0 shift 1} $mode]

# scan_en is static in each mode: shift selects the chains, func and mbist the function.
set_case_analysis $test_level [get_ports scan_en]

# test_mode is static in each mode: shift opens every clock gate and reset bypass.
set_case_analysis $test_level [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Views for the top leave the driver out, because it would count in every arc.
if {![info exists ::for_views] || !$::for_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load -pin_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# Every port is registered on both sides of the boundary. The top's register
# and its wire to the pin take half of the period, the pin's own register path
# the other half.
set outside [expr {0.5 * $period}]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Reset and frame strobes
set_input_delay  {*}$reference -max $outside [get_ports {rst_n frm_start frm_bank}]
set_input_delay  {*}$reference -min 0        [get_ports {rst_n frm_start frm_bank}]

# Slot parameters
set_input_delay  {*}$reference -max $outside [get_ports src_*]
set_input_delay  {*}$reference -min 0        [get_ports src_*]

# Table writes
set_input_delay  {*}$reference -max $outside [get_ports cfg_*]
set_input_delay  {*}$reference -min 0        [get_ports cfg_*]

# Window request and response
set_output_delay {*}$reference -max $outside [get_ports win_req_*]
set_output_delay {*}$reference -min 0        [get_ports win_req_*]
set_input_delay  {*}$reference -max $outside [get_ports win_rsp_*]
set_input_delay  {*}$reference -min 0        [get_ports win_rsp_*]

# Drain
set_input_delay  {*}$reference -max $outside [get_ports {drn_en drn_addr*}]
set_input_delay  {*}$reference -min 0        [get_ports {drn_en drn_addr*}]
set_output_delay {*}$reference -max $outside [get_ports {drn_data* drn_clamped*}]
set_output_delay {*}$reference -min 0        [get_ports {drn_data* drn_clamped*}]

# Memory BIST
set_input_delay  {*}$reference -max $outside [get_ports {bist_active bist_start}]
set_input_delay  {*}$reference -min 0        [get_ports {bist_active bist_start}]
set_output_delay {*}$reference -max $outside [get_ports {bist_done bist_fail*}]
set_output_delay {*}$reference -min 0        [get_ports {bist_done bist_fail*}]

# Scan chains
set_input_delay  {*}$reference -max $outside [get_ports scan_in*]
set_input_delay  {*}$reference -min 0        [get_ports scan_in*]
set_output_delay {*}$reference -max $outside [get_ports scan_out*]
set_output_delay {*}$reference -min 0        [get_ports scan_out*]
