# ============================================================================
# setup.tcl : libraries, design and modes of a layout stage
# ============================================================================

set design    $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set platform  $::env(PLATFORM_DIR)

set_thread_count $::env(NUM_THREADS)

# The layout tool's own commands come from its hooks. A stage leaves out a
# step whose hook is missing.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Layout works at the slow corner, and from the clock tree on at the fast one
# too (stage_corners). The partition's views are written one corner a run.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {![info exists stage_corners]} {
    set stage_corners [list $corner]
}

# The kit holds two releases of some fast views; these are the ones that
# sign-off reads.
set liberty_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set liberty_by_corner {}
foreach stage_corner $stage_corners {
    set files {}
    foreach vt $::env(VT_FLAVOURS) {
        dict for {group date} $liberty_dates {
            lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${stage_corner}_nldm_${date}.lib*]
        }
    }
    # A hardened block brings a view for each corner, the kit's memories one
    # for all.
    if {[info exists ::env(MACRO_LIBS_$stage_corner)]} {
        lappend files {*}$::env(MACRO_LIBS_$stage_corner)
    } else {
        lappend files {*}$::env(MACRO_LIBS)
    }
    dict set liberty_by_corner $stage_corner $files
}
set liberty_read {}
foreach file [concat {*}[dict values $liberty_by_corner]] {
    if {$file ni $liberty_read} {
        read_liberty $file
        lappend liberty_read $file
    }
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
# Each mode is timed at every corner of the stage. The scene of the first
# corner carries the mode's own name.
set modes {func shift mbist}
set scenes {}
foreach mode $modes {
    set_mode $mode
    foreach stage_corner $stage_corners {
        set scene $mode
        if {$stage_corner ne [lindex $stage_corners 0]} {
            append scene _[dict get {SS slow TT typical FF fast} $stage_corner]
        }
        define_scene $scene -mode $mode -liberty [dict get $liberty_by_corner $stage_corner]
        lappend scenes $scene
    }
}

# Any warning while the constraints are read (a name that matches nothing
# among them) stops the stage. Two are no faults of the constraints: that a
# mode has several scenes, and the fast library's arcs that its cells lack,
# which the first timing update after the tree prints. Once the tree is built
# the constraints are read again, since the port budgets then count from its
# mean arrival.
proc read_modes {} {
    foreach mode $::modes {
        set ::mode $mode
        with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC) }
        puts -nonewline $sdc_log
        if {[regexp -line {^(?!.*STA-(1556|1122)).*(WARNING|ERROR).*$} $sdc_log line]} {
            error "constraints of mode $mode: $line"
        }
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}
read_modes

source $::env(FLOW_DIR)/checks.tcl

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
proc save_stage {name} {
    write_db  $::level_dir/$name.odb
    write_def $::level_dir/$name.def
}
