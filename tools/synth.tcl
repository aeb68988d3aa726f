# ============================================================================
# synth.tcl : synthesis of one level
# ============================================================================

set top      $::env(DESIGN)
set out_dir  $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner for every threshold flavour; the first file sets the units (ps, fF).
foreach vt $::env(VT_FLAVOURS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}

# Macros last, since their views are in ns and pF
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# DFFHQx4 has no scan twin; the rest are the platform's own bars. Scan flops
# come in after the floorplan, and clock gates only where the RTL places them.
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set blackboxes {}
foreach module $::env(BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(RTL_FILES)

# Copies of a unit keep their own logic. Their registers are equal from
# reset, and shared logic would otherwise reach across the die from one copy.
# The kept modules may still lose outputs that nothing reads: with their
# ports held as written (-in_place), the field groups' unread BIST background
# outputs left 3,570 buffers, and later 14 gates, that drove nothing.
foreach module $::env(KEEP_MODULES) {
    set_keep_hierarchy $module
}

# Registers keep their names and are never merged, so the netlist can be
# checked register by register against the RTL.
set_register_policy keep
set_keep_registers

link_design $top

set mode func
read_sdc -read_dir /opt/signoff $::env(SDC)

# Clock gates stay even where their enable is constant.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stages guide the equivalence check through the datapath.
synthesize -effort high -stages $out_dir/stages

report_results                          > $out_dir/synth_results.rpt
report_cell_usage -flat                 > $out_dir/synth_cells.rpt
report_design_area                      > $out_dir/synth_area.rpt
report_checks -path_count 20 -digits 1  > $out_dir/synth_timing.rpt
report_estimate -path_count 10          > $out_dir/synth_estimate.rpt

write_netlist -flat -paths $out_dir/synth.v
