# ============================================================================
# flat_ir.tcl : static IR drop of the top and partitions flat
# ============================================================================

set platform $::env(PLATFORM_DIR)
set ir_dir   $::env(FLAT_IR_DIR)
set top_def  $::env(TOP_DEF)
set part_def $::env(PART_DEF)
set part_lef $::env(PART_LEF)
set nets     $::env(FLAT_IR_NETS)
set memories [concat $::env(TOP_MEMORIES) $::env(PART_MEMORIES)]
set inputs   $ir_dir/inputs

set_thread_count $::env(NUM_THREADS)

foreach file [list $top_def $part_def $part_lef $inputs/settings.tcl $inputs/top_powers.tsv $inputs/part_powers.tsv] {
    if {![file exists $file]} {
        error "flat IR: no $file"
    }
}
source $inputs/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# No Liberty is read. With one read, the grid analysis gave the top alone 28%
# of drop where sign-off's own analysis of the same layout gives 1.4%, so
# every power comes from the tables.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(VT_FLAVOURS) {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    lappend lefs $platform/lef/$memory.lef
}
foreach lef [concat $lefs [list $part_lef]] {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
# The partition is read into a database of its own, from which its cells and
# supply wires are copied into the top.
read_def $top_def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set part_db [odb::dbDatabase_create]
foreach lef $lefs {
    odb::read_lef $part_db $lef
}
set part_block [[odb::read_def [$part_db getTech] $part_def] getBlock]
if {[$part_block getName] ne "wfs_part"} {
    error "flat IR: $part_def holds [$part_block getName], not wfs_part"
}

set copies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wfs_part"} {
        lappend copies $inst
    }
}
set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
if {[llength $copies] != 4} {
    error "flat IR: the top holds [llength $copies] copies of wfs_part, not 4"
}
set copy_names [lmap inst $copies { $inst getName }]

# Regions of the maps: the partitions and the memories
set regions [open $ir_dir/regions.tsv w]
puts $regions "instance\tmaster\tx0_um\ty0_um\tx1_um\ty1_um"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "wfs_part" || $master in $memories} {
        set box [$inst getBBox]
        puts $regions [join [list [string map {\\ {}} [$inst getName]] $master \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]] \t]
    }
}
close $regions

# ----------------------------------------------------------------------------
# Placement transforms
# ----------------------------------------------------------------------------
# Only the orientations of the plan occur. Each is a pair of mirror flags, in
# x and in y, and two of them compose by exclusive or.
set flips {R0 {0 0} MX {0 1} MY {1 0} R180 {1 1}}

proc flip_of {orient} {
    if {![dict exists $::flips $orient]} {
        error "flat IR: orientation $orient is not one of [dict keys $::flips]"
    }
    return [dict get $::flips $orient]
}

proc orient_of {flip_x flip_y} {
    dict for {orient flip} $::flips {
        if {$flip eq [list $flip_x $flip_y]} {
            return $orient
        }
    }
}

# Maps a box of the partition into the top: mirror about the origin, then
# shift by the copy's offset.
proc map_box {copy x0 y0 x1 y1} {
    lassign $copy dx dy fx fy
    set sx [expr {$fx ? -1 : 1}]
    set sy [expr {$fy ? -1 : 1}]
    set xa [expr {$dx + $sx * $x0}]
    set xb [expr {$dx + $sx * $x1}]
    set ya [expr {$dy + $sy * $y0}]
    set yb [expr {$dy + $sy * $y1}]
    return [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
}

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
# The partition's generated vias are defined again in the top under a prefix.
# A mirrored copy can keep its via only where the via is symmetric about its
# origin, which is checked.
proc via_symmetric {via} {
    set box [$via getBBox]
    return [expr {[$box xMin] == -[$box xMax] && [$box yMin] == -[$box yMax]}]
}

set via_map {}
foreach via [$part_block getVias] {
    set name part_[$via getName]
    if {[$block findVia $name] ne "NULL"} {
        error "flat IR: the top already holds a via $name"
    }
    set top_via [odb::dbVia_create $block $name]
    if {[$via hasParams]} {
        $top_via setViaParams [$via getViaParams]
    } else {
        foreach box [$via getBoxes] {
            odb::dbBox_create $top_via [$tech findLayer [[$box getTechLayer] getName]] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    if {![via_symmetric $via] || ![via_symmetric $top_via]} {
        error "flat IR: via [$via getName] of the partition is not symmetric about its origin"
    }
    dict set via_map [$via getName] $top_via
}

# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------
set supply_nets {}
foreach net [$part_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set top_net [$block findNet [$net getName]]
        if {$top_net eq "NULL" || [$top_net getSigType] ne [$net getSigType]} {
            error "flat IR: the top has no supply net [$net getName] of type [$net getSigType]"
        }
        dict set supply_nets [$net getName] $top_net
    }
}
foreach net $nets {
    if {![dict exists $supply_nets $net]} {
        error "flat IR: $net is no supply net of the partition"
    }
}

# The top's own vias, whose landings on the partitions are checked below
set top_vias {}
dict for {name top_net} $supply_nets {
    foreach swire [$top_net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getBottomLayer] getName] eq "M6"} {
                    dict lappend top_vias $name [$sbox getViaXY]
                }
            }
        }
    }
}

