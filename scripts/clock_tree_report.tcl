source [file join [file dirname [info script]] .. flow settings.tcl]
set FLOW_DIR [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database $::env(DATABASE)
set corner $::env(CORNER)

# DESIGN AT ONE CORNER
# One session a corner, as for the hand-off views. The macro has a typical view only, which serves
# every corner. A routed database is extracted, a bare netlist as in the test cases is timed with
# ideal wires.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $THREADS}]
foreach lib $LIB_FILES { read_liberty [string map [list _SS_ _${corner}_] $lib] }
if {[file extension $database] eq ".v"} {
  read_verilog $database
  link_design $DESIGN_NAME
} else {
  read_db $database
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[file extension $database] ne ".v"} {
  source $PLATFORM_DIR/setRC.tcl
  set spef $FLOW_DIR/checks/clock_tree_$corner.spef
  file mkdir [file dirname $spef]
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "clock_tree_report: $text"
}

# SINKS
# Registers are the edge-triggered flops with their clock pin. Clock gates pass the clock on and are
# left out. Each macro counts with every clock pin it has (rclk and wclk), not only the one that
# launches data.
proc is_macro {instance} {
  set cell [get_property $instance liberty_cell]
  expr {$cell ne "" && ([get_property $cell is_memory] || [get_property $cell is_macro])}
}

proc macro_clock_pins {instance} {
  set pins {}
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set port [get_property $pin liberty_port]
    if {$port ne "" && [get_property $port is_clock]} { lappend pins $pin }
  }
  return $pins
}

set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [$pin instance]
  if {[is_macro $instance]} {
    foreach clock_pin [macro_clock_pins $instance] { dict set macro_pins [get_full_name $clock_pin] [get_full_name $instance] }
  } else {
    dict set register_pins [get_full_name $pin] [get_full_name $instance]
  }
}

# ARRIVALS
# The arrival of a clock edge at a pin is taken midway between its early and late time, as the block's
# SDC takes it for the port budgets. The derates are symmetric and move this midpoint by well under a
# picosecond.
proc arrival {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  set head [expr {$edge eq "rise" ? "($clock ^) r " : "($clock v) f "}]
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2.0}
}

set sinks {}
set arrivals {}
set times {}
set clocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} { problem "$name is not propagated" }
  set falling {}
  foreach pin [all_registers -fall_clock $name -clock_pins -edge_triggered] { dict set falling [get_full_name $pin] 1 }
  set pins [lmap pin [all_registers -clock $name -clock_pins -edge_triggered] { get_full_name $pin }]
  foreach pin $pins {
    if {[dict exists $macro_pins $pin]} {
      foreach macro_pin [dict keys $macro_pins] {
        if {[dict get $macro_pins $macro_pin] eq [dict get $macro_pins $pin]} { dict set sinks $name macros $macro_pin rise }
      }
    } else {
      dict set sinks $name registers $pin [expr {[dict exists $falling $pin] ? "fall" : "rise"}]
    }
  }
  if {![dict exists $sinks $name]} {
    problem "$name reaches no register"
    continue
  }
  foreach kind {registers macros} {
    if {![dict exists $sinks $name $kind]} continue
    dict for {pin edge} [dict get $sinks $name $kind] {
      dict set clocked $pin $name
      set time [arrival $pin $name $edge]
      if {$time eq ""} {
        problem "$pin has no propagated arrival of $name"
        continue
      }
      dict set arrivals $name $kind $pin $time
      dict set times $name $pin $time
    }
  }
}

foreach pin [concat [dict keys $register_pins] [dict keys $macro_pins]] {
  if {![dict exists $clocked $pin]} { problem "$pin is reached by no clock" }
}

# PATHS
# Each endpoint's worst setup path and worst hold path inside one clock, from register or macro to
# register or macro. The skew of a path is the capture pin's arrival less the launch pin's, so a
# negative value costs setup and a positive one costs hold. Clock gating checks are left out, because
# a gate sits ahead of its registers on the tree by design.
set launch_pins {}
dict for {pin instance} $register_pins { dict set launch_pins $instance $pin }
dict for {pin instance} $macro_pins {
  if {[get_property [get_property [get_pins $pin] liberty_port] is_register_clock]} { dict set launch_pins $instance $pin }
}

set path_skews {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e9] {
    set launch_clock [get_property $path startpoint_clock]
    set capture_clock [get_property $path endpoint_clock]
    if {$launch_clock eq "" || $capture_clock eq ""} continue
    set clock [get_name $launch_clock]
    if {$clock ne [get_name $capture_clock] || [$path target_clk_path] eq "NULL"} continue
    set start [get_property $path startpoint]
    if {[catch {get_full_name [$start instance]} instance] || ![dict exists $launch_pins $instance]} continue
    set launch [dict get $launch_pins $instance]
    set capture [get_full_name [[$path target_clk_path] pin]]
    if {![dict exists $times $clock $launch] || ![dict exists $times $clock $capture]} continue
    set skew [expr {[dict get $times $clock $capture] - [dict get $times $clock $launch]}]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    dict incr path_counts "$clock $check"
    if {[dict exists $path_skews $clock $check]} {
      set worst [lindex [dict get $path_skews $clock $check] 0]
      if {$check eq "setup" ? $skew >= $worst : $skew <= $worst} continue
    }
    dict set path_skews $clock $check [list $skew $launch $capture]
  }
}

# TABLE
proc spread {times} {
  set values [dict values $times]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set earliest ""
  set latest ""
  dict for {pin time} $times {
    if {$time == $low && $earliest eq ""} { set earliest $pin }
    if {$time == $high && $latest eq ""} { set latest $pin }
  }
  list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high $earliest $latest
}

puts ""
puts "CLOCK TREE AT $corner, $database"
puts [format "%-11s %-9s %6s %8s %8s %8s %8s  %s" clock sinks pins min_ps mean_ps max_ps skew_ps "earliest pin, latest pin"]
dict for {clock kinds} $arrivals {
  foreach kind {registers macros} {
    if {![dict exists $kinds $kind]} continue
    lassign [spread [dict get $kinds $kind]] count low mean high earliest latest
    puts [format "%-11s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s, %s" $clock $kind $count $low $mean $high [expr {$high - $low}] $earliest $latest]
  }
}
puts [format "%-11s %-9s %6s %8s  %s" clock paths count skew_ps "launch pin, capture pin (capture less launch)"]
foreach clock [dict keys $arrivals] {
  foreach check {setup hold} {
    if {![dict exists $path_skews $clock $check]} {
      puts [format "%-11s %-9s %6d %8s  %s" $clock $check 0 - "no path inside the clock"]
      continue
    }
    lassign [dict get $path_skews $clock $check] skew launch capture
    puts [format "%-11s %-9s %6d %+8.1f  %s, %s" $clock $check [dict get $path_counts "$clock $check"] $skew $launch $capture]
  }
}

if {[llength $problems]} {
  puts "clock_tree_report: [llength $problems] clocks or clock pins without a propagated arrival at $corner"
  exit 1
}
set counts [lmap clock [dict keys $times] { string cat $clock " " [dict size [dict get $times $clock]] }]
puts "clock_tree_report: every register and macro clock pin has a propagated arrival at $corner ([join $counts {, }] pins)"
