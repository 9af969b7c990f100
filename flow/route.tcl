source [file join [file dirname [info script]] .. scripts open_design.tcl]
open_design $FLOW_DIR/4_cts.odb
read_constraints_after_tree

# GLOBAL ROUTE
# The router keeps a reserve of each layer for detailed routing and stops removing overflow once every
# edge over that reserve still has free tracks. The stage reads the router's final figures itself and
# stops where an edge is short of tracks. Edges over the reserve go on to the repair and detailed
# routing, which end with no violation at the outline's present fill (run r40).
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
set congestion $REPORTS_DIR/5_1_congestion.rpt
file delete -force $congestion
if {[catch {tee -variable global_route_log [list global_route -congestion_report_file $congestion -verbose]} message]} {
  puts "route: global route failed: $message"
  write_def $FLOW_DIR/5_1_grt_failed.def
  exit 1
}
source [file join [file dirname [info script]] .. tools route_figures.tcl]
set figures [global_route_figures $global_route_log]
if {[llength $figures] != 3} {
  puts "route: the global route's output lacks its final congestion figures"
  exit 1
}
lassign $figures overflow short tightest
puts "route: global route leaves $overflow tracks over the reserve, $short edges short of tracks, tightest area at $tightest% of what detailed routing can fill"
if {$short > 0} {
  puts "route: global route ends with overflow, see $congestion"
  write_def $FLOW_DIR/5_1_grt_failed.def
  exit 1
}

# PORT HOLD MARGIN
read_constraints_with_port_margin

estimate_parasitics -global_routing
report_corners $REPORTS_DIR/5_1_grt_before_repair.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $ROUTE_HOLD_SLACK_MARGIN
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corners $REPORTS_DIR/5_1_grt.rpt
check_placement
write_db $FLOW_DIR/5_1_grt.odb
write_def $FLOW_DIR/5_1_grt.def

# READY FOR DETAILED ROUTING
# Detailed routing is started only where setup at global route misses by less than 5% of the core
# period. A larger miss is mended in placement or repair first, since routing takes far longer.
set period [get_property [get_clocks core_clk] period]
set setup_slack [worst_scene_slack max]
if {$setup_slack < -0.05 * $period} {
  puts [format "route: setup misses by %.1f ps at global route, over 5%% of %.0f ps, so detailed routing is not started" \
    [expr {-$setup_slack}] $period]
  exit 1
}

# ANTENNAS
# The kit's LEF has no antenna rules today, so the repair runs only where the check finds faults.
set antenna_faults [check_antennas -report_file $REPORTS_DIR/5_1_antenna.rpt]
if {$antenna_faults > 0} {
  repair_antennas
  check_antennas -report_file $REPORTS_DIR/5_1_antenna_after_repair.rpt
}
write_db $FLOW_DIR/5_1_antenna.odb
write_def $FLOW_DIR/5_1_antenna.def

# DETAILED ROUTE
detailed_route -output_drc $REPORTS_DIR/5_2_route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
check_antennas -report_file $REPORTS_DIR/5_2_antenna.rpt

write_db $FLOW_DIR/5_2_route.odb
write_def $FLOW_DIR/5_2_route.def

# PARASITICS
# Extraction drops the router's patches from the database, so it comes after the database is written.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $FLOW_DIR/5_2_route.spef
read_spef $FLOW_DIR/5_2_route.spef
report_corners $REPORTS_DIR/5_2_route.rpt
