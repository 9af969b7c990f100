source [file join [file dirname [info script]] open.tcl]
open_stage 3_5_detail_place
estimate_parasitics -placement
set mode $::env(MODE)
set out $REPORTS_DIR/3_5_$mode

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out.paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $out.ends.txt
# The twenty worst registers and ports, met or not, with the share of logic, buffers and wire.
report_failing_paths -format tsv -slack_max 1000 -max_count 20 -file $out.worst.tsv
check_setup -verbose > $out.check_setup.txt
set summary [open $out.summary.txt w]
puts $summary "mode $mode"
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
close $summary
report_design_area
