# ============================================================================
# power.tcl : supply nets and power grid
# ============================================================================

set stage_input 5_taps
source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 under every row, vertical straps over the core and M6
# straps across them. The partition's supply pins are its M6 straps, the
# top's its M9 straps, where the bumps land.
#
# The top's vertical straps are on M3. Its field band carries the crossbar's
# and the writer's wires east-west on M2, M4 and M6, and on M5 straps the via
# stacks from every rail (one each 0.54 um along a strap) closed about a
# fifth of those tracks at each strap: global routing overflowed in stripes
# 5.4 um apart along the band. From M3 the stacks up to M6 stand only where
# the M6 straps cross.
set pin_layer [dict get {wfs_part M6 wfs_top M9} $design]
set strap [dict get {wfs_part {M5 0.12 0.072 0.300} wfs_top {M3 0.09 0.054 0.297}} $design]
lassign $strap strap_layer strap_width strap_spacing strap_offset
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M6]

# The top adds M7 to M9; M8 and M9 carry power alone. pdngen's default via
# arrays break the kit's cut spacing above M6, hence the cut pitches.
# The bumps feed M9 at points 50 um apart, and most of the drop is the
# spreading of current towards them, so M8 and M9 are filled with straps at
# the kit's largest width (2 um) and the spacing that width needs (1 um).
if {$design eq "wfs_top"} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# ----------------------------------------------------------------------------
# Memory grids
# ----------------------------------------------------------------------------
# The memories' supply pins run on M4 across their width: M5 straps over each
# memory reach them and the M6 straps of the core grid.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fake* $master] && $master ni $memories} {
        lappend memories $master
    }
}

# The accumulator banks draw the most current for their area of any macro,
# and the partition's worst static drop (2.78 mV in R9) and the flat drop of
# the whole block lay at their supply pins. Their straps and vias stand at
# half the pitch of the other memories' (ACCUMULATOR_STRAP_PITCH=2.7 draws
# the grid of R9, before the change).
set accumulator_pitch [expr {[info exists ::env(ACCUMULATOR_STRAP_PITCH)] ? $::env(ACCUMULATOR_STRAP_PITCH) : 1.35}]
set accumulators [lsearch -all -inline $memories fakeregfile*]
set memories     [lsearch -all -inline -not $memories fakeregfile*]
if {[llength $accumulators]} {
    define_pdn_grid -name accumulators -voltage_domains CORE -macro -cells $accumulators -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid accumulators -layer M5 -width 0.12 -spacing 0.072 -pitch $accumulator_pitch -offset [expr {$accumulator_pitch / 2.7}]
    add_pdn_connect -grid accumulators -layers {M4 M5}
    add_pdn_connect -grid accumulators -layers {M5 M6}
}

if {[llength $memories]} {
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
    add_pdn_connect -grid memories -layers {M4 M5}
    add_pdn_connect -grid memories -layers {M5 M6}
}

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------
# Each partition brings its own grid up to its M6 pins, which the top's M7
# straps join. Each partition draws about a sixth of the top's current
# through them, so they stand four times as dense as the core's.
if {$design eq "wfs_top"} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells wfs_part -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.448 -pitch 2.7  -offset 2.0
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid partitions -layers {M7 M8}
}

pdngen

check_supplies 1

save_stage 6_power
