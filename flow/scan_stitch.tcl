source [file join [file dirname [info script]] open.tcl]
open_stage 3_1_place

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Follows a net back through buffers, inverters and clock gates to a port or to the first other cell.
proc trace_back {net} {
    while {$net ne "NULL"} {
        set port [input_port_of $net]
        if {$port ne ""} { return [list port $port] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list none ""] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return [list none ""]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# DOMAINS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domain {}
foreach flop $flops {
    lassign [trace_back [[$flop findITerm CLK] getNet]] kind source
    if {$kind ne "port" || $source ni {core_clk fabric_clk}} {
        error "[$flop getName] is clocked by neither core_clk nor fabric_clk"
    }
    dict set domain $flop $source
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data cone, a few gates deep, starts at a pin reset or at a flop of the other clock is the
# first stage of a synchronizer (or takes FIFO words across). No chain may end on one.
proc cone_sources {net depth} {
    lassign [trace_back $net] kind source
    if {$kind ne "inst" || [string match SDFH* [[$source getMaster] getName]] || $depth == 0} {
        return [list [list $kind $source]]
    }
    set sources {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sources {*}[cone_sources [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $sources
}

set first_stages {}
foreach flop $flops {
    foreach entry [cone_sources [[$flop findITerm D] getNet] 4] {
        lassign $entry kind source
        if {($kind eq "port" && $source in {core_rst_n fabric_rst_n})
            || ($kind eq "inst" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $flop])} {
            dict set first_stages $flop 1
        }
    }
}

# CHAIN ORDER
# Flops are cut into chains of equal length by horizontal bands, then run east and west in turn
# through narrower lanes, so each link joins near neighbours.
proc serpentine {flops lane_height} {
    set placed [lmap flop $flops { list $flop {*}[location $flop] }]
    set lanes {}
    foreach entry $placed {
        dict lappend lanes [expr {[lindex $entry 2] / $lane_height}] $entry
    }
    set order {}
    set east 1
    foreach lane [lsort -integer [dict keys $lanes]] {
        set sorted [lsort -integer -index 1 [dict get $lanes $lane]]
        if {!$east} { set sorted [lreverse $sorted] }
        foreach entry $sorted { lappend order [lindex $entry 0] }
        set east [expr {!$east}]
    }
    return $order
}

set lane_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core_flops [lmap flop $flops { expr {[dict get $domain $flop] eq "core_clk" ? $flop : [continue]} }]
set fabric_flops [lmap flop $flops { expr {[dict get $domain $flop] eq "fabric_clk" ? $flop : [continue]} }]

set by_height [lsort -integer -index 1 [lmap flop $core_flops { list $flop [lindex [location $flop] 1] }]]

# Each chain runs through the flops west of the macro band's east edge first and then through those
# east of it, so it crosses the eligibility macro once. A lane that ran the whole width crossed it
# on M6, the only horizontal layer over the macro, and those hops took the last tracks there.
set band_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set band_east [expr {max($band_east, [[$inst getBBox] xMax])}]
    }
}
set chains {}
set count [llength $by_height]
for {set chain 0} {$chain < $SCAN_CORE_CHAINS} {incr chain} {
    set first [expr {$chain * $count / $SCAN_CORE_CHAINS}]
    set last [expr {($chain + 1) * $count / $SCAN_CORE_CHAINS - 1}]
    set band [lmap entry [lrange $by_height $first $last] { lindex $entry 0 }]
    set west [lmap flop $band { expr {[lindex [location $flop] 0] < $band_east ? $flop : [continue]} }]
    set east [lmap flop $band { expr {[lindex [location $flop] 0] >= $band_east ? $flop : [continue]} }]
    dict set chains $chain [concat [serpentine $west $lane_height] [serpentine $east $lane_height]]
}
dict set chains $SCAN_FABRIC_CHAIN [serpentine $fabric_flops $lane_height]

# Swap a synchronizer's first stage away from the end of its chain.
dict for {chain order} $chains {
    set last [expr {[llength $order] - 1}]
    set at $last
    while {$at >= 0 && [dict exists $first_stages [lindex $order $at]]} { incr at -1 }
    if {$at < 0} { error "chain $chain holds only synchronizer first stages" }
    if {$at != $last} {
        set tail [lindex $order $at]
        set order [lreplace $order $at $at]
        lappend order $tail
        dict set chains $chain $order
    }
}

# STITCHING
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set report [open $REPORTS_DIR/3_2_scan_chains.txt w]
dict for {chain order} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net [$flop findITerm QN] "scan_link_[$flop getId]"]
    }

    # scan_out is tied low in the RTL. Its tie and port buffer go once the port leaves their net.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    set dead [list $old]
    while {[llength $dead]} {
        set dead [lassign $dead net]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend dead [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }

    set ends [lmap flop [list [lindex $order 0] [lindex $order end]] { $flop getName }]
    puts $report [format "chain %d clock %s flops %d first %s last %s" $chain \
        [dict get $domain [lindex $order 0]] [llength $order] {*}$ends]
}
puts $report "synchronizer_first_stages [dict size $first_stages]"
foreach flop [lsort [lmap flop [dict keys $first_stages] { $flop getName }]] { puts $report "first_stage $flop" }
close $report

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate. Loads are split by place into groups, each behind its own
# buffer, and the buffers again behind a trunk, so the port sees a few loads only.
proc split_by_place {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $size] [split_by_place [lrange $sorted $half end] $size]
}

proc buffer_groups {source_net loads size cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    set index 0
    foreach group [split_by_place $loads $size] {
        # A buffer and its output net must not share a name, or the netlist cannot be read back.
        set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
        set net [odb::dbNet_create $block "${prefix}_$index"]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $source_net
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $inputs
}

set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [list $iterm {*}[location [$iterm getInst]]]
}
set leaves [buffer_groups $scan_enable $loads $SCAN_ENABLE_LEAF_LOADS $SCAN_ENABLE_LEAF_BUFFER scan_en_leaf]
set trunk [buffer_groups $scan_enable $leaves 16 $SCAN_ENABLE_TRUNK_BUFFER scan_en_trunk]
foreach entry [concat $leaves $trunk] { [[lindex $entry 0] getInst] setDoNotTouch 1 }
puts "scan_en: [llength $loads] loads, [llength $leaves] leaf buffers, [llength $trunk] trunk buffers"

global_connect
save_stage 3_2_scan_stitch
