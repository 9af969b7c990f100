source [file join [file dirname [info script]] open.tcl]
open_stage 3_2_scan_stitch

# PORT BUFFERS
# Every switching port gets its own buffer, so the pins see one known cell.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

save_stage 3_3_port_buffers
