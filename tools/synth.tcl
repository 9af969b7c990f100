lassign $argv platform out sdc file_list
set top voq_scheduler
set lib_dir $platform/lib/NLDM
set_thread_count 4

# LIBRARIES
# The slow LVT cells come first, since the first file sets ps and fF. The RVT sequential view is read
# only for the clock gate that the RTL instantiates, and every other RVT cell is barred below.
foreach group {SIMPLE AO OA INVBUF} date {211120 211120 211120 220122} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_${date}.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# CELLS
# Flops stay on DFFHQNx1 to x3 so that the scan swap finds an SDFH twin of the same drive. DFFHQx4 has
# no scan twin, and no scan flop has a reset or a low-active clock.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    *_ASAP7_75t_R
}

# The small AND-OR-invert cells are allowed again. One of them takes a flop's enable and reset in a
# single gate, and its inverted output suits DFFHQN, whose QN gives the true value back; the AO cells
# needed an inverter beside them. The other small cells stay barred, which keeps pins sparse.
unset_dont_use {AOI*xp*_ASAP7_75t_L OAI*xp*_ASAP7_75t_L}

# REGISTERS
# Registers keep their names and polarity so that the RTL check and the equivalence checker can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle
read_rtl -top $top {*}$files

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/1_synth_stages

# RESULTS
report_results > $out/1_synth_results.txt
report_cell_usage > $out/1_synth_cells.txt
report_estimate > $out/1_synth_estimate.txt
report_checks -path_count 20 > $out/1_synth_paths.txt
write_register_record $out/1_synth_registers.tsv
write_netlist $out/1_synth.v

# THRESHOLD SHARE
set total 0
set slvt 0
set handle [open $out/1_synth_cells.txt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_\S+|fakeregfile\S*)$} $line -> count cell]} {
        incr total $count
        if {[string match *_SL $cell]} { incr slvt $count }
    }
}
close $handle
set handle [open $out/1_synth_vt.txt w]
puts $handle [format "instances %d\nslvt %d\nslvt_pct %.2f" $total $slvt [expr {100.0 * $slvt / max($total, 1)}]]
close $handle
