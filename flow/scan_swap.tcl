source [file join [file dirname [info script]] open.tcl]
open_stage 2_2_grid

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive under the same name. Both have only QN, so the
# functional nets stay as they are. SI is joined later, when the chains are stitched by placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $SCAN_FLOP_MAP $plain]} continue
    set master [$db findMaster [dict get $SCAN_FLOP_MAP $plain]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} { error "$left flops have no scan twin" }

global_connect
set report [open $REPORTS_DIR/2_3_scan_swap.txt w]
puts $report "scan_flops $swapped"
close $report
puts "scan swap: $swapped flops"

save_stage 2_3_scan_swap
