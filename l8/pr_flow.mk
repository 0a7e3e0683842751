# Flow settings of the recovered derivative

# Clock tree from SLVT buffers, priced on M5, in clusters of 30 sinks within 50 um
# The tree builder took RVT buffers for release 2.0's derivative, with 287 ps of insertion at the slow corner. The
# planned tree inserts 187 to 211 ps there, near the seven-lane slice's 190 ps, with 507 buffers in place of 711.
L8PR_CTS_VARS := CTS_BUFFERS='BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
    CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_SL CTS_CLUSTER_SIZE=30 CTS_CLUSTER_DIAMETER=50 CTS_WIRE_LAYER=M5 CTS_SLEW_AIM=32

# Recovery after the tree, keeping 15 ps of setup slack for routing, and global routing from its database
L8PR_RECOVER_VARS := RECOVER_SETUP_MARGIN=15 ROUTE_FROM=4_2_recover

L8PR_FLOW_VARS = $(L8PR_CTS_VARS) $(L8PR_RECOVER_VARS)

# Power recovery stage, between the clock tree and global routing
.PHONY: l8pr_recover
l8pr_recover: $(L8PR_RTL_LIST)
	$(MAKE) $(L8PR_PNR)/4_2_recover.odb $(L8PR_VARS)

$(L8PR_PNR)/5_1_grt.odb: $(L8PR_PNR)/4_2_recover.odb

$(L8PR_PNR)/4_2_recover.odb: $(L8PR_PNR)/4_cts.odb flow/recover.tcl
	$(L8PR_VARS) $(PNR) flow/recover.tcl 2>&1 | tee $(L8PR_PNR)/4_2_recover.log

# Toggles of the bench's sustained workload on the recovered RTL
L8PR_ACTIVITY := $(L8PR_DIR)/activity/workload.saif
.PHONY: l8pr_activity
l8pr_activity: $(L8PR_ACTIVITY)

$(L8PR_ACTIVITY): $(L8PR_RTL_LIST)
	@mkdir -p $(dir $@)
	$(call sim_activity,$(L8PR_RTL_LIST),$(L8PR_SRC)/tb,$@.new,$(dir $@)sim.log) > /dev/null
	grep -a -q 'BENCH PASS' $(dir $@)sim.log || { echo "l8pr_activity: FAIL (no BENCH PASS in $(dir $@)sim.log)"; exit 1; }
	mv $@.new $@
	@echo "l8pr_activity: wrote $@"

# The flow's power estimate of a stage of the recovered derivative (make l8pr_power POWER_STAGE=4_cts)
POWER_STAGE ?= 4_2_recover
.PHONY: l8pr_power l8pr_power_fails
l8pr_power: $(L8PR_RTL_LIST)
	$(MAKE) $(L8PR_PNR)/$(POWER_STAGE).def $(L8PR_ACTIVITY) $(L8PR_VARS)
	POWER_DEF=$(L8PR_PNR)/$(POWER_STAGE).def POWER_SAIF=$(L8PR_ACTIVITY) POWER_REPORT=$(L8PR_PNR)/reports/$(POWER_STAGE).power.rpt \
	    $(POWER_OPENROAD) scripts/flow_power.tcl 2>&1 | tee $(L8PR_PNR)/$(POWER_STAGE).power.log | grep '^flow_power'

# The estimate must refuse activity that names none of the design's registers
l8pr_power_fails: $(L8PR_RTL_LIST)
	$(MAKE) $(L8PR_PNR)/$(POWER_STAGE).def $(L8PR_ACTIVITY) $(L8PR_VARS)
	@mkdir -p build/tests
	rm -f build/tests/flow_power_bad.rpt
	POWER_DEF=$(L8PR_PNR)/$(POWER_STAGE).def POWER_SAIF=$(L8PR_ACTIVITY) POWER_SCOPE=portolan_pra_tb POWER_REPORT=build/tests/flow_power_bad.rpt \
	    $(POWER_OPENROAD) scripts/flow_power.tcl > build/tests/flow_power_bad.log 2>&1; \
	    status=$$?; grep '^flow_power' build/tests/flow_power_bad.log; test $$status -ne 0
	grep -q 'registers, under 90%' build/tests/flow_power_bad.log
	test ! -e build/tests/flow_power_bad.rpt
	@echo "l8pr_power_fails: activity from the bench's own scope was rejected"
