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
# Synthesis uses the small AND-OR-invert cells at the flops' inputs, so repair may size them too.
set USE_CELLS {AOI*xp*_ASAP7_75t_L OAI*xp*_ASAP7_75t_L}
set DESIGN_NAME voq_scheduler
set THREADS 4

# FLOORPLAN
# The outline was sized at the starting utilization of 54% when the RTL was first frozen and joined the
# specification's limits then. The core keeps its rows and sites, and the floorplan check holds the
# utilization to 54% within 1.5 points.
set CORE_UTILIZATION 54
set CORE_ROWS 408
set CORE_SITES 4076
# Height over width: the outline is twice as long west to east as it is tall.
set CORE_ASPECT_RATIO 0.5
set CORE_MARGIN 2.16
set PLACE_SITE asap7sc7p5t
set MACRO_PLACE_HALO 2.16
# The band starts this share of the core width in from the west edge, after a strip for the quantum
# table. Intake and update pipeline sit in its channels, next to the banks that they write.
set MACRO_BAND_START 0.05
# Two facing macro columns share a channel this wide, and pairs stand this far apart. The channel
# leaves 4.32 um of cells between the halos for the write registers and the first bank mux, and the
# pairs stand halo to halo. Wider channels drew map and engine logic into the band, whose wires then
# crossed the macros on M6, the only horizontal layer over them.
set MACRO_CHANNEL 8.64
set MACRO_PAIR_GAP 4.32
# Head bank above deficit bank, with this gap between them.
set MACRO_STACK_GAP 8.64
set DEFICIT_BANK_PATTERN {*deficit*}
set HEAD_BANK_PATTERN {*head*}
set ELIGIBILITY_PATTERN {*elig*}
# The west column of each pair has its pins on the east and the east column on the west, so both face
# the shared channel. Deficit banks are also turned upside down, which puts the read data pins of both
# banks of a column next to the gap between them. The eligibility macro has its pins east.
set HEAD_WEST_ORIENTATION MY
set DEFICIT_WEST_ORIENTATION R180
set HEAD_EAST_ORIENTATION R0
set DEFICIT_EAST_ORIENTATION MX
set ELIGIBILITY_ORIENTATION MY
# Highest density in percent across the band, counted with the macros, during global placement
set BAND_MAX_DENSITY 70
# Width of the strip kept free beyond the eligibility macro's pin edge during global placement
set MACRO_PIN_STRIP 4.32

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
# Core straps run on M3 and climb to M6 only where they cross an M6 strap. Straps on M5 needed a via
# stack at every rail, whose M4 pads took about four of the nine M4 tracks that the router's reserve
# leaves a gcell along each strap pair.
set PDN_M3_WIDTH 0.090
set PDN_M3_PITCH 5.4
set PDN_M5_WIDTH 0.12
# M6 is the layer that horizontal signals run short of, so its straps are narrow. M7 straps every
# 5.4 um and M5 straps every 1.08 um over the macros keep the drop low.
set PDN_M6_WIDTH 0.160
set PDN_M6_PITCH 5.4
set PDN_M7_WIDTH 0.544
set PDN_M7_PITCH 5.4
set PDN_MACRO_M5_PITCH 1.08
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
# Free sites kept right of each cell, and the share of routing capacity that the placer aims at. The
# wide AND-OR cells of the VOQ maps' word reads pack the tightest areas, which reached detailed
# routing's limit at 0.9.
set PLACE_PADDING 2
set PLACE_ROUTING_TARGET 0.8
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
# Share of each layer kept free in global routing for detailed routing
set ROUTING_LAYER_ADJUSTMENT 0.25
set HOLD_BUF_CELL BUFx2_ASAP7_75t_L
# Port hold is repaired this much beyond the SDC (ps) on global routes and in the ECO. The flow's
# reference register for the ports sat 6.6 ps from the fast corner's mean arrival, and the flow's
# extraction put the port registers' clock 2.4 ps earlier than sign-off's, so sign-off missed port
# hold by up to 6.1 ps that the flow had met.
set PORT_HOLD_MARGIN 15
set SETUP_SLACK_MARGIN 0
set HOLD_SLACK_MARGIN 0
# On global routes the repair also pads ends that meet hold narrowly, for coupling and variation that
# sign-off does not model. It padded 1,369 such ends of the r15 layout with 1,180 buffers, 855 of the
# ends scan hops. The margin just under zero leaves that out, so that the SDC's 10 ps uncertainty
# stays the only hold margin, as at the clock-tree stage.
set ROUTE_HOLD_SLACK_MARGIN -0.001
# The ECO pads the ends that meet hold by less than this (ps), for the 2 ps by which the flow's
# extraction and sign-off's parted at a deficit bank's write data pin (met by 1.6 ps in the flow,
# missed by 0.4 ps at sign-off). At 5 ps it padded 1,123 scan hops between neighbouring flops.
set ECO_HOLD_SLACK_MARGIN 3
# The ECO repairs setup to this slack (ps) at the slow corner, for the same parting. The mended RTL's
# layout met setup by 0.3 ps after an ECO to zero (run r40).
set ECO_SETUP_SLACK_MARGIN 5
