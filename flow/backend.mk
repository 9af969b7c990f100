# INPUTS
export PLACED := 3_5_detail_place
BACKEND_SCRIPTS := scripts/open_design.tcl flow/settings.tcl constraints/voq_scheduler_shift.sdc
export SHIFT_SDC := constraints/voq_scheduler_shift.sdc
HANDOFF_DIR ?= build/handoff
CHECK_DIR ?= $(FLOW_DIR)/checks
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef)

# LIMITS
# The clock tree is bounded by the same limit that the port registers are held to around their
# clock's mean arrival.
PORT_SKEW_LIMIT := 30
SLVT_LIMIT_PCT := 28

.PHONY: cts route eco finish gds picture handoff views report-hold-buffers report-clock-tree check-exceptions check-scan check-xprop check-vt check-port-skew check-utilization checks-backend backend-cases check-views check-views-case

# LAYOUT STAGES AFTER PLACEMENT
# $(1) stage, $(2) inputs by content, $(3) script. Each stage reads the database of the one before.
define backend_stage
$(FLOW_DIR)/$(1).stamp: $(2) $(3) $(BACKEND_SCRIPTS) $(SDC_FUNC) FORCE
	$$(call stamp,$$(PNR_RUN) $(CTS_ARGS))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@mkdir -p $(FLOW_DIR)/logs
	SDC=$(SDC_FUNC) $$(PNR_TIMED) $(3) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/$(1).log
endef

$(eval $(call backend_stage,4_cts,$(FLOW_DIR)/$(PLACED).def,flow/cts.tcl))

# The route stage draws its congestion picture whether or not global routing ends in overflow.
$(FLOW_DIR)/5_2_route.stamp: $(FLOW_DIR)/4_cts.def flow/route.tcl tools/route_figures.tcl $(BACKEND_SCRIPTS) $(SDC_FUNC) FORCE
	$(call stamp,$(PNR_RUN))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.stamp
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $(FLOW_DIR)/reports/5_1_congestion.rpt
	SDC=$(SDC_FUNC) $(PNR_TIMED) flow/route.tcl > $(FLOW_DIR)/logs/5_2_route.log 2>&1; status=$$?; \
	    klayout -zz -r flow/picture_congestion.py -rd def_file=$(FLOW_DIR)/4_cts.def \
	        -rd report=$(FLOW_DIR)/reports/5_1_congestion.rpt -rd image=$(FLOW_DIR)/reports/5_1_congestion.png \
	        -rd lef_files=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef > $(FLOW_DIR)/logs/5_1_congestion_picture.log 2>&1; \
	    tail -1 $(FLOW_DIR)/logs/5_1_congestion_picture.log; \
	    if [ $$status -ne 0 ]; then tail -30 $(FLOW_DIR)/logs/5_2_route.log; exit 1; fi
	@tail -1 $(FLOW_DIR)/logs/5_2_route.log

