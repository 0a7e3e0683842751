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
# The notch's corner keeps logic 10 um off, and global placement aims at a density of 0.60 in place of 0.65, since
# the repair at global routing left one to three gcell edges a track over their share around the notch's corner at
# 0.65, with a keep-out of 6 um or 10 um (run 39).
# The recovery keeps 10 ps of setup margin in place of 15, and the tree aims at 36 ps at the registers in place of
# 32, for the power target: at 32 ps the tree builder took 468 leaf buffers where release 2.3 took 436, and the
# block read 47.62 mW (run 39).
L8G_RECOVER_MARGIN ?= 10
L8G_CTS_SLEW_AIM ?= 36
L8G_VARS = $(filter-out SYN_DIR=% PNR_DIR=% RTL_LIST=% NOTCH_CORNER_KEEPOUT=% RECOVER_SETUP_MARGIN=% CTS_SLEW_AIM=%, \
    $(L8PR_VARS)) CTS_SLEW_AIM=$(L8G_CTS_SLEW_AIM) \
    SYN_DIR=$(L8G_SYN_DIR) PNR_DIR=$(L8G_PNR) RTL_LIST=$(L8G_DIR)/files.f SDC_FILE=$(G876_SDC) SYNTH_DERATE=0.113 \
    SYNC_STAGE_VT=SL NOTCH_CORNER_KEEPOUT=10 RECOVER_SETUP_MARGIN=$(L8G_RECOVER_MARGIN) PLACE_DENSITY=0.60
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
sync_stage_vt_fails: $(NETLIST)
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

# The project's own checks on the derivative grade, as release 2.3's eight-lane layout has them, with its macros
# against release 2.0's places, which release 2.3 keeps, and its 53% judged on release 2.0's netlist, which fixed the
# outline
L8G_CHECKS_DIR := build/checks_l8_876
L8G_SIGNOFF := signoff/portolan_pra_l8_876.toml
L8G_SIGNOFF_DIR := build/signoff/portolan_pra_l8_876
L8G_CHECK_VARS = $(L8G_VARS) CHECKS_DIR=$(L8G_CHECKS_DIR) CHECKS_DEF=$(L8G_SP_PNR)/final.def \
    CHECKS_NETLIST=$(L8G_SP_PNR)/final.v CHECKS_SIGNOFF=$(L8G_SIGNOFF_DIR) CHECK_DEF=$(L8G_SP_PNR)/final.def \
    SCAN_BENCH=$(L8G_DIR)/src/tests/scan/scan_shift_tb.sv XCHECK_BENCH=$(L8G_DIR)/src/tb/xcheck_tb.sv \
    CHECKS_LIMITS=signoff/portolan_pra_l8_876.limits.toml NETLIST=$(L8G_NETLIST) \
    FLOORPLAN_OUTLINE_NETLIST=$(L8_NETLIST)

.PHONY: l8g_checks l8g_check_spares l8g_xcheck_traffic l8g_sync_stages l8g_sync_stages_fails l8g_signoff_run \
    l8g_peak_signoff
l8g_checks: $(L8G_DIR)/files.f
	status=0; \
	    $(MAKE) -k checks report_paths check_floorplan $(L8G_CHECK_VARS) \
	        $(addprefix -o ,$(L8G_FINAL_FILES) $(L8G_DIR)/files.f $(L8G_NETLIST)) || status=1; \
	    $(MAKE) l8g_upset l8g_check_spares l8g_xcheck_traffic l8g_sync_stages || status=1; \
	    MACROS_DEF=$(L8G_SP_PNR)/final.def MACROS_REFERENCE=$(L8_PNR)/final.def tclsh scripts/check_macros_kept.tcl \
	        || status=1; \
	    exit $$status

l8g_check_spares:
	@mkdir -p $(L8G_CHECKS_DIR)
	$(call check_spares,$(L8G_SP_PNR)/final.def,$(L8G_SP_PNR)/spares.tsv,$(L8G_CHECKS_DIR)/check_spares.log)
	! grep -q 'routing room not measured' $(L8G_CHECKS_DIR)/check_spares.log

# The four-state run with traffic on the derivative grade's netlist
l8g_xcheck_traffic:
	$(call xcheck_traffic,$(L8G_SP_PNR)/final.v,$(L8_DESIGN),1.1408,$(L8G_CHECKS_DIR)/xcheck_traffic)

