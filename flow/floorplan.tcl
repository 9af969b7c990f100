source [file join [file dirname [info script]] open.tcl]

read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_sdc $::env(SDC)
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
unset_dont_use $::USE_CELLS

# CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core is the frozen outline. CORE_UTILIZATION gave it, for the RTL that was frozen first, as the
# synthesized cells and the macros at the starting utilization, twice as wide as tall.
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {$site eq "NULL"} { set site [$lib findSite $PLACE_SITE] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows $CORE_ROWS
set sites $CORE_SITES
initialize_floorplan -rows $rows -sites $sites -core_space $CORE_MARGIN -site $PLACE_SITE
source $PLATFORM_DIR/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set report [open $REPORTS_DIR/2_1_floorplan.txt w]
puts $report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.3f x %.3f\nrows %d\nsites %d\nutilization_pct %.1f" \
    $cell_area $macro_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]
close $report

# MACRO BAND
proc bank_index {name} {
    if {![regexp {(\d+)\D*$} $name -> index]} {
        error "no bank index in macro name $name"
    }
    return $index
}

proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

set deficit {}
set head {}
set eligibility {}
foreach inst $macros {
    set name [$inst getName]
    if {[string match $ELIGIBILITY_PATTERN $name]} {
        lappend eligibility $inst
    } elseif {[string match $DEFICIT_BANK_PATTERN $name]} {
        dict set deficit [bank_index $name] $inst
    } elseif {[string match $HEAD_BANK_PATTERN $name]} {
        dict set head [bank_index $name] $inst
    } else {
        error "macro $name belongs to no bank"
    }
}
if {[dict size $deficit] != 4 || [dict size $head] != 4 || [llength $eligibility] != 1} {
    error "expected four deficit banks, four head banks and one eligibility macro"
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_pitch [expr {2 * $macro_width + $MACRO_CHANNEL + $MACRO_PAIR_GAP}]
set band_x [expr {$core_lx + $MACRO_BAND_START * ($core_ux - $core_lx)}]
set middle_y [expr {($core_ly + $core_uy) / 2.0}]
set lower_y [snap [expr {$middle_y - $MACRO_STACK_GAP / 2.0 - $macro_height}] $row_height]
set upper_y [snap [expr {$middle_y + $MACRO_STACK_GAP / 2.0}] $row_height]

# Each column stacks head bank i on deficit bank i. Two columns face each other across a channel that
# holds both pairs' write drivers and the first stage of the bank mux: the west column is mirrored
# about the y axis, so its pins face east, and the east column keeps its pins on the west. The deficit
# banks are also turned upside down, so that the read data pins of both banks of a column face the
# gap between them.
set column 0
foreach index [lsort -integer [dict keys $deficit]] head_index [lsort -integer [dict keys $head]] {
    set east_member [expr {$column % 2}]
    set x [expr {$band_x + ($column / 2) * $pair_pitch + $east_member * ($macro_width + $MACRO_CHANNEL)}]
    set x [snap $x $site_width]
    incr column
    set head_orientation [expr {$east_member ? $HEAD_EAST_ORIENTATION : $HEAD_WEST_ORIENTATION}]
    set deficit_orientation [expr {$east_member ? $DEFICIT_EAST_ORIENTATION : $DEFICIT_WEST_ORIENTATION}]
    place_macro -macro_name [[dict get $deficit $index] getName] -location [list $x $lower_y] -orientation $deficit_orientation
    place_macro -macro_name [[dict get $head $head_index] getName] -location [list $x $upper_y] -orientation $head_orientation
}

# The eligibility macro closes the band on the east, pins east, next to the class engines.
set x [snap [expr {$band_x + 2 * $pair_pitch}] $site_width]
set y [snap [expr {$middle_y - $macro_height / 2.0}] $row_height]
place_macro -macro_name [[lindex $eligibility 0] getName] -location [list $x $y] -orientation $ELIGIBILITY_ORIENTATION

foreach inst $macros { $inst setPlacementStatus FIRM }

# PINS
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

# core_clk enters at the middle of the north edge, where the tree will start.
set die [$block getDieArea]
set middle_x [snap [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] 0.048]
place_pin -pin_name core_clk -layer $IO_PLACER_V -location [list $middle_x [expr {double([$die yMax]) / $dbu}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names $PINS_WEST] -region left:*
set_io_pin_constraint -pin_names [port_names $PINS_EAST] -region right:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not [port_names $PINS_NORTH] core_clk] -region top:*
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 2_1_floorplan
