# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

set stage_input 7_global
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Free chains
# ----------------------------------------------------------------------------
# A chain of this level is a scan_out bit that the RTL ties low, through
# buffers or not, paired with the scan_in bit of the same index. Bits that
# carry a partition's chain are driven by the partition and stay as they are.
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            return $iterm
        }
        if {[regexp {^(BUF|HB)} $master]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL" && [tie_driver $input] ne ""} {
                return [$inst findITerm A]
            }
        }
    }
    return ""
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set tied [tie_driver [$bterm getNet]]
    if {$tied ne ""} {
        dict set chains $index $tied
    }
}
set indexes [lsort -integer [dict keys $chains]]
if {![llength $indexes]} {
    error "no free scan chain"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Scan flip-flops in a snake through bands of rows, then cut into as many
# pieces as there are chains, so that each chain stays in one region.
set die  [$block getDieArea]
set band [expr {max(1, ([$die yMax] - [$die yMin]) / 40)}]
set keyed {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
set ordered [lmap item $keyed {lindex $item 2}]

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
set count [llength $ordered]
set chain_count [llength $indexes]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [lindex $indexes $chain]
    set first [expr {$chain * $count / $chain_count}]
    set last  [expr {($chain + 1) * $count / $chain_count - 1}]
    set members [lrange $ordered $first $last]

    # A chain must not end on a synchroniser stage, which the crossing check
    # refuses, so such a flip-flop trades places with the one before it.
    if {[llength $members] > 1 && [string match *sync* [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous $scan_in
    foreach inst $members {
        set serial [$inst findITerm SI]
        $serial disconnect
        $serial connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The tie's reader now takes the chain's last QN.
    set reader [dict get $chains $index]
    if {[$reader getIoType] eq "OUTPUT"} {
        $reader disconnect
        [$block findBTerm "scan_out\[$index\]"] connect $previous
    } else {
        $reader disconnect
        $reader connect $previous
    }
    puts "scan chain $index: [llength $members] flip-flops"
}

# Ties left without a reader
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

save_stage 8_stitch
