# Synthesis with gatesyn

SYNTH := gatesyn
SYNTH_EFFORT := medium
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export SYNTH_EFFORT CLOCK_GATE_CELL SYNTH_DONT_USE

$(NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(SDC_FILES)
	@mkdir -p $(SYN_DIR)
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(SYN_DIR)/synth.log
	$(if $(SYNC_STAGE_VT),python3 scripts/sync_stage_vt.py --netlist $@ --vt $(SYNC_STAGE_VT) --expect $(SYNC_STAGE_COUNT) \
	    --report $(SYN_DIR)/sync_stages.txt)
