source [file join [file dirname [info script]] .. flow settings.tcl]
set FLOW_DIR $::env(FLOW_DIR)
set REPORTS_DIR $FLOW_DIR/reports
file mkdir $REPORTS_DIR

# DESIGN IN BOTH MODES AT BOTH CORNERS
# Each mode is timed at the slow corner and at the fast one, which takes the FF views of the same
# cells. The macros have a typical view only, which serves both corners.
set SCENES {func_slow func_fast shift_slow shift_fast}
proc open_design {database} {
  set_thread_count $::THREADS
  set slow {}
  set fast {}
  foreach lib $::LIB_FILES {
    set fast_lib [string map {_SS_ _FF_} $lib]
    read_liberty $lib
    if {$fast_lib ne $lib} { read_liberty $fast_lib }
    lappend slow $lib
    lappend fast $fast_lib
  }
  read_db $database
  foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  read_constraints
  source $::PLATFORM_DIR/setRC.tcl
  # The tree is routed on M4 to M7, and M5 stands for it. The platform's clock estimate of 51 ohm/um
  # would make the tree deeper and its insertion delay longer than the routed tree shows.
  foreach scene $::SCENES { set_wire_rc -clock -layer M5 -corner $scene }
  set_dont_use $::DONT_USE_CELLS
  unset_dont_use $::USE_CELLS
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER -clock $::MIN_CLOCK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}
set MIN_CLOCK_ROUTING_LAYER M4

# FLOW CONSTRAINTS
# The functional mode is timed without the case analysis on scan_en, so that repair also sees the
# shift paths from QN to SI behind clock gates, which the shift mode's open gates hide from the timer.
# Once global routes stand, the ports' minimum delays in both modes are taken PORT_HOLD_MARGIN tighter
# than the SDC gives them. The flow times the slow and fast corners together against one reference
# register for the ports, while sign-off times each corner alone against the register nearest that
# corner's own mean arrival, so at the fast corner the flow can meet port hold that sign-off misses.
set port_hold_margin 0
proc flow_sdc {source_path name drop_case_analysis} {
  set path $::FLOW_DIR/$name
  set source [open $source_path]
  set target [open $path.tmp w]
  set tightened 0
  foreach line [split [read $source] "\n"] {
    if {$drop_case_analysis && [regexp {^\s*set_case_analysis\s.*scan_en} $line]} continue
    if {$::port_hold_margin > 0 && [regexp {^\s*set_(input|output)_delay\s} $line]
        && [regsub { -min 0 } $line " -min -$::port_hold_margin " line]} {
      incr tightened
    }
    puts $target $line
  }
  close $source
  close $target
  if {$::port_hold_margin > 0 && $tightened == 0} { error "flow_sdc: $source_path has no minimum port delay to tighten" }
  file rename -force $path.tmp $path
  return $path
}

# CONSTRAINTS OF BOTH MODES
# Port budgets follow the mean clock arrival once the tree stands, so the constraints are read again
# after it.
proc read_constraints {} {
  read_sdc -mode func [flow_sdc $::env(SDC) flow.sdc 1]
  read_sdc -mode shift [flow_sdc $::env(SHIFT_SDC) flow_shift.sdc 0]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
}

proc read_constraints_with_port_margin {} {
  set ::port_hold_margin $::PORT_HOLD_MARGIN
  read_constraints_after_tree
}

# SLACK PER MODE AND CORNER
proc report_corners {path} {
  set report [open $path w]
  puts $report [format "%-11s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene $::SCENES {
    puts $report [format "%-11s %10.1f %10.1f %10.1f %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $report
  puts [exec cat $path]
}

# WORST SLACK OVER ALL SCENES
proc worst_scene_slack {side} {
  set worst 1e30
  foreach scene $::SCENES { set worst [expr {min($worst, [worst_slack -$side -scene $scene])}] }
  return $worst
}
