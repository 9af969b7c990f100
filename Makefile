SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
PLATFORM_DIR ?= build/platform/asap7
FLOW_HOME ?= /opt/orfs/flow
RTL ?= rtl/voq_pkg.sv $(filter-out rtl/voq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/voq_scheduler_func.sdc
FLOW_SCRIPTS := flow/settings.tcl flow/open.tcl

include tools/tools.mk tools/backend.mk

export PLATFORM_DIR FLOW_DIR

.PHONY: all platform platform-test synth floorplan place place-picture check-floorplan check-floorplan-case equiv clean bench unit-bench test signoff release gate gate-case function-ci early mutant-proofs mutant-unit mutant-miter mutant-miter-path visit-checks FORCE
all: place

# CONTENT STAMPS
# A stamp holds the hashes of its inputs and is rewritten only when they change, so a stage reruns on
# new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(2); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# PLATFORM
platform: $(PLATFORM_DIR)/DROPPED.txt

KIT_FILES = $(sort $(shell find -L $(FLOW_HOME)/platforms/asap7 -type f))

$(PLATFORM_DIR).stamp: flow/platform.py FORCE
	$(call stamp,$(FLOW_HOME),$(KIT_FILES))

$(PLATFORM_DIR)/DROPPED.txt: $(PLATFORM_DIR).stamp
	python3 flow/platform.py --source $(FLOW_HOME)/platforms/asap7 --target $(PLATFORM_DIR)

# The 128x64 macro must be gone from every view: its netlist has to fail to link, and the 64x64 one to link.
platform-test: $(PLATFORM_DIR)/DROPPED.txt
	@mkdir -p $(FLOW_DIR)/platform_test
	NETLIST=tests/cases/platform_link_64x64.v TOP=link_64x64 $(PNR_RUN) flow/link_check.tcl > $(FLOW_DIR)/platform_test/64x64.log 2>&1
	@if NETLIST=tests/cases/platform_link_128x64.v TOP=link_128x64 $(PNR_RUN) flow/link_check.tcl > $(FLOW_DIR)/platform_test/128x64.log 2>&1; then \
	    echo "fakeregfile_128x64 still links against $(PLATFORM_DIR)"; exit 1; fi
	@grep -q 'fakeregfile_128x64' $(FLOW_DIR)/platform_test/128x64.log || { echo "link failed for another reason"; exit 1; }
	@echo "platform-test: fakeregfile_128x64 fails to link, fakeregfile_64x64 links"

# SYNTHESIS
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.stamp: $(RTL) tools/synth.tcl $(SDC_FUNC) $(PLATFORM_DIR)/DROPPED.txt FORCE
	$(call stamp,$(SYNTH_RUN))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	printf '%s\n' $(RTL) > $(FLOW_DIR)/1_synth.files
	$(SYNTH_RUN) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(FLOW_DIR)/1_synth.log

# LAYOUT STAGES
# Each stage starts from the database of the one before and writes its own database and DEF.
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(2) flow/$(3).tcl $(FLOW_SCRIPTS) $(SDC_FUNC) FORCE
	$$(call stamp,$$(PNR_RUN))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@mkdir -p $(FLOW_DIR)/logs
	NETLIST=$(FLOW_DIR)/1_synth.v SDC=$(SDC_FUNC) $$(PNR_RUN) flow/$(3).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,2_1_floorplan,$(FLOW_DIR)/1_synth.v,floorplan))
$(eval $(call layout_stage,2_2_grid,$(FLOW_DIR)/2_1_floorplan.def,grid))
$(eval $(call layout_stage,2_3_scan_swap,$(FLOW_DIR)/2_2_grid.def,scan_swap))
$(eval $(call layout_stage,3_1_place,$(FLOW_DIR)/2_3_scan_swap.def,place))
$(eval $(call layout_stage,3_2_scan_stitch,$(FLOW_DIR)/3_1_place.def,scan_stitch))
$(eval $(call layout_stage,3_3_port_buffers,$(FLOW_DIR)/3_2_scan_stitch.def,port_buffers))
$(eval $(call layout_stage,3_4_repair,$(FLOW_DIR)/3_3_port_buffers.def,repair))
$(eval $(call layout_stage,3_5_detail_place,$(FLOW_DIR)/3_4_repair.def,detail_place))

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

