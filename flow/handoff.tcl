source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS
set FLOW_DIR $::env(FLOW_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
file mkdir $handoff

# ONE CORNER
# Each corner's views come from a session of their own. With several corners loaded, the fast model
# would take the slow clock to output and hide hold misses at the top.
foreach lib $LIB_FILES { read_liberty [string map [list _SS_ _${corner}_] $lib] }
read_db $FLOW_DIR/6_final.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model would count the clock port's driving cell into every arc, so the views are written from
# a copy of the constraints without set_driving_cell.
set source [open $::env(SDC)]
set constraints $handoff/[file rootname [file tail $::env(SDC)]]_model_$corner.sdc
set target [open $constraints w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} { puts $target $line }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl

# PARASITICS
# ASAP7 has one set of extraction rules, so the files of all corners hold the same wires.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $handoff/${DESIGN_NAME}_$corner.spef
read_spef $handoff/${DESIGN_NAME}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $handoff/${DESIGN_NAME}_$corner.lib

# ABSTRACT AND PIN ORDER
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$DESIGN_NAME.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins [open $handoff/${DESIGN_NAME}_pins.txt w]
  puts $pins [format "%-20s %-6s %-6s %-5s %10s %10s" pin direction edge layer x_um y_um]
  foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -real -index 1 [list \
      [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
      [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    puts $pins [format "%-20s %-6s %-6s %-5s %10.3f %10.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
      $edge $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $pins
}

source [file join [file dirname [info script]] handoff_sdc.tcl]