set shape_count 0
set cell_count 0
set straps {}
set copy_boxes {}
foreach inst $copies {
    set prefix [$inst getName]/
    set transform [$inst getTransform]
    set copy [concat [$transform getOffset] [flip_of [$transform getOrient]]]
    lassign $copy - - copy_fx copy_fy
    puts "flat IR: [$inst getName] at [lrange $copy 0 1] [$transform getOrient]"
    set box [$inst getBBox]
    lappend copy_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    # Supply wires and vias
    dict for {name top_net} $supply_nets {
        foreach swire [[$part_block findNet $name] getSWires] {
            set wire [odb::dbSWire_create $top_net [$swire getWireType]]
            foreach sbox [$swire getWires] {
                set shape [$sbox getWireShapeType]
                if {[$sbox isVia]} {
                    lassign [$sbox getViaXY] x y
                    lassign [map_box $copy $x $y $x $y] x y
                    set via [$sbox getTechVia]
                    if {$via ne "NULL"} {
                        if {![via_symmetric $via]} {
                            error "flat IR: via [$via getName] is not symmetric about its origin"
                        }
                        odb::dbSBox_create $wire [$tech findVia [$via getName]] $x $y $shape
                    } else {
                        odb::dbSBox_create $wire [dict get $via_map [[$sbox getBlockVia] getName]] $x $y $shape
                    }
                } else {
                    set layer [$tech findLayer [[$sbox getTechLayer] getName]]
                    set mapped [map_box $copy [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    odb::dbSBox_create $wire $layer {*}$mapped $shape
                    if {[$layer getName] eq "M6"} {
                        dict lappend straps "$name [llength $copy_boxes]" $mapped
                    }
                }
                incr shape_count
            }
        }
    }

    # Cells and memories, joined to the supplies as in the partition
    foreach cell [$part_block getInsts] {
        set master [[ord::get_db] findMaster [[$cell getMaster] getName]]
        if {$master eq "NULL"} {
            error "flat IR: no master [[$cell getMaster] getName] in the top's libraries"
        }
        set new [odb::dbInst_create $block $master $prefix[$cell getName]]
        if {$new eq "NULL"} {
            error "flat IR: cannot create $prefix[$cell getName]"
        }
        lassign [flip_of [$cell getOrient]] cell_fx cell_fy
        $new setOrient [orient_of [expr {$cell_fx ^ $copy_fx}] [expr {$cell_fy ^ $copy_fy}]]
        set box [$cell getBBox]
        set mapped [map_box $copy [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $new setLocation {*}[lrange $mapped 0 1]
        $new setPlacementStatus FIRM
        set placed [$new getBBox]
        if {[list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] ne $mapped} {
            error "flat IR: $prefix[$cell getName] lands at [$placed xMin] [$placed yMin], not at $mapped"
        }
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $supply_nets [$net getName]]} {
                [$new findITerm [[$iterm getMTerm] getName]] connect [dict get $supply_nets [$net getName]]
            }
        }
        incr cell_count
    }
    odb::dbInst_destroy $inst
}
puts "flat IR: copied $cell_count cells and $shape_count supply shapes of [llength $copies] partitions"

# Each via of the top onto a partition must land on a copied M6 strap of its
# own net, which a wrong placement transform would miss.
proc within {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc lands {name x y} {
    set number 0
    foreach box $::copy_boxes {
        incr number
        if {[within $x $y $box]} {
            foreach strap [dict get $::straps "$name $number"] {
                if {[within $x $y $strap]} {
                    return 1
                }
            }
            return 0
        }
    }
    return -1
}

set landed 0
set missed {}
dict for {name points} $top_vias {
    foreach point $points {
        switch [lands $name {*}$point] {
            1 { incr landed }
            0 { lappend missed "$name at $point" }
        }
    }
}
if {[llength $missed] || !$landed} {
    error "flat IR: [llength $missed] vias of the top miss the partitions' M6 straps, such as [lrange $missed 0 2]"
}
puts "flat IR: $landed vias of the top land on the partitions' M6 straps"

# Every supply pin of every cell is joined, or the cell would draw no current.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $loose]} {
    error "flat IR: [llength $loose] supply pins are joined to no net, such as [lrange $loose 0 2]"
}

# ----------------------------------------------------------------------------
# Wire resistances
# ----------------------------------------------------------------------------
# The platform's values in kilohms a micron and a cut, taken a square at each
# layer's width. It gives none for M8 and M9, which take M7's sheet
# resistance, as sign-off does.
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set sheet {}
foreach {- kind name kohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
    set layer [$tech findLayer $name]
    if {$kind eq "layer"} {
        dict set sheet $name [expr {1000.0 * $kohms * [$layer getWidth] / $dbu}]
    } else {
        dict set sheet $name [expr {1000.0 * $kohms}]
    }
}
foreach name {M8 M9} {
    dict set sheet $name [dict get $sheet M7]
}
dict for {name ohms} $sheet {
    [$tech findLayer $name] setResistance $ohms
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $sheet $name] || [dict get $sheet $name] <= 0} {
        error "flat IR: no resistance for $name"
    }
}
puts "flat IR: ohms a square or cut: $sheet"

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------
# The tables hold the scaled power of every instance of each level, memories'
# additions included. Each partition copy takes the partition's table. A
# table whose names or cells differ from the layout's is from another netlist.
proc read_powers {file} {
    set powers {}
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name cell watts
        dict set powers $name [list $cell $watts]
    }
    close $channel
    return $powers
}
set top_powers  [read_powers $inputs/top_powers.tsv]
set part_powers [read_powers $inputs/part_powers.tsv]

