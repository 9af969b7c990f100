source [file join [file dirname [info script]] open.tcl]
open_stage 2_1_floorplan

# TAPS
# The rows are cut around each macro by its halo, which keeps cells off the macro's edges.
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins. M8 and M9 belong to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $PDN_FOLLOWPIN_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_FOLLOWPIN_WIDTH -followpins
add_pdn_stripe -grid core -layer M3 -width $PDN_M3_WIDTH -spacing 0.072 -pitch $PDN_M3_PITCH -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing 0.096 -pitch $PDN_M6_PITCH -offset 1.08
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing 0.128 -pitch $PDN_M7_PITCH -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $PDN_M6_M7_CUT_PITCH $PDN_M6_M7_CUT_PITCH]

# MACRO GRID
# The macros bring their supplies on horizontal M4 rails. M5 straps cross every rail, and the core's
# M6 straps pass over them. The core straps stop close to the macro, inside the row halo, so that the
# last rail beside each macro still reaches an M5 strap.
define_pdn_grid -name macros -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $PDN_MACRO_HALO
add_pdn_stripe -grid macros -layer M5 -width $PDN_M5_WIDTH -spacing 0.072 -pitch $PDN_MACRO_M5_PITCH -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_2_grid
