# ============================================================================
# scan.tcl : plain flip-flops swapped for scan flip-flops
# ============================================================================

set stage_input 3_pins
source $::env(FLOW_DIR)/setup.tcl

# Every clk flip-flop becomes the scan flip-flop of the same size and
# threshold, with SE on scan_en. The TAP's tck registers stay off the chains,
# and so do the reset synchroniser's, whose cells have an asynchronous clear
# and no scan twin.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

set off_chain {}
if {[llength [get_clocks -quiet tck]]} {
    foreach register [all_registers -clock tck -cells] {
        dict set off_chain [get_full_name $register] 1
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    # The timer's names carry no escapes, odb's keep them before brackets.
    if {[dict exists $off_chain [string map {\\ {}} $name]]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    # The chains are stitched after global placement. Until then each SI
    # loops back from its own QN, which keeps the nets local.
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }

    $inst rename ${name}_plain
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SI] connect [dict get $nets QN]
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
set left_plain 0
foreach inst [$block getInsts] {
    if {[dict exists $off_chain [string map {\\ {}} [$inst getName]]]} {
        incr left_plain
    }
}
if {$left_plain != [dict size $off_chain]} {
    error "scan: [dict size $off_chain] tck registers, $left_plain of them found in the layout"
}
puts "scan: $swapped flip-flops swapped, $left_plain tck registers left plain"

save_stage 4_scan
