source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
foreach lib $LIB_FILES { read_liberty $lib }

set FLOW_DIR $::env(FLOW_DIR)
set REPORTS_DIR $FLOW_DIR/reports
file mkdir $REPORTS_DIR

proc open_stage {previous} {
    read_db $::FLOW_DIR/$previous.odb
    read_sdc $::env(SDC)
    source $::PLATFORM_DIR/setRC.tcl
    set_dont_use $::DONT_USE_CELLS
    unset_dont_use $::USE_CELLS
    set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

proc save_stage {name} {
    write_db $::FLOW_DIR/$name.odb
    write_def $::FLOW_DIR/$name.def
}
