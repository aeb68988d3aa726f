# ============================================================================
# cell_figures.tcl : cells that a change added, removed, resized or moved
# ============================================================================

# Each cell's master and place, by name
proc cell_places {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Counts of the change from the start's cells to the block's, fill apart.
# Each moved cell is named in the stage's log.
proc cell_figures {start_cells block stage} {
    set end_cells [cell_places $block]
    set figures {added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0}
    dict for {name cell} $end_cells {
        set fill [string match FILLER_* $name]
        if {![dict exists $start_cells $name]} {
            dict incr figures [expr {$fill ? "fill_added" : "added"}]
        } elseif {[lindex [dict get $start_cells $name] 1] ne [lindex $cell 1]} {
            dict incr figures moved
            puts "$stage: $name moved"
        } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $cell 0]} {
            dict incr figures [expr {$fill ? "fill_added" : "resized"}]
        }
    }
    dict for {name cell} $start_cells {
        if {![dict exists $end_cells $name]} {
            dict incr figures [expr {[string match FILLER_* $name] ? "fill_removed" : "removed"}]
        }
    }
    return $figures
}
