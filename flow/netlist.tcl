# ============================================================================
# netlist.tcl : stage netlist for the equivalence check
# ============================================================================

set design    $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set out_dir   $::env(NETLIST_DIR)

read_db $level_dir/$::env(NETLIST_STAGE).odb
write_verilog $out_dir/$design.v

# ----------------------------------------------------------------------------
# Copy for the check
# ----------------------------------------------------------------------------
# The scan outputs come off, as they come off the reference, because the
# stitched chains drive them where the RTL ties them low.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach port $::env(OMIT_PORTS) {
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
}
puts "netlist: $removed ports left off the copy"

# Taps, end caps and fill have no function and no timing view.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $out_dir/${design}_check.v
