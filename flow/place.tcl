source [file join [file dirname [info script]] open.tcl]
open_stage 2_3_scan_swap

# BAND DENSITY
# Across the macro band, horizontal wires find M6 alone over the macros. While cells are spread, the
# band is held to a lower density, so that logic not tied to the banks goes east of it. Taps under the
# band stay where they are, so the blockage is taken away again before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_lx 1e30
set band_ux -1e30
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band_lx [expr {min($band_lx, double([$box xMin]) / $dbu - $MACRO_PLACE_HALO)}]
  set band_ux [expr {max($band_ux, double([$box xMax]) / $dbu + $MACRO_PLACE_HALO)}]
}
# The eligibility macro's pins face the class engines, so the band reaches one channel past it.
set band_ux [expr {$band_ux + $MACRO_CHANNEL}]
set core [$block getCoreArea]
set band [create_blockage -region [list $band_lx [expr {double([$core yMin]) / $dbu}] $band_ux \
  [expr {double([$core yMax]) / $dbu}]] -max_density $BAND_MAX_DENSITY]

# PIN ACCESS
# The eligibility macro brings 210 pins out on its east edge. A strip beyond its halo is kept free
# while cells are spread, so that the router can fan the pins out.
set pin_strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $ELIGIBILITY_PATTERN [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {double([$box xMax]) / $dbu + $MACRO_PLACE_HALO}]
  lappend pin_strips [create_blockage -region [list $x [expr {double([$box yMin]) / $dbu}] \
    [expr {$x + $MACRO_PIN_STRIP}] [expr {double([$box yMax]) / $dbu}]]]
}

# GLOBAL PLACEMENT
# The placer judges congestion from global routes, so it gets the capacity that the router will have
# and aims below it. Free sites beside each cell leave room for pin access. The scan chains and the
# scan_en tree are built on this placement in the next stage, so the placer's own repair must not
# buffer scan_en now.
set_placement_padding -global -right $PLACE_PADDING
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -routability_target_rc_metric $PLACE_ROUTING_TARGET -density $PLACE_DENSITY
unset_dont_touch [get_nets scan_en]
odb::dbBlockage_destroy $band
foreach strip $pin_strips { odb::dbBlockage_destroy $strip }

save_stage 3_1_place