floorplan: $(FLOW_DIR)/2_3_scan_swap.odb

# PLACEMENT REPORTS
$(FLOW_DIR)/reports/3_5_%.summary.txt: $(FLOW_DIR)/3_5_detail_place.odb flow/report.tcl constraints/voq_scheduler_%.sdc
	SDC=constraints/voq_scheduler_$*.sdc MODE=$* $(PNR_RUN) flow/report.tcl > $(FLOW_DIR)/logs/report_$*.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/report_$*.log; exit 1; }
	cat $@

place: $(FLOW_DIR)/reports/3_5_func.summary.txt $(FLOW_DIR)/reports/3_5_shift.summary.txt

# PICTURE
$(FLOW_DIR)/reports/3_5_detail_place.png: $(FLOW_DIR)/3_5_detail_place.odb flow/picture.tcl
	DEF=$(FLOW_DIR)/3_5_detail_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	    > $(FLOW_DIR)/logs/place_picture.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/place_picture.log; exit 1; }

place-picture: $(FLOW_DIR)/reports/3_5_detail_place.png

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_DIR)/3_5_detail_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	    --floorplan $(FLOW_DIR)/2_1_floorplan.def --placed $(FLOW_DIR)/3_5_detail_place.def

# The check must fail on a placed design whose chains, pins and macros break the plan.
check-floorplan-case: $(FLOW_DIR)/3_5_detail_place.odb
	@if python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	    --floorplan $(FLOW_DIR)/2_1_floorplan.def --placed tests/cases/check_floorplan_bad.def > $(FLOW_DIR)/logs/check_floorplan_case.log 2>&1; then \
	    echo "check_floorplan passed a bad placement"; exit 1; fi
	@tail -1 $(FLOW_DIR)/logs/check_floorplan_case.log

# EQUIVALENCE
# The placed netlist against the RTL, guided by the stages that synthesis wrote.
equiv: $(FLOW_DIR)/3_5_detail_place.odb
	@rm -rf $(FLOW_DIR)/equiv && mkdir -p $(FLOW_DIR)/equiv/inputs
	$(EQUIV_REFERENCE) -o $(FLOW_DIR)/equiv/inputs/reference.v $(RTL) > $(FLOW_DIR)/equiv/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\)/)/; s/ output \[8:0\] scan_out;/ wire [8:0] scan_out;/' \
	    $(FLOW_DIR)/3_5_detail_place.v > $(FLOW_DIR)/equiv/inputs/netlist.v
	cp -r $(FLOW_DIR)/1_synth_stages $(FLOW_DIR)/equiv/inputs/stages
	$(EQUIV_JOB) > $(FLOW_DIR)/equiv/job.yaml
	cd $$(realpath $(FLOW_DIR)/equiv) && $(EQUIV_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }
	$(EQUIV_VERDICT) $(FLOW_DIR)/equiv/run.log

clean:
	rm -rf $(FLOW_DIR) $(PLATFORM_DIR) $(PLATFORM_DIR).stamp

# PLACED DESIGN GATE
# CI stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin, in each mode.
gate: $(FLOW_DIR)/3_5_detail_place.odb flow/gate.tcl
	for mode in func shift; do \
	    STAGE=3_5_detail_place GATE_SDC=constraints/voq_scheduler_$$mode.sdc $(PNR_RUN) flow/gate.tcl \
	        > $(FLOW_DIR)/logs/gate_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gate_$$mode.log; exit 1; }; \
	    tail -1 $(FLOW_DIR)/logs/gate_$$mode.log; \
	done

# The gate must fail on a constraint that names a port the block does not have.
gate-case: $(FLOW_DIR)/3_5_detail_place.odb flow/gate.tcl
	@if STAGE=3_5_detail_place GATE_SDC=tests/cases/gate_unmatched.sdc $(PNR_RUN) flow/gate.tcl \
	    > $(FLOW_DIR)/logs/gate_case.log 2>&1; then echo "gate passed a constraint that matches nothing"; exit 1; fi
	@grep -q 'unmatched constraint' $(FLOW_DIR)/logs/gate_case.log || { tail -5 $(FLOW_DIR)/logs/gate_case.log; exit 1; }
	@echo "gate-case: the unmatched constraint was caught"

# TESTBENCH
bench:
	tools/run_bench.sh all

