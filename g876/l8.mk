# Eight-lane derivative portolan_pra_l8 at the 876.56 MHz grade, on release 2.3's eight-lane outline and pins

L8G_DIR := build/l8_876

# Baseline: release 2.3's eight-lane RTL as it stands, synthesized with the slow corner's late derate as the
# seven-lane grade is, and placed at the grade's clock on release 2.3's eight-lane floorplan, with its tree and
# recovery settings
L8G_BASE_VARS = $(filter-out SYN_DIR=% PNR_DIR=% RTL_LIST=%,$(L8PR_VARS)) SYN_DIR=$(L8G_DIR)/base/syn \
    PNR_DIR=$(L8G_DIR)/base/pnr RTL_LIST=$(L8ECO2_RTL_LIST) SDC_FILE=$(G876_SDC) SYNTH_DERATE=0.113

.PHONY: l8g_base_synth l8g_base_place l8g_base_global_route
l8g_base_synth: $(L8ECO2_RTL_LIST)
	$(MAKE) synth $(L8G_BASE_VARS)

l8g_base_place l8g_base_global_route: l8g_base_%: $(L8ECO2_RTL_LIST)
	$(MAKE) $* $(L8G_BASE_VARS)

# Power recovery between the tree and global routing, as in the recovered derivative: $(1) layout folder, $(2) make
# variables
define l8g_recover_rule
$(1)/5_1_grt.odb: $(1)/4_2_recover.odb

$(1)/4_2_recover.odb: $(1)/4_cts.odb flow/recover.tcl
	$(2) $$(PNR) flow/recover.tcl 2>&1 | tee $(1)/4_2_recover.log
endef
$(eval $(call l8g_recover_rule,$(L8G_DIR)/base/pnr,$(L8G_BASE_VARS)))

# The derivative grade: release 2.3's eight-lane flow on the grade's sources and constraints, kept to its outline
# Synthesis is given the aged derate, as for the seven-lane grade, and puts every synchronizer stage on SLVT.
L8G_SYN_DIR := $(L8G_DIR)/syn
L8G_NETLIST := $(L8G_SYN_DIR)/$(L8_DESIGN).v
L8G_PNR := $(L8G_DIR)/pnr
L8G_VARS = $(filter-out SYN_DIR=% PNR_DIR=% RTL_LIST=%,$(L8PR_VARS)) SYN_DIR=$(L8G_SYN_DIR) PNR_DIR=$(L8G_PNR) \
    RTL_LIST=$(L8G_DIR)/files.f SDC_FILE=$(G876_SDC) SYNTH_DERATE=0.113 SYNC_STAGE_VT=SL
$(eval $(call l8g_recover_rule,$(L8G_PNR),$(L8G_VARS)))

.PHONY: l8g_synth l8g_place l8g_cts l8g_global_route l8g_final
l8g_synth: $(L8G_DIR)/files.f
	$(MAKE) synth $(L8G_VARS)

l8g_place l8g_cts l8g_global_route l8g_final: l8g_%: $(L8G_DIR)/files.f
	$(MAKE) $* $(L8G_VARS)

# Spares in the fill of the routed layout, as in release 2.2's derivative
L8G_SP_PNR := $(L8G_DIR)/sp
L8G_FINAL_FILES := $(addprefix $(L8G_SP_PNR)/final.,odb def v gds)

.PHONY: l8g_layout
l8g_layout: l8g_final
	$(MAKE) $(L8G_SP_PNR)/final.gds

$(addprefix $(L8G_SP_PNR)/,$(SPARE_OUTPUTS)) &: $(L8G_PNR)/final.odb flow/spares.tcl $(FLOW_LIBRARY)
	@mkdir -p $(L8G_SP_PNR)
	DESIGN=$(L8_DESIGN) PNR_DIR=$(L8G_SP_PNR) SPARE_START=$(L8G_PNR)/final.odb SDC_FILE=$(G876_SDC) $(PNR) flow/spares.tcl \
	    2>&1 | tee $(L8G_SP_PNR)/spares.log

$(L8G_SP_PNR)/final.gds: $(L8G_SP_PNR)/final.def flow/stream_gds.py
	DESIGN=$(L8_DESIGN) STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

# The stage rewrite must refuse a netlist that lacks one of the ten stage flops
.PHONY: sync_stage_vt_fails
sync_stage_vt_fails: $(L8G_NETLIST)
	@mkdir -p build/tests
	sed 's/u_request_sync\.sync_stage1/u_request_sync.sync_first/' $< > build/tests/sync_stage_missing.v
	! cmp -s $< build/tests/sync_stage_missing.v
	python3 scripts/sync_stage_vt.py --netlist build/tests/sync_stage_missing.v --vt SL --expect $(SYNC_STAGE_COUNT) \
	    --report build/tests/sync_stage_missing.txt > build/tests/sync_stage_missing.log 2>&1; status=$$?; \
	    tail -1 build/tests/sync_stage_missing.log; test $$status -ne 0
	grep -q 'found 9 stage flops' build/tests/sync_stage_missing.log
	@echo "sync_stage_vt_fails: the netlist with a stage missing was refused"

# Setup slack of a stage by the units at both ends of its worst paths (make l8g_base_slack SLACK_STAGE=3_3_place)
SLACK_STAGE ?= 3_3_place
.PHONY: l8g_base_slack l8g_slack
l8g_base_slack l8g_slack: l8g_%slack:
	$(eval slack_dir := $(if $(filter base_,$*),$(L8G_DIR)/base/pnr,$(L8G_PNR)))
	DESIGN=$(L8_DESIGN) PNR_DIR=$(slack_dir) SDC_FILE=$(G876_SDC) SLACK_STAGE=$(SLACK_STAGE) \
	    SLACK_REPORT=$(slack_dir)/reports/$(SLACK_STAGE).units.txt $(PNR) scripts/slack_by_unit.tcl 2>&1 | grep -a '^slack_by_unit'

# The flow's power estimate of a stage on the sustained workload at the grade's clock (make l8g_base_power
# POWER_STAGE=5_1_grt); the workload's toggles are counted per cycle at the period it ran at
.PHONY: l8g_base_power l8g_power
l8g_base_power l8g_power: l8g_%power: $(L8PR_ACTIVITY)
	$(eval power_dir := $(if $(filter base_,$*),$(L8G_DIR)/base/pnr,$(L8G_PNR)))
	POWER_DEF=$(power_dir)/$(POWER_STAGE).def POWER_SAIF=$(L8PR_ACTIVITY) POWER_SDC=$(G876_SDC) POWER_SAIF_PERIOD_PS=1241.2 \
	    POWER_REPORT=$(power_dir)/reports/$(POWER_STAGE).power.rpt $(POWER_OPENROAD) scripts/flow_power.tcl 2>&1 \
	    | tee $(power_dir)/$(POWER_STAGE).power.log | grep '^flow_power'