# The ECO reads sign-off's parasitics where ECO_SPEF_DIR names their folder, else the route stage's.
export ECO_SPEF_DIR ?=
$(eval $(call backend_stage,5_3_eco,$(FLOW_DIR)/5_2_route.def $(FLOW_DIR)/5_2_route.spef $(wildcard $(ECO_SPEF_DIR)/*.spef),flow/eco.tcl))
$(eval $(call backend_stage,6_final,$(FLOW_DIR)/5_3_eco.def,flow/finish.tcl))

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb ;
$(FLOW_DIR)/5_2_route.def $(FLOW_DIR)/5_2_route.spef: $(FLOW_DIR)/5_2_route.odb ;
$(FLOW_DIR)/5_3_eco.def: $(FLOW_DIR)/5_3_eco.odb ;
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb ;

cts: $(FLOW_DIR)/4_cts.odb
	@cat $(FLOW_DIR)/reports/4_cts_timing.rpt

route: $(FLOW_DIR)/5_2_route.odb
	@cat $(FLOW_DIR)/reports/5_2_route.rpt
	@$(ROUTE_OVERFLOW) $(FLOW_DIR)/logs/5_2_route.log
	@$(ROUTE_VIOLATIONS) $(FLOW_DIR)/logs/5_2_route.log | tail -1

eco: $(FLOW_DIR)/5_3_eco.odb
	@cat $(FLOW_DIR)/reports/5_3_eco.rpt

finish: $(FLOW_DIR)/6_final.odb
	@cat $(FLOW_DIR)/reports/6_final.txt

# GDS
$(FLOW_DIR)/6_final_gds.stamp: $(FLOW_DIR)/6_final.def flow/gds.py $(PLATFORM_DIR)/DROPPED.txt FORCE
	$(call stamp,klayout)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final_gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd out_file=$@ -rd top=voq_scheduler \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(KLAYOUT_LEFS)" \
	    -rd cell_gds_files="$(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds)" \
	    -rd allow_empty='fakeregfile_.*' > $(FLOW_DIR)/logs/6_final_gds.log 2>&1 || { cat $(FLOW_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/6_final_gds.log

gds: $(FLOW_DIR)/6_final.gds

# PICTURES
$(FLOW_DIR)/layout_picture.stamp: $(FLOW_DIR)/6_final.def flow/picture.tcl FORCE
	$(call stamp,openroad)

$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/layout_picture.stamp
	DEF=$(FLOW_DIR)/6_final.def IMAGE=$(abspath $@) $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/logs/layout_picture.log 2>&1

# The small picture for the README shows the cells and macros without wires.
$(FLOW_DIR)/reports/layout_small.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	DEF=$(FLOW_DIR)/6_final.def IMAGE=$(abspath $@) HIDE_WIRES=1 WIDTH=900 $(PICTURE_RUN) flow/picture.tcl \
	    > $(FLOW_DIR)/logs/layout_small_picture.log 2>&1

# The units picture colours registers by their names and gates by their neighbours, on the routed DEF.
$(FLOW_DIR)/reports/layout_units.png: $(FLOW_DIR)/6_final.odb flow/picture_units.py
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	klayout -zz -r flow/picture_units.py -rd def_file=$(FLOW_DIR)/6_final.def -rd image=$(abspath $@) \
	    -rd lef_files="$(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef)" \
	    > $(FLOW_DIR)/logs/layout_units_picture.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/layout_units_picture.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/layout_units_picture.log

picture: $(FLOW_DIR)/reports/layout.png $(FLOW_DIR)/reports/layout_small.png $(FLOW_DIR)/reports/layout_units.png

# HAND-OFF VIEWS
# One session a corner, so that no view mixes corners. The SS session also writes the abstract and the
# pin order.
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/voq_scheduler_$(corner).lib)
HANDOFF_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/voq_scheduler_func_$(corner).sdc $(HANDOFF_DIR)/voq_scheduler_shift_$(corner).sdc)
VIEW_NOTE := Generated by make handoff (flow/handoff.tcl) from the routed database 6_final.odb.

$(HANDOFF_DIR)/handoff_%.stamp: $(FLOW_DIR)/6_final.def flow/handoff.tcl flow/handoff_sdc.tcl flow/settings.tcl $(SDC_FUNC) $(SHIFT_SDC) FORCE
	$(call stamp,$(PNR_RUN))

# The committed views get the note as their first line here, in place of the tool's own, so that
# built and committed copies compare byte for byte.
$(HANDOFF_DIR)/voq_scheduler_%.lib: $(HANDOFF_DIR)/handoff_%.stamp
	@mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	SDC=$(SDC_FUNC) SHIFT_SDC=$(SHIFT_SDC) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$* $(PNR_TIMED) flow/handoff.tcl > $(FLOW_DIR)/logs/handoff_$*.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/handoff_$*.log; exit 1; }
	sed -i -e '1i /* $(VIEW_NOTE) */' -e '1{/$(VIEW_TOOL_LINE)/d}' $@
	$(if $(filter SS,$*),sed -i -e '1i # $(VIEW_NOTE)' -e '1{/$(VIEW_TOOL_LINE)/d}' $(HANDOFF_DIR)/voq_scheduler.lef $(HANDOFF_DIR)/voq_scheduler_pins.txt)

$(HANDOFF_DIR)/voq_scheduler.lef $(HANDOFF_DIR)/voq_scheduler_pins.txt $(HANDOFF_DIR)/voq_scheduler_SS.spef: $(HANDOFF_DIR)/voq_scheduler_SS.lib ;

# Each corner's session also writes both modes' hand-off SDC, with the port budgets counted from the
# register clock pin that the block's constraints chose at that corner.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_DIR)/voq_scheduler_func_$(corner).sdc $(HANDOFF_DIR)/voq_scheduler_shift_$(corner).sdc: $(HANDOFF_DIR)/voq_scheduler_$(corner).lib ;))

.PRECIOUS: $(HANDOFF_DIR)/handoff_%.stamp

handoff: $(HANDOFF_LIBS) $(HANDOFF_SDC) $(FLOW_DIR)/6_final.gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/voq_scheduler.v
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/voq_scheduler.gds
	ls -l $(HANDOFF_DIR)

# COMMITTED VIEWS
# The small views that integration reads are kept in views/, and sign-off proves them equal to the
# ones just built.
VIEWS := voq_scheduler.lef voq_scheduler_SS.lib voq_scheduler_TT.lib voq_scheduler_FF.lib voq_scheduler_pins.txt

views: $(addprefix $(HANDOFF_DIR)/,$(VIEWS))
	@mkdir -p views
	cp $^ views/

# OWN CHECKS
CELL_MODELS := $(CHECK_DIR)/cells.v
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --output $@

check-scan: $(FLOW_DIR)/6_final.v $(CELL_MODELS)
	tools/scan_shift.sh $(FLOW_DIR)/6_final.v $(CELL_MODELS) $(CHECK_DIR)/scan

check-xprop: $(FLOW_DIR)/6_final.v $(CELL_MODELS)
	tools/xprop.sh $(FLOW_DIR)/6_final.v $(CELL_MODELS) $(CHECK_DIR)/xprop

check-vt: $(FLOW_DIR)/6_final.v
	python3 scripts/check_vt.py --netlist $(FLOW_DIR)/6_final.v --max-pct $(SLVT_LIMIT_PCT)

check-port-skew: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(CHECK_DIR)
	SDC=$(SDC_FUNC) DATABASE=$(FLOW_DIR)/6_final.odb SKEW_LIMIT=$(PORT_SKEW_LIMIT) $(PNR_RUN) scripts/port_skew.tcl \
	    > $(CHECK_DIR)/port_skew.log 2>&1; status=$$?; grep -A40 '^PORT REGISTERS' $(CHECK_DIR)/port_skew.log; exit $$status

check-utilization: $(FLOW_DIR)/6_final.def
	python3 scripts/check_utilization.py --platform $(PLATFORM_DIR) \
	    --floorplan $(FLOW_DIR)/2_1_floorplan.def --final $(FLOW_DIR)/6_final.def

# What each exception and case analysis covers on the routed block, for the run record. It fails on one
# that covers nothing in its mode.
check-exceptions: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(CHECK_DIR)
	for mode in func shift; do \
	    DATABASE=$(FLOW_DIR)/6_final.odb SDC=constraints/voq_scheduler_$$mode.sdc MODE=$$mode $(PNR_RUN) scripts/exception_cover.tcl \
	        > $(CHECK_DIR)/exception_cover_$$mode.log 2>&1 || { tail -5 $(CHECK_DIR)/exception_cover_$$mode.log; exit 1; }; \
	    tail -1 $(CHECK_DIR)/exception_cover_$$mode.log; \
	done

# Where the clock-tree stage and the repair on global routes put their hold buffers, and the hold
# slack of their ends with and without them, for the run record. The second report leaves the tree
# stage's buffers in place.
report-hold-buffers: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/5_1_grt.odb
	@mkdir -p $(CHECK_DIR)
	SDC=$(SDC_FUNC) DATABASE=$(FLOW_DIR)/4_cts.odb HOLD_BUFFER_PATTERN='hold*' REPORT=$(CHECK_DIR)/hold_buffers.txt \
	    $(PNR_RUN) scripts/hold_buffers.tcl > $(CHECK_DIR)/hold_buffers.log 2>&1 || { tail -5 $(CHECK_DIR)/hold_buffers.log; exit 1; }
	@tail -1 $(CHECK_DIR)/hold_buffers.log
	python3 scripts/hold_buffers_summary.py $(CHECK_DIR)/hold_buffers.txt
	sed -n 's/^ *- \(hold[0-9]*\) .*/\1/p' $(FLOW_DIR)/4_cts.def > $(CHECK_DIR)/hold_buffers_tree.names
	SDC=$(SDC_FUNC) DATABASE=$(FLOW_DIR)/5_1_grt.odb HOLD_BUFFER_PATTERN='hold*' HOLD_BUFFER_EARLIER=$(CHECK_DIR)/hold_buffers_tree.names \
	    REPORT=$(CHECK_DIR)/hold_buffers_route.txt $(PNR_RUN) scripts/hold_buffers.tcl > $(CHECK_DIR)/hold_buffers_route.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/hold_buffers_route.log; exit 1; }
	@tail -1 $(CHECK_DIR)/hold_buffers_route.log
	python3 scripts/hold_buffers_summary.py $(CHECK_DIR)/hold_buffers_route.txt

# Insertion delay and skew of each clock on the routed block, one session a corner. It fails on a clock
# that reaches no register and on a register that no clock reaches.
CLOCK_TREE_CORNERS := SS FF
report-clock-tree: $(FLOW_DIR)/6_final.odb scripts/clock_tree_report.tcl $(SDC_FUNC)
	@mkdir -p $(CHECK_DIR)
	@for corner in $(CLOCK_TREE_CORNERS); do \
	    SDC=$(SDC_FUNC) DATABASE=$(FLOW_DIR)/6_final.odb CORNER=$$corner $(PNR_RUN) scripts/clock_tree_report.tcl \
	        > $(CHECK_DIR)/clock_tree_$$corner.log 2>&1; status=$$?; \
	    sed -n '/^CLOCK TREE/,$$p' $(CHECK_DIR)/clock_tree_$$corner.log; \
	    if [ $$status -ne 0 ]; then grep '^clock_tree_report:' $(CHECK_DIR)/clock_tree_$$corner.log || tail -20 $(CHECK_DIR)/clock_tree_$$corner.log; exit 1; fi; \
	done

checks-backend: check-scan check-xprop check-vt check-port-skew check-utilization check-exceptions report-clock-tree

# HAND-OFF VIEW CHECK
# The SS model in a wrapper under the chip's side of each port budget, against flat timing of the
# routed block. The model gives one early and one late insertion delay a clock where flat timing counts
# each budget from the mean arrival, and its tree carries no derate. The tolerance covers the spread
# of core_clk's tree (22 ps at SS in run r15, 31 ps in r13), 5% of its insertion delay and a few ps
# for the driving cell. Run r15 differs by 41.6 ps at most.
VIEW_TOLERANCE := 60

$(CHECK_DIR)/views_flat.txt: $(FLOW_DIR)/6_final.odb $(HANDOFF_DIR)/voq_scheduler_SS.spef scripts/check_views.tcl $(SDC_FUNC)
	@mkdir -p $(CHECK_DIR)
	STEP=flat DATABASE=$(FLOW_DIR)/6_final.odb SDC=$(SDC_FUNC) SPEF=$(HANDOFF_DIR)/voq_scheduler_SS.spef SLACKS=$@ \
	    $(PNR_RUN) scripts/check_views.tcl > $(CHECK_DIR)/views_flat.log 2>&1 || { tail -20 $(CHECK_DIR)/views_flat.log; exit 1; }

VIEW_CHECK = STEP=wrapper SDC=$(SDC_FUNC) LEF=$(HANDOFF_DIR)/voq_scheduler.lef PINS=$(HANDOFF_DIR)/voq_scheduler_pins.txt \
    SLACKS=$(CHECK_DIR)/views_flat.txt TOLERANCE=$(VIEW_TOLERANCE) $(PNR_RUN) scripts/check_views.tcl
VIEW_INPUTS := $(CHECK_DIR)/views_flat.txt $(HANDOFF_DIR)/voq_scheduler.lef $(HANDOFF_DIR)/voq_scheduler_pins.txt

check-views: $(VIEW_INPUTS) $(HANDOFF_DIR)/voq_scheduler_SS.lib
	LIBERTY=$(HANDOFF_DIR)/voq_scheduler_SS.lib WORK=$(CHECK_DIR)/views $(VIEW_CHECK) > $(CHECK_DIR)/views.log 2>&1; status=$$?; \
	    grep -q '^PORT SLACKS' $(CHECK_DIR)/views.log || tail -20 $(CHECK_DIR)/views.log; \
	    sed -n '/^PORT SLACKS/,$$p' $(CHECK_DIR)/views.log; exit $$status

# OWN CHECKS ON BAD INPUTS
# Each check must fail on its own bad case in tests/cases.
backend-cases: $(CELL_MODELS) $(FLOW_DIR)/$(PLACED).odb
	@! tools/scan_shift.sh tests/cases/scan_shift_stopped_clock.v $(CELL_MODELS) $(CHECK_DIR)/cases/scan > $(CHECK_DIR)/cases_scan.log 2>&1
	@! tools/xprop.sh tests/cases/xprop_unreset_output.v $(CELL_MODELS) $(CHECK_DIR)/cases/xprop > $(CHECK_DIR)/cases_xprop.log 2>&1
	@! python3 scripts/check_vt.py --netlist tests/cases/check_vt_slvt_heavy.v --max-pct $(SLVT_LIMIT_PCT) > $(CHECK_DIR)/cases_vt.log 2>&1
	@! DATABASE=tests/cases/port_skew_late_clock.v SDC=tests/cases/port_skew_late_clock.sdc SKEW_LIMIT=$(PORT_SKEW_LIMIT) \
	    $(PNR_RUN) scripts/port_skew.tcl > $(CHECK_DIR)/cases_port_skew.log 2>&1
	@! python3 scripts/check_utilization.py --platform $(PLATFORM_DIR) --floorplan tests/cases/check_utilization_floorplan.def \
	    --final tests/cases/check_utilization_unfilled.def > $(CHECK_DIR)/cases_utilization.log 2>&1
	@! DATABASE=$(FLOW_DIR)/$(PLACED).odb SDC=tests/cases/exception_cover_unmatched.sdc MODE=func \
	    $(PNR_RUN) scripts/exception_cover.tcl > $(CHECK_DIR)/cases_exception_cover.log 2>&1
	@! DATABASE=tests/cases/clock_tree_unclocked.v SDC=tests/cases/clock_tree_unclocked.sdc CORNER=SS \
	    $(PNR_RUN) scripts/clock_tree_report.tcl > $(CHECK_DIR)/cases_clock_tree.log 2>&1
	@grep -h 'scan shift:\|xprop:\|check_vt:\|port_skew: a\|check_utilization:\|exception_cover:\|clock_tree_report: [0-9]' $(CHECK_DIR)/cases_*.log

# The view check must fail on the FF model read in place of the SS one. Its bad input is a view of the
# routed block, so this case needs the hand-off views.
check-views-case: $(VIEW_INPUTS) $(HANDOFF_DIR)/voq_scheduler_FF.lib
	@if LIBERTY=$(HANDOFF_DIR)/voq_scheduler_FF.lib WORK=$(CHECK_DIR)/cases/views $(VIEW_CHECK) > $(CHECK_DIR)/cases_views.log 2>&1; then \
	    echo "check_views passed the FF model as the SS one"; exit 1; fi
	@grep -q 'ps in the model, .* ps flat' $(CHECK_DIR)/cases_views.log || { tail -20 $(CHECK_DIR)/cases_views.log; exit 1; }
	@sed -n '/^PORT SLACKS/,$$p' $(CHECK_DIR)/cases_views.log
	@echo "check-views-case: the FF model read as the SS one was caught"
