# SYNTHESIS
SYNTH_RUN = gatesyn --run-record $(FLOW_DIR)/1_synth.run.json tools/synth.tcl $(PLATFORM_DIR) $(FLOW_DIR) $(SDC_FUNC) $(FLOW_DIR)/1_synth.files
SYNTH_SUMMARY = grep -h 'FLOW-040'

# LAYOUT
PNR_RUN = laypnr -exit

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level below. The scan ports are not in the RTL's logic: scan_out leaves both
# designs and scan_en is held low.
EQUIV_LIBS = $(addprefix $(abspath $(PLATFORM_DIR))/lib/NLDM/,asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fakeregfile_64x64.lib)
EQUIV_REFERENCE = gatesyn ref --top voq_scheduler --remove-port scan_out $(addprefix --lib ,$(EQUIV_LIBS))
EQUIV_JOB = sed 's|@LIBS@|$(subst $() ,$(comma) ,$(EQUIV_LIBS))|' tools/equiv.yaml
EQUIV_RUN = eqcheck --config job.yaml
EQUIV_VERDICT = grep -h 'Verdict'
comma := ,

# SIMULATION
SIM_RUN = poppy sim