# UNIT BENCH
# Control mutant 102 stops a head return for a fresh VOQ from writing the head. No legal QM input
# reaches that at the block's pins, because the QM notifies only a VOQ that it holds empty, so the
# head-return rule is checked at the update pipeline's own ports. The unit bench must fail on the
# mutant (exit 1); a run that cannot be made (exit 2) fails the target.
unit-bench:
	tools/run_unit_bench.sh all

mutant-unit:
	@tools/run_unit_bench.sh --patch tests/cases/mutant_102.patch all; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "unit bench gave exit $$status on mutant 102, not 1"; exit 1; fi
	@echo "mutant-unit: the unit bench fails on mutant 102, as required"

# VISIT GATING
# A checker bound into the block compares every visit with the VOQ maps, the eligibility macro and the
# last head written. It must pass on the RTL and fail (exit 1) on a patch that breaks the gating.
visit-checks:
	tools/run_visit_checks.sh
	@tools/run_visit_checks.sh --patch tests/cases/visit_gate_empty_pending.patch; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "visit checks gave exit $$status on the broken gating, not 1"; exit 1; fi
	@echo "visit-checks: the checks fail on the broken gating, as required"

# MUTANT PROOFS
# A mutant that no bench run can reach is proved equal to the RTL over its own module, whose outputs
# are all that the block sees of it. The same proof must come out not equivalent (exit 1) on a mutant
# that the bench catches.
MUTANT_ENGINE_SCOPE = --top voq_class_engine --clock clk --reset reset=1 --reset reset_n_pin=0

mutant-proofs: $(PLATFORM_DIR)/DROPPED.txt
	tools/mutant_proof.sh --patch tests/cases/mutant_25.patch --param CLASS=5 $(MUTANT_ENGINE_SCOPE)
	@tools/mutant_proof.sh --patch tests/cases/mutant_0.patch --param CLASS=2 $(MUTANT_ENGINE_SCOPE); status=$$?; \
	    if [ $$status -ne 1 ]; then echo "mutant proof gave exit $$status on a caught mutant, not 1"; exit 1; fi

# MUTANT MITER
# Mutant 16 leaves one credit FIFO entry uncleared in a fabric reset. The equivalence checker pairs
# registers and cannot follow that, so the mutant is proved by model checking in three parts, under
# the interface's rule on clocks and resets (run r21):
# 1. the RTL's credit synchronizer hands a core that can take a credit entry 7 only once it has been
#    written since the last flush, for any pops;
# 2. given part 1, the synchronizers of the RTL and of the mutant agree on every output for the same
#    pops, and on the credit's data wherever a core can take it (k-induction, with the lemmas that
#    make it inductive);
# 3. the intake's outputs do not depend on the credit's data anywhere else.
# A cover run shows that a core does take entry 7 after the rule's power-up, so that part 1 does not
# hold only because its condition never arises. Each part must also fail once on a bad input: the
# cover with a search too short, part 1 without the reset rule, part 2 on mutant 1 (which the bench
# catches), and part 3 with the data left untied. Part 1 asked of every entry fails under the rule: the
# synchronizer alone can hand the core an entry that a flush has just cleared. That is checked too,
# beside the intake's hold of the FIFO for 32 core edges after the core last saw a fabric reset, which
# keeps the block from taking such an entry in the trace (specification, section Known weaknesses).
MUTANT_SYNC_RTL = --rtl rtl/voq_skid_buffer.sv --rtl rtl/voq_sync.sv --rtl rtl/voq_credit_sync.sv
MUTANT_ENTRY_SCOPE = --patch none --name credit_fifo_entry --miter tests/cases/credit_fifo_entry_check.sv \
    --environment tests/cases/reset_environment.v --harness tests/cases/credit_sync_proof.sv \
    --top credit_fifo_entry_check $(MUTANT_SYNC_RTL)
MUTANT_SYNC_SCOPE = --miter tests/cases/credit_sync_miter.sv --environment tests/cases/reset_environment.v \
    --harness tests/cases/credit_sync_proof.sv --top credit_sync_miter --engine induction $(MUTANT_SYNC_RTL)
MUTANT_INTAKE_SCOPE = --patch none --name intake_credit_data --miter tests/cases/intake_credit_data_miter.sv \
    --harness tests/cases/intake_proof.sv --top intake_credit_data_miter \
    --rtl rtl/voq_skid_buffer.sv --rtl rtl/voq_intake.sv
