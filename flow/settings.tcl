# PLATFORM
set PLATFORM_DIR $::env(PLATFORM_DIR)
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef
# The RVT cell views serve only the clock gate that the RTL instantiates.
set ADDITIONAL_LEFS [list $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef $PLATFORM_DIR/lef/fakeregfile_64x64.lef]
set LIB_DIR $PLATFORM_DIR/lib/NLDM
set LIB_FILES [list \
    $LIB_DIR/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $LIB_DIR/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $LIB_DIR/fakeregfile_64x64.lib]
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *_ASAP7_75t_R}
set DESIGN_NAME voq_scheduler
set THREADS 4

# FLOORPLAN
set CORE_UTILIZATION 54
# Height over width: the outline is twice as long west to east as it is tall.
set CORE_ASPECT_RATIO 0.5
set CORE_MARGIN 2.16
set PLACE_SITE asap7sc7p5t
set MACRO_PLACE_HALO 2.16
# The band starts this share of the core width in from the west edge, after the intake strip.
set MACRO_BAND_START 0.12
# Each macro column leaves this much room east of its pins for the pair's write drivers and read mux.
set MACRO_CHANNEL 8.64
# Head bank above deficit bank, with this gap between them.
set MACRO_STACK_GAP 4.32
set DEFICIT_BANK_PATTERN {*deficit*}
set HEAD_BANK_PATTERN {*head*}
set ELIGIBILITY_PATTERN {*elig*}
set MACRO_ORIENTATION MY

# PINS
set IO_PLACER_H M4
set IO_PLACER_V M5
set PINS_WEST {qm_* fab_* fabric_clk fabric_rst_n}
set PINS_EAST {cmd_*}
set PINS_NORTH {core_clk core_rst_n scan_*}

# TAPS
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAPCELL_DISTANCE 25

# POWER GRID
set PDN_FOLLOWPIN_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_PITCH 5.4
set PDN_M6_WIDTH 0.288
set PDN_M6_PITCH 5.4
set PDN_M7_WIDTH 0.544
set PDN_M7_PITCH 10.8
set PDN_MACRO_M5_PITCH 2.16
set PDN_MACRO_HALO 0.54
# V6 cuts at the default pitch stand 34 nm apart where the rules ask 45, so the M6 to M7 vias are spread.
set PDN_M6_M7_CUT_PITCH 0.078

# SCAN
set SCAN_CHAINS 9
set SCAN_CORE_CHAINS 8
set SCAN_FABRIC_CHAIN 8
set SCAN_FLOP_MAP {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set SCAN_ENABLE_LEAF_BUFFER BUFx4_ASAP7_75t_L
set SCAN_ENABLE_TRUNK_BUFFER BUFx12f_ASAP7_75t_L
set SCAN_ENABLE_LEAF_LOADS 32

# PLACEMENT
set PLACE_DENSITY 0.62
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set HOLD_BUF_CELL BUFx2_ASAP7_75t_L
set SETUP_SLACK_MARGIN 0
