# Equivalence with eqcheck

EQUIV := eqcheck
EQ_NETLIST ?= $(PNR_DIR)/3_2_global.v
EQ_DIR := build/eqcheck
EQ_LIBS := $(foreach vt,$(VT_LIST),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
           $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Prove the last netlist of the CI flow equal to the RTL, with scan held off and its outputs removed
equivalence: $(EQ_NETLIST) $(NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net $(EQ_DIR)/lib
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) -f $(RTL_LIST) $(addprefix --blackbox ,$(MACROS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/$(DESIGN).v
	tclsh tools/eqcheck_netlist.tcl $(EQ_NETLIST) $(EQ_DIR)/net/$(DESIGN).v
	cp -r $(SYN_DIR)/hints $(EQ_DIR)/hints
	tclsh tools/eqcheck_job.tcl > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIV) --config job.yaml 2>&1 | tee run.log | tail -20