MUTANT_HOLD_SCOPE = --patch none --name intake_hold --miter tests/cases/intake_hold_check.sv \
    --harness tests/cases/intake_proof.sv --top intake_hold_check --rtl rtl/voq_skid_buffer.sv --rtl rtl/voq_intake.sv
must_fail = status=$$?; if [ $$status -ne 1 ]; then echo "mutant miter gave exit $$status on $(1), not 1"; exit 1; fi

mutant-miter:
	scripts/mutant_miter.sh $(MUTANT_ENTRY_SCOPE)
	scripts/mutant_miter.sh $(MUTANT_ENTRY_SCOPE) --define COVER_TAKE --engine cover --depth 60
	@scripts/mutant_miter.sh $(MUTANT_ENTRY_SCOPE) --define COVER_TAKE --engine cover --depth 12; \
	    $(call must_fail,a search too short to reach a take)
	@scripts/mutant_miter.sh $(MUTANT_ENTRY_SCOPE) --define FREE_RESETS; $(call must_fail,free resets)
	@scripts/mutant_miter.sh $(MUTANT_ENTRY_SCOPE) --define EVERY_ENTRY; $(call must_fail,every entry)
	scripts/mutant_miter.sh --patch tests/cases/mutant_16.patch $(MUTANT_SYNC_SCOPE)
	@scripts/mutant_miter.sh --patch tests/cases/mutant_1.patch $(MUTANT_SYNC_SCOPE); $(call must_fail,a caught mutant)
	scripts/mutant_miter.sh $(MUTANT_INTAKE_SCOPE)
	@scripts/mutant_miter.sh $(MUTANT_INTAKE_SCOPE) --define DATA_UNTIED; $(call must_fail,untied data)
	scripts/mutant_miter.sh $(MUTANT_HOLD_SCOPE)
	@scripts/mutant_miter.sh $(MUTANT_HOLD_SCOPE) --define HOLD_33; $(call must_fail,a hold of 33 edges)

# The whole credit path of the RTL against that of mutant 16 in one miter (run r20): a difference once
# the reset rule is dropped (about 25 minutes), and on mutant 1. Under the rule this form had no
# answer after 80 minutes, which the three parts above replace.
MUTANT_CREDIT_SCOPE = --miter tests/cases/credit_path_miter.sv --environment tests/cases/reset_environment.v \
    --harness tests/cases/credit_path_proof.sv --top credit_path_miter \
    --rtl rtl/voq_skid_buffer.sv --rtl rtl/voq_sync.sv --rtl rtl/voq_credit_sync.sv --rtl rtl/voq_intake.sv

mutant-miter-path:
	@scripts/mutant_miter.sh --patch tests/cases/mutant_1.patch $(MUTANT_CREDIT_SCOPE); $(call must_fail,a caught mutant)
	@scripts/mutant_miter.sh --patch tests/cases/mutant_16.patch $(MUTANT_CREDIT_SCOPE) --define FREE_RESETS; \
	    $(call must_fail,free resets)

# SIGN-OFF
SIGNOFF_CONFIG := signoff/voq_scheduler.toml
SIGNOFF_DIR := build/signoff

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci-function

early: $(FLOW_DIR)/3_5_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_5_detail_place.def --out $(SIGNOFF_DIR)/ci-early

# CI: function on the RTL, the flow through placement with its gate and floorplan check, equivalence
# of the placed netlist with the RTL, and the sign-off command's early constraint check.
test: platform-test function-ci unit-bench place gate gate-case check-floorplan check-floorplan-case equiv early

# Full rebuild to GDS, the hand-off views and their check, the own checks and the sign-off command.
# The IR feed points follow the final layout's M7 straps, so they are written again first. A release is
# the same run with the sign-off command's release bars, which compares the committed views with the
# ones built here.
signoff release: platform-test place gate check-floorplan equiv gds handoff checks-backend check-views mutant-proofs mutant-unit visit-checks mutant-miter
	python3 scripts/power_sources.py --def $(FLOW_DIR)/6_final.def --output signoff/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) -j 8 $(if $(filter release,$@),--release) --out $(SIGNOFF_DIR)/$@

include flow/backend.mk
