source [file join [file dirname [info script]] .. scripts open_design.tcl]
open_design $FLOW_DIR/5_2_route.odb
read_constraints_with_port_margin

# PARASITICS
# Sign-off's own SPEF files are read where a run has left them, one a corner, else those that the route
# stage extracted. ASAP7 has one set of extraction rules, so both corners share the flow's file.
proc load_parasitics {} {
  set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
  set slow [glob -nocomplain $spef_dir/*SS*.spef]
  set fast [glob -nocomplain $spef_dir/*FF*.spef]
  if {$spef_dir ne "" && [llength $slow] == 1 && [llength $fast] == 1} {
    foreach mode {func shift} {
      read_spef -corner ${mode}_slow [lindex $slow 0]
      read_spef -corner ${mode}_fast [lindex $fast 0]
    }
    puts "eco: parasitics from $spef_dir"
  } else {
    read_spef $::FLOW_DIR/5_2_route.spef
    puts "eco: parasitics of the route stage"
  }
}

proc slew_violations {} {
  set count 0
  foreach line [split [report_check_types -max_slew -max_capacitance -violators] "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} { incr count }
  }
  return $count
}

# Cells named in the violations that detailed routing left
proc cells_in_violations {path} {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
      set name [string map {\\ ""} $name]
      if {[lsearch -exact $names $name] < 0} { lappend names $name }
    }
  }
  close $handle
  return $names
}

proc violation_count {path} {
  set count 0
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $handle
  return $count
}

load_parasitics
report_corners $REPORTS_DIR/5_3_eco_before.rpt

# ROUTING KNOTS
# Where the router's exact solver cannot open a knot at a pin, the cells named in it get one site of room
# on each side. The placer then shifts them or their neighbours, and the nets whose pins moved are
# routed again. On run r45's layout one flop pin with an M2 end-of-line violation was cleared this way.
set block [ord::get_db_block]
set knot_cells {}
foreach name [cells_in_violations $REPORTS_DIR/5_2_route_drc.rpt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: the route's violation report names the unknown cell $name" }
  lappend knot_cells $inst
}
set route_violations [violation_count $REPORTS_DIR/5_2_route_drc.rpt]
puts "eco: $route_violations routing violations left by the route stage, at [llength $knot_cells] cells"
if {$route_violations > 0 && [llength $knot_cells] == 0} { error "eco: the route's violations name no cell to give room" }

set setup_miss [expr {[worst_scene_slack max] < $ECO_SETUP_SLACK_MARGIN}]
set hold_miss [expr {[worst_scene_slack min] < $ECO_HOLD_SLACK_MARGIN}]
set limit_miss [slew_violations]
puts "eco: setup [expr {$setup_miss ? "within $ECO_SETUP_SLACK_MARGIN ps" : "met"}], hold [expr {$hold_miss ? "within $ECO_HOLD_SLACK_MARGIN ps" : "met"}], $limit_miss slew or load violations"

# REPAIR
# Only what misses is repaired, and the changed nets are routed again from the global routes on.
if {$setup_miss || $hold_miss || $limit_miss || [llength $knot_cells] > 0} {
  global_route -start_incremental
  if {[llength $knot_cells] > 0} { set_placement_padding -instances $knot_cells -left 1 -right 1 }
  if {$limit_miss} { repair_design }
  if {$setup_miss} { repair_timing -setup -setup_margin $ECO_SETUP_SLACK_MARGIN }
  if {$hold_miss} { repair_timing -hold -hold_margin $ECO_HOLD_SLACK_MARGIN }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $REPORTS_DIR/5_3_eco_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
  set left [violation_count $REPORTS_DIR/5_3_eco_drc.rpt]
  puts "eco: $left routing violations after the repair"
  if {$left > 0} { exit 1 }

  write_db $FLOW_DIR/5_3_eco.odb
  write_def $FLOW_DIR/5_3_eco.def
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $FLOW_DIR/5_3_eco_output.spef
  read_spef $FLOW_DIR/5_3_eco_output.spef
  report_corners $REPORTS_DIR/5_3_eco.rpt
} else {
  write_db $FLOW_DIR/5_3_eco.odb
  write_def $FLOW_DIR/5_3_eco.def
  file copy -force $REPORTS_DIR/5_3_eco_before.rpt $REPORTS_DIR/5_3_eco.rpt
}
