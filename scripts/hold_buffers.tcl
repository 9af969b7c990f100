source [file join [file dirname [info script]] open_design.tcl]
open_design $::env(DATABASE)
read_constraints_after_tree
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern $::env(HOLD_BUFFER_PATTERN)
set scenes {func_fast func_slow shift_fast shift_slow}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# Buffers of an earlier stage, one name a line in this file, stay in place and out of the report.
set earlier {}
if {[info exists ::env(HOLD_BUFFER_EARLIER)]} {
  set names [open $::env(HOLD_BUFFER_EARLIER)]
  foreach name [split [read $names] "\n"] {
    if {$name ne ""} { dict set earlier $name 1 }
  }
  close $names
}

proc is_hold {inst} {
  set name [$inst getName]
  expr {[string match $::pattern $name] && ![dict exists $::earlier $name]}
}

# CHAINS
# A chain starts at a hold buffer whose input is driven by anything else, and takes in every hold
# buffer below it. Its ends are the first pins past the buffers.
set chains {}
set buffers {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  lappend buffers [$inst getName]
  set driver ""
  foreach iterm [[[signal_pin $inst 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [is_hold $driver]} continue
  set queue [list $inst]
  set count 0
  set ends {}
  while {[llength $queue]} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr count
    set net [[signal_pin $buffer 1] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend ends [list [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
  }
  lappend chains [list $driver $count $ends]
}

proc kind {inst pin} {
  if {$inst eq ""} { return port }
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  if {[string match SDF* [$master getName]]} { return "flop/$pin" }
  return logic
}

proc end_slacks {name} {
  set result {}
  foreach scene $::scenes {
    set paths [find_timing_paths -to [get_pins $name] -path_delay min -scene $scene]
    set value nan
    if {[llength $paths]} { catch { set value [format %.1f [get_property [lindex $paths 0] slack]] } }
    lappend result $value
  }
  return $result
}

set after {}
foreach chain $chains {
  foreach end [lindex $chain 2] {
    lassign $end inst pin
    set name "[$inst getName]/$pin"
    dict set after $name [end_slacks $name]
  }
}

# WITHOUT THE BUFFERS
remove_buffers [get_cells $buffers]
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "source end buffers distance_um end slack_before($scenes) slack_after($scenes)"
foreach chain $chains {
  lassign $chain driver count ends
  foreach end $ends {
    lassign $end inst pin
    set name "[$inst getName]/$pin"
    set distance nan
    if {$driver ne ""} {
      lassign [$driver getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
    }
    puts $report "[kind $driver Q] [kind $inst $pin] $count $distance $name [end_slacks $name] [dict get $after $name]"
    set count 0
  }
}
close $report
puts "hold_buffers: [llength $buffers] buffers in [llength $chains] chains, report in $::env(REPORT)"