set missing {}
set changed {}
set used {top_powers {} part_powers {}}
set total 0.0
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 $slash-1] in $copy_names} {
        set table part_powers
        set key [string range $name $slash+1 end]
    } else {
        set table top_powers
        set key $name
    }
    if {![dict exists [set $table] $key]} {
        lappend missing $name
        continue
    }
    lassign [dict get [set $table] $key] cell watts
    if {$cell ne [[$inst getMaster] getName]} {
        lappend changed "$name ($cell in the table, [[$inst getMaster] getName] in the layout)"
    }
    dict set used $table $key 1
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr count
}
if {[llength $missing]} {
    error "flat IR: [llength $missing] instances have no power entry, such as [lrange $missing 0 2]"
}
if {[llength $changed]} {
    error "flat IR: [llength $changed] instances are of other cells than in the power tables, such as [lrange $changed 0 1]"
}
foreach table {top_powers part_powers} {
    set unused {}
    foreach key [dict keys [set $table]] {
        if {![dict exists [dict get $used $table] $key]} {
            lappend unused $key
        }
    }
    if {[llength $unused]} {
        error "flat IR: [llength $unused] entries of $table name no instance, such as [lrange $unused 0 2]"
    }
}
puts [format "flat IR: %d instances draw %.3f mW" $count [expr {1e3 * $total}]]
set summary [open $ir_dir/flat.tsv w]
puts $summary "instances\t$count"
puts $summary "power_w\t$total"
close $summary

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
# Cell currents are the powers at the supply of the corner that the workload
# was measured at. Each rail is held at its bumps.
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}
foreach net $nets {
    set start [clock seconds]
    file delete $ir_dir/$net.voltage.csv $ir_dir/$net.connectivity.rpt
    check_power_grid -net $net -error_file $ir_dir/$net.connectivity.rpt
    analyze_power_grid -net $net -vsrc $inputs/$net.vsrc -voltage_file $ir_dir/$net.voltage.csv
    psm::clear_solvers
    puts "flat IR: $net solved in [expr {[clock seconds] - $start}] s"
}
