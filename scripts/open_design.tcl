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
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER -clock $::MIN_CLOCK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}
set MIN_CLOCK_ROUTING_LAYER M4

# FLOW CONSTRAINTS
# The functional mode is timed without the case analysis on scan_en, so that repair also sees the
# shift paths from QN to SI behind clock gates, which the shift mode's open gates hide from the timer.
proc flow_sdc {} {
  set path $::FLOW_DIR/flow.sdc
  set source [open $::env(SDC)]
  set target [open $path.tmp w]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_case_analysis\s.*scan_en} $line]} continue
    puts $target $line
  }
  close $source
  close $target
  file rename -force $path.tmp $path
  return $path
}

# CONSTRAINTS OF BOTH MODES
# Port budgets follow the mean clock arrival once the tree stands, so the constraints are read again
# after it.
proc read_constraints {} {
  read_sdc -mode func [flow_sdc]
  read_sdc -mode shift $::env(SHIFT_SDC)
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
