source [file join [file dirname [info script]] open.tcl]

# The placed block must be fully constrained, its macros legal and every supply pin tied. Each
# finding is counted and the session ends with an error when any is found, so that CI stops here.
set stage $::env(STAGE)
set findings 0

# CONSTRAINTS
# A constraint that names nothing leaves a warning while the SDC is read, so the SDC is read again
# here with the log caught and each such warning counted.
read_db $FLOW_DIR/$stage.odb
source $PLATFORM_DIR/setRC.tcl
set sdc $::env(GATE_SDC)
set log [file join $REPORTS_DIR gate_[file rootname [file tail $sdc]].log]
log_begin $log
read_sdc $sdc
log_end
set handle [open $log]
foreach line [split [read $handle] "\n"] {
    if {[regexp {STA-[0-9]+} $line] && [regexp -nocase {not found|no match|matches nothing} $line]} {
        puts "unmatched constraint in $sdc: $line"
        incr findings
    }
}
close $handle

estimate_parasitics -placement
set report [file join $REPORTS_DIR gate_[file rootname [file tail $sdc]].check_setup.txt]
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
    puts "check_setup found problems with $sdc:"
    puts $text
    incr findings
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "macro $name is not fixed ([$inst getPlacementStatus])"
        incr findings
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro $name lies outside the core"
        incr findings
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        puts "macro $name is off the manufacturing grid"
        incr findings
    }
    # Rotated by 90 degrees, a macro would turn its M4 supply rails across the M5 straps' direction.
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        puts "macro $name has orientation [$inst getOrient], which turns it by 90 degrees"
        incr findings
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} { continue }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "macros [$first getName] and [$second getName] overlap"
            incr findings
        }
    }
}
if {[llength $macros] != 9} {
    puts "expected nine macros, found [llength $macros]"
    incr findings
}

# SUPPLIES
# Every supply pin of every instance, macros and taps included, must sit on a supply net.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$loose < 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            incr loose
        }
    }
}
if {$loose > 0} {
    puts "$loose supply pins are unconnected"
    incr findings
}
check_power_grid -net VDD
check_power_grid -net VSS

puts "gate: $findings findings on $stage"
if {$findings > 0} { exit 1 }