# Sign off the derivative grade, then run the project's own checks on it; the release adds --release
L8G_SIGNOFF_FLAGS ?=
l8g_signoff_run:
	signoff run $(L8G_SIGNOFF) -j $(SIGNOFF_JOBS) $(L8G_SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) l8g_checks || status=1; exit $$status

# Judge power and drop at the derivative grade's busiest stretch
l8g_peak_signoff:
	signoff run signoff/portolan_pra_l8_876_peak.toml --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff-l8g-peak

# Every synchronizer stage of the final netlist is SLVT
l8g_sync_stages:
	@mkdir -p $(L8G_CHECKS_DIR)
	python3 scripts/sync_stage_vt.py --check --netlist $(L8G_SP_PNR)/final.v --vt SL --expect $(SYNC_STAGE_COUNT) \
	    --report $(L8G_CHECKS_DIR)/sync_stages.txt | tail -1

# The stage check must fail on a copy of the final netlist with the core reset synchronizer's first stage on RVT
l8g_sync_stages_fails:
	@mkdir -p build/tests
	sed -E 's/^(\s*SDFHx[0-9]+_ASAP7_75t_)SL(\s+\\u_core_reset\.u_sync\.sync_stage1)/\1R\2/' $(L8G_SP_PNR)/final.v \
	    > build/tests/sync_stage_rvt.v
	! cmp -s $(L8G_SP_PNR)/final.v build/tests/sync_stage_rvt.v
	python3 scripts/sync_stage_vt.py --check --netlist build/tests/sync_stage_rvt.v --vt SL --expect $(SYNC_STAGE_COUNT) \
	    --report build/tests/sync_stage_rvt.txt > build/tests/sync_stage_rvt.log 2>&1; status=$$?; \
	    tail -1 build/tests/sync_stage_rvt.log; test $$status -ne 0
	grep -q 'u_core_reset.u_sync.sync_stage1.* is not on SL' build/tests/sync_stage_rvt.log
	@echo "l8g_sync_stages_fails: the stage left on RVT was refused"

# Hand-off views of the derivative grade, with its spare list, loaded into the small test chip at the grade's clock
# beside a slice of the seven-lane grade with SLVT stages
L8G_HANDOFF_DIR := $(L8G_DIR)/handoff
.PHONY: l8g_handoff
l8g_handoff: $(L8G_FINAL_FILES)
	$(MAKE) handoff handoff_load $(L8G_VARS) PNR_DIR=$(L8G_SP_PNR) HANDOFF_DIR=$(L8G_HANDOFF_DIR) \
	    HANDOFF_SIGNOFF=$(L8G_SIGNOFF_DIR) HANDOFF_LIMITS=signoff/portolan_pra_l8_876.limits.toml LOAD_PERIOD=1140.8 \
	    LOAD_BESIDE="$(DESIGN)=$(abspath $(G876RS_HANDOFF_DIR))" $(addprefix -o ,$(L8G_FINAL_FILES))
	$(call spare_list,$(L8G_SP_PNR),$(L8G_HANDOFF_DIR)/$(L8_DESIGN)_spares.txt)

# CI: the derivative grade's flow through global placement with the floorplan check, and its early sign-off
# The outline's 53% is judged on release 2.0's netlist, which fixed it.
.PHONY: l8g_ci_flow l8g_early
l8g_ci_flow: $(L8G_DIR)/files.f $(L8_RTL_LIST)
	$(MAKE) l8_synth
	$(MAKE) global_place $(L8G_VARS)
	$(MAKE) check_floorplan $(L8G_VARS) NETLIST=$(L8G_NETLIST) CHECK_DEF=$(L8G_PNR)/3_2_global.def \
	    FLOORPLAN_OUTLINE_NETLIST=$(L8_NETLIST)

l8g_early: l8g_ci_flow
	signoff run $(L8G_SIGNOFF) -j $(THREADS) --early $(L8G_PNR)/3_2_global.def --out build/signoff-early-l8g

# Picture of the derivative grade's layout for the README
.PHONY: l8g_picture
l8g_picture: $(L8G_FINAL_FILES)
	PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" $(MAKE) picture $(L8G_VARS) PNR_DIR=$(L8G_SP_PNR) \
	    PICTURE_DEF=$(L8G_SP_PNR)/final.def PICTURE_PNG=doc/$(L8_DESIGN)_876.png $(addprefix -o ,$(L8G_FINAL_FILES))
