source [file join [file dirname [info script]] .. scripts open_design.tcl]
open_design $FLOW_DIR/5_3_eco.odb
read_constraints_after_tree

# FILL
# Every gap in every row is filled. The decaps go first and the plain fillers close what is left.
# The RVT clock gates need RVT fill beside them, so both flavours are offered.
set fill_cells {}
foreach flavour {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL VIEWS
write_db $FLOW_DIR/6_final.odb
write_def $FLOW_DIR/6_final.def
write_sdc $FLOW_DIR/6_final.sdc

# The plain netlist is for simulation and timing, so taps and fill are left out. The physical
# netlist keeps them, with the supply pins, for layout against schematic.
set physical_cells {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical_cells [$cell getName] }
  }
}
write_verilog -remove_cells $physical_cells $FLOW_DIR/6_final.v
write_verilog -include_pwr_gnd $FLOW_DIR/6_final_physical.v

# SUMMARY
set block [ord::get_db_block]
set instances 0
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_cells} { incr fill } else { incr instances }
}
set report [open $REPORTS_DIR/6_final.txt w]
puts $report "instances $instances"
puts $report "physical_cells $fill"
close $report
report_design_area
