source [file join [file dirname [info script]] open.tcl]
open_stage 3_4_repair

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_5_detail_place

# Taps carry no logic, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells $TAP_CELL_NAME $FLOW_DIR/3_5_detail_place.v
