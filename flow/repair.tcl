source [file join [file dirname [info script]] open.tcl]
open_stage 3_3_port_buffers
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN

save_stage 3_4_repair
