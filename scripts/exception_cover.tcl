source [file join [file dirname [info script]] .. flow settings.tcl]
set database $::env(DATABASE)
set sdc $::env(SDC)
set mode $::env(MODE)
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}
set refused_commands {set_disable_timing set_clock_groups}

# DESIGN
# Which paths an exception covers does not depend on wire delays, so the design is timed with ideal
# clocks and without parasitics.
set_thread_count $THREADS
foreach lib $LIB_FILES { read_liberty $lib }
read_db $database

# EXCEPTIONS AS READ
# The timer runs each SDC line with eval, which gives no line number, so every exception is recorded
# in the order it is set and matched afterwards to the exception lines of the file in the same order.
set recording 1
set records {}
foreach command [concat $exception_commands $refused_commands] {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    if {$::recording} { lappend ::records [list @COMMAND@ $args] }
    uplevel 1 [list ::original_@COMMAND@ {*}$args]
  }]
}
read_sdc $sdc
set recording 0

# LINES AND COMMENTS
# A command may run over several lines. Each exception takes the comment lines right above it, less
# the section headings, and a comment that starts with "See above" also names the line it points to.
set handle [open $sdc]
set file_lines [split [read $handle] "\n"]
close $handle
set lines {}
set text ""
set comment {}
set last_commented 0
set number 0
foreach line $file_lines {
  incr number
  if {$text eq ""} {
    set first $number
    if {[regexp {^\s*#\s?(.*)$} $line -> words]} {
      if {![regexp {^[A-Z0-9_ ,:]+$} $words]} { lappend comment $words }
      continue
    }
  }
  append text $line "\n"
  if {![info complete $text]} continue
  set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
  if {$command in [concat $exception_commands $refused_commands]} {
    set said [join $comment " "]
    if {[string match -nocase "see above*" $said]} {
      append said " (line $last_commented)"
    } elseif {$said ne ""} {
      set last_commented $first
    }
    lappend lines [list $first [string trim $text] $said]
  }
  if {[string trim $text] ne ""} { set comment {} }
  set text ""
}
if {[llength $lines] != [llength $records]} {
  puts "exception_cover: $sdc holds [llength $lines] exception lines, but [llength $records] exceptions were set while it was read"
  exit 1
}

# NAMES
# Bit indices and the suffix that synthesis gives a register are folded, so that the bits of one
# register or bus count as one group.
proc group_of {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {\$_[A-Za-z0-9_]+} $name {} name
  return $name
}

# OPTIONS OF ONE EXCEPTION
# The selectors are the options that name paths, kept in order for the timer's path search. Sides are
# max for setup, min for hold.
proc parse_exception {command arguments} {
  set selectors {}
  set from {}
  set sides {}
  set flags {}
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|to|through)$} {
        set value [lindex $arguments [incr index]]
        lappend selectors $word $value
        if {[string match *from $word]} { set from [concat $from $value] }
      }
      {^-setup$} { lappend sides max }
      {^-hold$} { lappend sides min }
      {^-(ignore_clock_latency|reset_path|start|end|rise|fall)$} { lappend flags $word }
      {^-comment$} { incr index }
      {^-} { error "option $word is not counted" }
      default {}
    }
    incr index
  }
  if {![llength $sides]} {
    switch -- $command {
      set_max_delay { set sides max }
      set_min_delay { set sides min }
      set_multicycle_path { set sides max }
      default { set sides {max min} }
    }
  }
  if {"-rise" in $flags || "-fall" in $flags} { error "a -rise or -fall exception is not counted" }
  return [list $selectors $from $sides]
}

# PATHS OF ONE EXCEPTION
# A false path hides its paths from the search, so it is taken back while they are found and set
# again after. A path delay counts only where the timer reports it as the path's requirement.
proc find_paths {selectors side {count 100000000}} {
  find_timing_paths {*}$selectors -path_delay $side -group_path_count $count -endpoint_path_count 1 -slack_max 1e30
}

proc kept {command end from} {
  if {$command in {set_max_delay set_min_delay} && ![$end is_path_delay]} { return 0 }
  set clocks [lmap object $from { expr {[string match *_Clock $object] ? [get_name $object] : [continue]} }]
  if {![llength $clocks]} { return 1 }
  set clock [get_property $end startpoint_clock]
  expr {$clock ne "" && $clock ne "NULL" && [get_name $clock] in $clocks}
}

proc cover_paths {command arguments} {
  lassign [parse_exception $command $arguments] selectors from sides
  set result {}
  foreach side $sides {
    if {$command eq "set_false_path"} {
      unset_path_exceptions [expr {$side eq "max" ? "-setup" : "-hold"}] {*}$selectors
    }
    try {
      lappend result [cover_side $command $selectors $from $side]
    } finally {
      if {$command eq "set_false_path"} { ::original_set_false_path {*}$arguments }
    }
  }
  return $result
}

