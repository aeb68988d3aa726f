# ============================================================================
# setup.tcl : libraries, design and modes of a layout stage
# ============================================================================

set design    $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set platform  $::env(PLATFORM_DIR)

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Layout works at the slow corner; the partition's views are also written
# at the typical and fast ones.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set liberty_files {}
foreach vt $::env(VT_FLAVOURS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    }
}
lappend liberty_files {*}$::env(MACRO_LIBS)
foreach file $liberty_files {
    read_liberty $file
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists stage_input]} {
    read_db $level_dir/$stage_input.odb
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_FLAVOURS) {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $level_dir/synth.v
    link_design $design
}

source $platform/setRC.tcl

# The platform's bars hold in layout too: the smallest drives crowd the
# routing, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Any warning while the constraints are read (a name that matches nothing
# among them) stops the stage.
set modes {func shift mbist}
foreach mode $modes {
    set ::mode $mode
    with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC) }
    puts -nonewline $sdc_log
    if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_log line]} {
        error "constraints of mode $mode: $line"
    }
    define_scene $mode -mode $mode -liberty $liberty_files
}
set_mode func

source $::env(FLOW_DIR)/checks.tcl

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
proc save_stage {name} {
    write_db  $::level_dir/$name.odb
    write_def $::level_dir/$name.def
}
