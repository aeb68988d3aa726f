# ============================================================================
# leakage.tcl : leakage power of a level at one corner
# ============================================================================

set stage_input [expr {[info exists ::env(LEAKAGE_STAGE)] ? $::env(LEAKAGE_STAGE) : "final"}]
source $::env(FLOW_DIR)/setup.tcl

set scene func

# ----------------------------------------------------------------------------
# Level total
# ----------------------------------------------------------------------------
# Leakage in the Total row of the power report, in watts
proc total_leakage {args} {
    with_output_to_variable text { report_power -scene $::scene -digits 6 {*}$args }
    puts $text
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]
        || ![string is double -strict $leakage]} {
        error "no leakage found in the power report of $::design"
    }
    return $leakage
}

set leakage [total_leakage]
if {$leakage <= 0} {
    error "leakage of $design reads $leakage W: the libraries carry no leakage"
}

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------
# Each level reports its own cells only. The leakage that a hardened block's
# view brings is taken off, since the block's own run reports it and the
# flat total adds the two.
set blocks {}
foreach name [split $::env(BLACKBOXES)] {
    if {$name ne ""} {
        lappend blocks {*}[get_cells -quiet -hierarchical -filter "ref_name == $name"]
    }
}
# The report by instance has no Total row, so its leakage column is summed.
set block_leakage 0.0
if {[llength $blocks]} {
    with_output_to_variable text { report_power -scene $scene -digits 6 -instances $blocks }
    set rows [regexp -all -inline -line {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $text]
    set found 0
    foreach {line internal switching cell_leakage total name} $rows {
        if {[string is double -strict $cell_leakage]} {
            set block_leakage [expr {$block_leakage + $cell_leakage}]
            incr found
        }
    }
    if {$found != [llength $blocks]} {
        puts $text
        error "leakage of $found of [llength $blocks] hardened blocks found in the power report"
    }
}
puts [format "leakage of hardened blocks in %s: %d instances, %.6f mW from their views" \
    $design [llength $blocks] [expr {1000.0 * $block_leakage}]]

puts [format "leakage %s %s %.3f mW" $design $corner [expr {1000.0 * ($leakage - $block_leakage)}]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spares [get_cells -quiet spare_*]
if {[llength $spares]} {
    with_output_to_variable text { report_power -scene $scene -digits 9 -instances $spares }
    set spare_leakage 0.0
    set found 0
    foreach {line internal switching cell_leakage total name} \
        [regexp -all -inline -line {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $text] {
        if {[string is double -strict $cell_leakage]} {
            set spare_leakage [expr {$spare_leakage + $cell_leakage}]
            incr found
        }
    }
    if {$found != [llength $spares]} {
        error "leakage of $found of [llength $spares] spare cells found in the power report"
    }
    puts [format "leakage spares %s %s %.6f mW in %d cells" $design $corner [expr {1000.0 * $spare_leakage}] $found]
}
