source [file join [file dirname [info script]] open.tcl]
open_stage 2_3_scan_swap

# SEED PLACEMENT
# A placement by wire length alone, only to give the flops places to stitch the chains by.
global_placement -density $PLACE_DENSITY

save_stage 3_1_place_seed
