source [file join [file dirname [info script]] settings.tcl]
read_lef $TECH_LEF
foreach lef [glob $PLATFORM_DIR/lef/*.lef] {
    if {$lef ne $TECH_LEF} { read_lef $lef }
}
foreach lib [glob $LIB_DIR/*.lib $LIB_DIR/*.lib.gz] {
    if {[string match *_SS_* $lib] || ![string match asap7sc7p5t* [file tail $lib]]} { read_liberty $lib }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