proc cover_side {command selectors from side} {
  set endpoints {}
  set endpoint_pins {}
  foreach end [find_paths $selectors $side] {
    if {![kept $command $end $from]} continue
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {![dict exists $endpoints $name]} { lappend endpoint_pins $pin }
    dict set endpoints $name 1
  }

  # START POINTS
  # Each path search returns the worst path of an endpoint only, so every start point in the fan-in of
  # the covered endpoints that the exception's own start list admits is tried on its own.
  set startpoints {}
  if {[llength $endpoint_pins]} {
    set clocks [lmap object $from { expr {[string match *_Clock $object] ? [get_name $object] : [continue]} }]
    set named [lmap object $from { expr {[string match *_Clock $object] ? [continue] : [get_full_name $object]} }]
    set trial_selectors [lmap {option value} $selectors { expr {[string match *from $option] ? [continue] : [list $option $value]} }]
    set trial_selectors [concat {*}$trial_selectors]
    foreach candidate [get_fanin -to $endpoint_pins -startpoints_only] {
      set instance [$candidate instance]
      set register [expr {![get_property $candidate is_port]}]
      set start [expr {$register ? $instance : [get_ports [get_full_name $candidate]]}]
      set start_name [get_full_name $start]
      if {[dict exists $startpoints $start_name]} continue
      if {[llength $from]} {
        if {[llength $clocks] && $register} {
          set reaching [lmap clock [get_property $candidate clocks] { get_name $clock }]
          if {![llength [lmap clock $reaching { expr {$clock in $clocks ? 1 : [continue]} }]]} continue
        } elseif {![llength $clocks] && $start_name ni $named && [get_full_name $candidate] ni $named} {
          continue
        }
      }
      foreach end [find_paths [concat -from [list $start] $trial_selectors] $side 1] {
        if {[kept $command $end $from]} {
          dict set startpoints [get_full_name [get_property $end startpoint]] 1
        }
      }
    }
  }
  return [list $side [dict keys $endpoints] [dict keys $startpoints]]
}

# PINS OF ONE CASE ANALYSIS
# The constant's reach is what report_disabled_edges lists with the case set and not without it. A
# data pin counts as covered when an unconditional check arc on it is off, and as conditional when only
# arcs with a when condition are.
proc disabled_edges {} {
  with_output_to_variable text { report_disabled_edges }
  set edges {}
  foreach line [split $text "\n"] {
    if {[string match "* constant*" $line]} { dict set edges $line 1 }
  }
  return $edges
}

proc cover_case {arguments} {
  lassign $arguments value objects
  set with [disabled_edges]
  unset_case_analysis $objects
  try {
    set without [disabled_edges]
  } finally {
    ::original_set_case_analysis {*}$arguments
  }
  set covered {}
  set conditional {}
  set arcs {}
  set nets 0
  foreach line [dict keys $with] {
    if {[dict exists $without $line]} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words instance from to
    if {[string first / $instance] >= 0 || [string first / $from] >= 0} {
      incr nets
      continue
    }
    set pin [get_pins -quiet $instance/$to]
    if {$pin eq ""} { error "can't read the disabled edge: $line" }
    if {[get_property $pin direction] ne "input"} {
      dict set arcs $instance/$to 1
    } elseif {[lindex $words 3] eq "when:"} {
      dict set conditional $instance/$to 1
    } else {
      dict set covered $instance/$to 1
    }
  }
  foreach name [dict keys $covered] { dict unset conditional $name }
  return [list [dict keys $covered] [dict keys $conditional] [dict keys $arcs] $nets]
}

# REPORT
proc groups {names} {
  set counts {}
  foreach name $names { dict incr counts [group_of $name] }
  set lines {}
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] {
    lappend lines [format "      %6d  %s" $count $group]
  }
  return $lines
}

set timed {}
foreach end [find_paths {} max] { dict set timed [get_full_name [get_property $end endpoint]] 1 }

set failed 0
set summary {}
set details {}
set total 0
foreach record $records line $lines {
  lassign $record command arguments
  lassign $line number text said
  set label [format "%s line %d" [file tail $sdc] $number]
  if {$command in $refused_commands} {
    puts "exception_cover: $label: $command is not counted by this script"
    incr failed
    continue
  }
  if {$said eq ""} { set said "(no comment)" }
  if {$command eq "set_case_analysis"} {
    if {[catch {cover_case $arguments} cover]} {
      puts "exception_cover: $label: $cover"
      incr failed
      continue
    }
    lassign $cover covered conditional arcs nets
    lappend summary [format "%5d  %-5s %-17s %-4s %9d %11d  %s" $number $mode $command case [llength $covered] [llength [lindex $arguments 1]] $text]
    lappend details "$label: $text" "    comment: $said" \
      "    data pins whose checks the constant turns off: [llength $covered]" {*}[groups $covered] \
      "    data pins that lose only conditional check arcs: [llength $conditional]" {*}[groups $conditional] \
      "    cell arcs turned off: [llength $arcs], wire edges held constant: $nets"
    if {![llength $covered] && ![llength $conditional] && ![llength $arcs]} {
      puts "exception_cover: $label covers nothing in $mode"
      incr failed
    }
    continue
  }
  if {[catch {cover_paths $command $arguments} cover]} {
    puts "exception_cover: $label: $cover"
    incr failed
    continue
  }
  lappend details "$label: $text" "    comment: $said"
  foreach side_cover $cover {
    lassign $side_cover side endpoints startpoints
    set side_name [expr {$side eq "max" ? "setup" : "hold"}]
    incr total [llength $endpoints]
    lappend summary [format "%5d  %-5s %-17s %-4s %9d %11d  %s" $number $mode $command $side_name \
      [llength $endpoints] [llength $startpoints] $text]
    lappend details "    $side_name endpoints: [llength $endpoints]" {*}[groups $endpoints] \
      "    $side_name start points: [llength $startpoints]" {*}[groups $startpoints]
    if {![llength $endpoints]} {
      puts "exception_cover: $label covers no $side_name path in $mode"
      incr failed
    }
  }
}

puts "EXCEPTIONS"
puts [format "%5s  %-5s %-17s %-4s %9s %11s  %s" line mode command side endpoints startpoints text]
foreach line $summary { puts $line }
puts ""
puts "COVERAGE"
foreach line $details { puts $line }
puts ""
puts "exception_cover: [llength $records] exceptions in $sdc, $total excepted endpoints of [dict size $timed] timed endpoints in $mode"
if {$failed} {
  puts "exception_cover: $failed findings: an exception of $sdc covers nothing in $mode or could not be counted"
  exit 1
}
