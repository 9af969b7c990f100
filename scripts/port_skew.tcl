source [file join [file dirname [info script]] .. flow settings.tcl]
set FLOW_DIR [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database $::env(DATABASE)
set limit $::env(SKEW_LIMIT)
set excluded {scan_* *_rst_n}

# DESIGN
# The functional constraints are read as sign-off reads them, after the tree, at each corner alone in
# one session. A routed database is extracted, a placed one estimated. A bare netlist, as in the
# check's own test cases, is timed with ideal wires.
set_thread_count $THREADS
define_corners slow fast
foreach lib $LIB_FILES {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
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
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    file mkdir $FLOW_DIR/checks
    write_spef $FLOW_DIR/checks/port_skew.spef
    read_spef $FLOW_DIR/checks/port_skew.spef
  } else {
    estimate_parasitics -placement
  }
}

# PORTS
# Scan ports and the asynchronous resets are left out. The resets' paths ignore clock latency.
set clock_ports {}
foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }
proc data_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $::clock_ports || $name eq "scan_en"} continue
    set skip 0
    foreach pattern $::excluded { if {[string match $pattern $name]} { set skip 1 } }
    if {!$skip} { lappend kept $port }
  }
  return $kept
}
set inputs [data_ports [all_inputs]]
set outputs [data_ports [all_outputs]]

# PORT REGISTERS
# Registers are kept by instance: the capture side of input paths and the launch side of output paths.
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
  dict set port_registers [get_full_name [[get_property $path endpoint] instance]] input
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
  dict set port_registers [get_full_name [[get_property $path startpoint] instance]] output
}

# ARRIVALS
# The arrival of a rising edge at a clock pin is the middle of its early and late times.
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2.0}
}

set failed 0
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend registers [get_full_name $pin]
  }
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    set times {}
    foreach pin $registers {
      set time [arrival $pin $corner $name]
      if {$time eq ""} continue
      dict set times $pin $time
      set sum [expr {$sum + $time}]
      incr count
    }
    if {$count == 0} continue
    set mean [expr {$sum / $count}]
    set ports 0
    set low 1e9
    set high -1e9
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $times {
      if {![dict exists $port_registers [get_full_name [[get_pins $pin] instance]]]} continue
      incr ports
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin $pin
      }
    }
    if {$ports == 0} continue
    if {abs($worst) > $limit} { set failed 1 }
    lappend lines [format "%-11s %-5s %8d %9.1f %6d %9.1f %9.1f %+9.1f  %s" $name $corner $count $mean $ports $low $high $worst $worst_pin]
  }
}

puts "port_skew: [dict size $port_registers] instances on port paths"
puts "PORT REGISTERS"
puts [format "%-11s %-5s %8s %9s %6s %9s %9s %9s  %s" clock corner flops mean_ps ports min_ps max_ps worst_ps "worst register"]
foreach line $lines { puts $line }
if {$failed} {
  puts "port_skew: a port register lies more than $limit ps from its clock's mean arrival"
  exit 1
}
puts "port_skew: every port register lies within $limit ps of its clock's mean arrival"
