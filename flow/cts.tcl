source [file join [file dirname [info script]] .. scripts open_design.tcl]
open_design $FLOW_DIR/$::env(PLACED).odb

# MACRO CLOCK PINS
# The tree builder would put the SRAM clock pins on a separate macro tree, clocked well ahead of the
# registers. They are taken off before the tree and hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# TREES
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$::env(CTS_ARGS)

# MACROS ON THE REGISTER TREE
# A macro clock pin loads as much as fifty flops, so each one gets a tree buffer of its own beside it.
# That buffer hangs on the net that feeds the nearest leaf buffer of flops under the former clock net,
# which gives the macro about the insertion delay of the flops around it. Branches behind clock gates
# are passed over.
proc leaf_drivers {root} {
  set drivers {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$lib_cell eq ""} continue
      if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} continue
      foreach out [$inst getITerms] {
        if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {[$load getIoType] ne "INPUT"} continue
          set load_cell [lindex [get_lib_cells -quiet */[[[$load getInst] getMaster] getName]] 0]
          if {$load_cell eq "" || ![get_property $load_cell is_sequential]} continue
          if {[get_property $load_cell is_clock_gate] || [get_property $load_cell is_macro]} continue
          lappend drivers $inst
          break
        }
        lappend queue [$out getNet]
      }
    }
  }
  return [lsort -unique $drivers]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set to_microns [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 1e30
  foreach driver [leaf_drivers [$block findNet $root_name]] {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [$block findNet $root_name]
  if {$best ne ""} { set feed [input_net $best] }
  $iterm connect $feed
  # One micron outside the macro edge that holds the pin.
  set box [$inst getBBox]
  set west [expr {abs($x - [$box xMin]) < abs($x - [$box xMax])}]
  set side_x [expr {$west ? [$box xMin] * $to_microns - 1.0 : [$box xMax] * $to_microns + 1.0}]
  # Plain names, since brackets and dots of the instance name would break the SPEF files later.
  set plain [regsub -all {[^A-Za-z0-9]+} [$inst getName]_$pin_name _]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$inst getName]/$pin_name] \
    -location [list $side_x [expr {$y * $to_microns}]] \
    -buffer_name clkbuf_$plain -net_name clknet_$plain
  puts "cts: [$inst getName]/$pin_name on a buffer fed by [$feed getName]"
}
detailed_placement

# PORT BUDGETS AT THE MEAN ARRIVAL
read_constraints_after_tree
estimate_parasitics -placement

report_corners $REPORTS_DIR/4_cts_before_repair.rpt

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
# Hold is repaired to the SDC's own uncertainty and no further. A flow margin on top of it buffered
# some 2,500 scan hops between neighbouring flops that met hold with about 12 ps to spare.
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts -out_file $REPORTS_DIR/4_cts_tree.rpt
report_corners $REPORTS_DIR/4_cts_timing.rpt
report_clock_skew > $REPORTS_DIR/4_cts_skew.rpt
report_clock_latency > $REPORTS_DIR/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 > $REPORTS_DIR/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $REPORTS_DIR/4_cts_hold.rpt

write_db $FLOW_DIR/4_cts.odb
write_def $FLOW_DIR/4_cts.def
