# ============================================================================
# sweep.tcl : removal of cells left without loads
# ============================================================================

# Walks back from the nets given and removes each gate whose every output
# is left without a load, then the gates that fed only it. Registers, clock
# gates, macros and spare cells stay, however unloaded: a spare cell waits
# for a metal-only fix, and the spare stage marks each one dont_touch too.
proc sweep_unloaded {nets} {
    set removed {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq {}} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|fakeram|wfs_part)} $master]} {
            continue
        }
        if {[string match spare_* [$driver getName]] || [$driver isDoNotTouch]} {
            puts "sweep: kept $master [$driver getName], a spare or dont_touch cell"
            continue
        }
        set outputs_free 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set outputs_free 0
            }
        }
        if {!$outputs_free} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
                if {[info commands ::touch] ne ""} {
                    ::touch $input
                }
                lappend nets $input
            }
        }
        puts "eco: removed $master [$driver getName], which fed only the changed registers"
        lappend removed [$driver getName]
        if {[info exists ::touched]} {
            dict unset ::touched [$net getName]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return $removed
}
