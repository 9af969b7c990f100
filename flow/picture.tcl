source [file join [file dirname [info script]] settings.tcl]
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(DEF)

# The supply grid covers the cells at this scale, so it is left out unless asked for. The small
# picture for the README leaves out signal and clock wires too, so that the macros and cells show.
set grid [expr {[info exists ::env(SHOW_GRID)] && $::env(SHOW_GRID)}]
set wires [expr {![info exists ::env(HIDE_WIRES)] || !$::env(HIDE_WIRES)}]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width -display_option [list Nets/Power $grid] -display_option [list Nets/Ground $grid] \
    -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
    -display_option {Misc/Instances/Names false} $::env(IMAGE)
