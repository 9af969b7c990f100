source [file join [file dirname [info script]] settings.tcl]
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(DEF)

# The supply grid covers the cells at this scale, so it is left out unless asked for.
set grid [expr {[info exists ::env(SHOW_GRID)] && $::env(SHOW_GRID)}]
save_image -width 1600 -display_option [list Nets/Power $grid] -display_option [list Nets/Ground $grid] \
    -display_option {Misc/Instances/Names false} $::env(IMAGE)
