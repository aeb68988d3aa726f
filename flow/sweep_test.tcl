# ============================================================================
# sweep_test.tcl : spare cells survive the sweep of unloaded cells
# ============================================================================

read_db $::env(LEVEL_DIR)/final.odb
source $::env(FLOW_DIR)/sweep.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# A spare inverter and a new inverter beside it, each driving a net without
# loads: the sweep must take the second and keep the first. A fix clears
# dont_touch on the spare that it takes, so the name alone must keep it.
set spare [$block findInst spare_g000_inv_a]
if {$spare eq "NULL"} {
    error "sweep test: no spare_g000_inv_a in $::env(LEVEL_DIR)"
}
$spare setDoNotTouch 0
set spare_out [odb::dbNet_create $block sweep_test_spare]
[$spare findITerm Y] connect $spare_out

set other [odb::dbInst_create $block [$spare getMaster] sweep_test_inverter]
$other setLocation {*}[$spare getLocation]
set other_out [odb::dbNet_create $block sweep_test_other]
[$other findITerm Y] connect $other_out

set removed [sweep_unloaded [list $spare_out $other_out]]
puts "sweep test: removed [join $removed { }]"

set failures 0
if {[$block findInst spare_g000_inv_a] eq "NULL"} {
    puts "FAIL  the sweep removed spare_g000_inv_a"
    incr failures
}
if {[$block findInst sweep_test_inverter] ne "NULL"} {
    puts "FAIL  the sweep kept the unloaded inverter, so it tests nothing"
    incr failures
}
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr kept
        if {![$inst isDoNotTouch] && [$inst getName] ne "spare_g000_inv_a"} {
            puts "FAIL  [$inst getName] is not dont_touch"
            incr failures
        }
    }
}
if {$failures} {
    exit 1
}
puts "PASS  sweep: the unloaded inverter removed, spare_g000_inv_a kept, $kept spare cells dont_touch"
