# Release 2.6: the seven-lane grade with the port registers' reset one clk edge ahead of the core's, laid out again
# with SLVT synchronizer stages

G876RS_DIR := build/g876_rs
G876RS_SRC := $(G876RS_DIR)/src
G876RS_RTL_LIST := $(G876RS_DIR)/files.f
G876RS_PATCHES := $(G876_PATCHES) g876/reset_rtl.patch g876/reset_tb.patch
G876RS_DESIGN_JSON := g876/design_rs.json

.PHONY: g876rs_sources
g876rs_sources: $(G876RS_RTL_LIST)
$(G876RS_RTL_LIST): $(G876RS_PATCHES) $(L8_BASE_FILES)
	$(call eco2_copy,$(G876RS_DIR),$(G876RS_PATCHES))

# The layout: the grade's flow on the mended sources, with every synchronizer stage put on SLVT after synthesis
G876RS_SYN_DIR := $(G876RS_DIR)/syn
G876RS_NETLIST := $(G876RS_SYN_DIR)/$(DESIGN).v
G876RS_PNR := $(G876RS_DIR)/pnr
G876RS_VARS = SYN_DIR=$(G876RS_SYN_DIR) PNR_DIR=$(G876RS_PNR) RTL_LIST=$(G876RS_RTL_LIST) SDC_FILE=$(G876_SDC) \
    FLOORPLAN_HEIGHT=$(G876_HEIGHT) SYNTH_DERATE=0.113 PDN_M8_VDD_DOUBLE=1 $(G876_CTS_VARS) SYNC_STAGE_VT=SL

.PHONY: g876rs_synth g876rs_place g876rs_cts g876rs_global_route g876rs_final
g876rs_synth: $(G876RS_RTL_LIST)
	$(MAKE) synth $(G876RS_VARS)

g876rs_place g876rs_cts g876rs_global_route g876rs_final: g876rs_%: $(G876RS_RTL_LIST)
	$(MAKE) $* $(G876RS_VARS)

# Spares in the fill of the routed layout, with M6 straps over the north macro row, as in release 2.4
G876RS_SP_PNR := $(G876RS_DIR)/sp
G876RS_FINAL_FILES := $(addprefix $(G876RS_SP_PNR)/final.,odb def v gds)

.PHONY: g876rs_layout
g876rs_layout: g876rs_final
	$(MAKE) $(G876RS_SP_PNR)/final.gds

$(addprefix $(G876RS_SP_PNR)/,$(SPARE_OUTPUTS)) &: $(G876RS_PNR)/final.odb flow/spares.tcl $(FLOW_LIBRARY)
	@mkdir -p $(G876RS_SP_PNR)
	PNR_DIR=$(G876RS_SP_PNR) SPARE_START=$(G876RS_PNR)/final.odb MACRO_M6_NORTH=1 SDC_FILE=$(G876_SDC) \
	    $(PNR) flow/spares.tcl 2>&1 | tee $(G876RS_SP_PNR)/spares.log

$(G876RS_SP_PNR)/final.gds: $(G876RS_SP_PNR)/final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

# Setup slack of a stage by the units at both ends of its worst paths (make g876rs_slack SLACK_STAGE=3_3_place)
.PHONY: g876rs_slack
g876rs_slack:
	PNR_DIR=$(G876RS_PNR) SDC_FILE=$(G876_SDC) SLACK_STAGE=$(SLACK_STAGE) \
	    SLACK_REPORT=$(G876RS_PNR)/reports/$(SLACK_STAGE).units.txt $(PNR) scripts/slack_by_unit.tcl 2>&1 \
	    | grep -a '^slack_by_unit'

# Busiest stretch of bank reads in the bench runs, at the grade's period
G876RS_PEAK_DIR := $(PEAK_DIR)/g876_rs
.PHONY: g876rs_peak_window
g876rs_peak_window: PEAK_PLUSARGS := +period_ns=1.1408
g876rs_peak_window: $(G876RS_RTL_LIST)
	$(call peak_bench,$(G876RS_RTL_LIST),$(G876RS_SRC),$(DESIGN),$(G876RS_PEAK_DIR))
	$(call peak_runs,$(G876RS_DESIGN_JSON),$(G876RS_PEAK_DIR),7)

# The upset run of ECO 1 on the mended sources, at the grade's period
G876RS_CHECKS_DIR := build/checks_g876_rs
G876RS_UPSET_DIR := $(G876RS_CHECKS_DIR)/upset
.PHONY: g876rs_upset
g876rs_upset: UPSET_PERIOD := 1.1408
g876rs_upset: $(G876RS_RTL_LIST)
	@mkdir -p $(G876RS_UPSET_DIR)
	$(call sim_upset,$(G876RS_RTL_LIST),$(G876RS_SRC),$(G876RS_UPSET_DIR)/sim.log) \
	    || { echo "g876rs_upset: FAIL (see $(G876RS_UPSET_DIR)/sim.log)"; exit 1; }
	grep -q '^BENCH PASS$$' $(G876RS_UPSET_DIR)/sim.log \
	    || { echo "g876rs_upset: FAIL (no BENCH PASS in $(G876RS_UPSET_DIR)/sim.log)"; exit 1; }
	@echo "g876rs_upset: PASS"

# The project's own checks on the layout, as release 2.4's layout has them, with its macros against release 1.0's
# places, and its 53% judged on release 1.0's netlist, which fixed the outline
G876RS_SIGNOFF := signoff/portolan_pra_876_rs.toml
G876RS_SIGNOFF_DIR := build/signoff/portolan_pra_876_rs
G876RS_CHECK_VARS = CHECKS_DIR=$(G876RS_CHECKS_DIR) CHECKS_DEF=$(G876RS_SP_PNR)/final.def \
    CHECKS_NETLIST=$(G876RS_SP_PNR)/final.v CHECKS_SIGNOFF=$(G876RS_SIGNOFF_DIR) RTL_LIST=$(G876RS_RTL_LIST) \
    SYN_DIR=$(G876RS_SYN_DIR) SDC_FILE=$(G876_SDC) CHECK_DEF=$(G876RS_SP_PNR)/final.def \
    XCHECK_BENCH=$(G876RS_SRC)/tb/xcheck_tb.sv FLOORPLAN_OUTLINE_NETLIST=$(NETLIST) \
    SCAN_BENCH=$(G876RS_SRC)/tests/scan/scan_shift_tb.sv CHECKS_LIMITS=signoff/portolan_pra_876.limits.toml

.PHONY: g876rs_checks g876rs_check_spares g876rs_xcheck_traffic g876rs_sync_stages g876rs_signoff_run \
    g876rs_peak_signoff
g876rs_checks: $(G876RS_RTL_LIST)
	status=0; \
	    $(MAKE) -k checks report_paths check_floorplan $(G876RS_CHECK_VARS) \
	        $(addprefix -o ,$(G876RS_FINAL_FILES) $(G876RS_RTL_LIST) $(G876RS_NETLIST)) || status=1; \
	    $(MAKE) g876rs_upset g876rs_check_spares g876rs_xcheck_traffic g876rs_sync_stages || status=1; \
	    MACROS_DEF=$(G876RS_SP_PNR)/final.def MACROS_REFERENCE=$(PNR_DIR)/final.def tclsh scripts/check_macros_kept.tcl \
	        || status=1; \
	    exit $$status

g876rs_check_spares:
	@mkdir -p $(G876RS_CHECKS_DIR)
	$(call check_spares,$(G876RS_SP_PNR)/final.def,$(G876RS_SP_PNR)/spares.tsv,$(G876RS_CHECKS_DIR)/check_spares.log)
	! grep -q 'routing room not measured' $(G876RS_CHECKS_DIR)/check_spares.log

# The four-state run with traffic on the layout's netlist
g876rs_xcheck_traffic:
	$(call xcheck_traffic,$(G876RS_SP_PNR)/final.v,$(DESIGN),1.1408,$(G876RS_CHECKS_DIR)/xcheck_traffic)

# Every synchronizer stage of the final netlist is SLVT
g876rs_sync_stages:
	@mkdir -p $(G876RS_CHECKS_DIR)
	python3 scripts/sync_stage_vt.py --check --netlist $(G876RS_SP_PNR)/final.v --vt SL --expect $(SYNC_STAGE_COUNT) \
	    --report $(G876RS_CHECKS_DIR)/sync_stages.txt | tail -1

# Sign off the layout, then run the project's own checks on it; the release adds --release
G876RS_SIGNOFF_FLAGS ?=
g876rs_signoff_run:
	signoff run $(G876RS_SIGNOFF) -j $(SIGNOFF_JOBS) $(G876RS_SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) g876rs_checks || status=1; exit $$status

# Judge power and drop at the busiest stretch
g876rs_peak_signoff:
	signoff run signoff/portolan_pra_876_rs_peak.toml --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff-g876rs-peak

# Hand-off views, with the spare list, loaded into the small test chip at the grade's clock
G876RS_HANDOFF_DIR := $(G876RS_DIR)/handoff
.PHONY: g876rs_handoff
g876rs_handoff: $(G876RS_FINAL_FILES)
	$(MAKE) handoff handoff_load $(G876RS_VARS) PNR_DIR=$(G876RS_SP_PNR) HANDOFF_DIR=$(G876RS_HANDOFF_DIR) \
	    HANDOFF_SIGNOFF=$(G876RS_SIGNOFF_DIR) HANDOFF_LIMITS=signoff/portolan_pra_876.limits.toml LOAD_PERIOD=1140.8 \
	    $(addprefix -o ,$(G876RS_FINAL_FILES))
	$(call spare_list,$(G876RS_SP_PNR),$(G876RS_HANDOFF_DIR)/$(DESIGN)_spares.txt)

# Picture of the layout for the README
.PHONY: g876rs_picture
g876rs_picture: $(G876RS_FINAL_FILES)
	PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" $(MAKE) picture PNR_DIR=$(G876RS_SP_PNR) PICTURE_DEF=$(G876RS_SP_PNR)/final.def \
	    PICTURE_PNG=doc/$(DESIGN)_876_rs.png $(addprefix -o ,$(G876RS_FINAL_FILES))

# Power breakdown and hot leakage of the sign-off run, with the macro estimate of its clock
.PHONY: g876rs_power_report
g876rs_power_report:
	$(MAKE) power_report BREAKDOWN_RUN=$(G876RS_SIGNOFF_DIR) BREAKDOWN_DEF=$(G876RS_SP_PNR)/final.def \
	    BREAKDOWN_MACRO_MW=3.27 BREAKDOWN_DIR=$(G876RS_DIR)/power_report

# The outputs against release 2.3's in every cycle of every run, the halt run and the upset run, at the grade's
# period, or else the same accepted transfers, fill beats and APB accesses in the same order within
# G876_LATENCY_BOUND cycles
G876RS_COMPARE_DIR := build/compare_g876_rs
.PHONY: g876rs_compare
g876rs_compare: $(ECO2_RTL_LIST) $(G876RS_RTL_LIST)
	$(grade_compare_period)
	@diff -rq $(ECO2_SRC)/rtl $(G876RS_SRC)/rtl > /dev/null \
	    || echo "compare: note, the RTL differs from release 2.3's, by the reset stage"
	$(call grade_compare_bench,$(ECO2_RTL_LIST),$(ECO2_SRC),$(G876RS_COMPARE_DIR)/release_2.3)
	$(call grade_compare_bench,$(G876RS_RTL_LIST),$(G876RS_SRC),$(G876RS_COMPARE_DIR)/g876rs)
	$(call grade_compare_runs,$(G876RS_COMPARE_DIR)/release_2.3,release 2.3,$(G876RS_COMPARE_DIR)/g876rs,release 2.6,$(G876_LATENCY_BOUND),$(G876RS_COMPARE_DIR)/compare.log)

# CI: the flow through global placement with the floorplan check, and the early sign-off
# The outline's 53% is judged on release 1.0's netlist, which fixed it.
.PHONY: g876rs_ci_flow g876rs_early
g876rs_ci_flow: $(G876RS_RTL_LIST) $(NETLIST)
	$(MAKE) global_place $(G876RS_VARS)
	$(MAKE) check_floorplan $(G876RS_VARS) NETLIST=$(G876RS_NETLIST) CHECK_DEF=$(G876RS_PNR)/3_2_global.def \
	    FLOORPLAN_OUTLINE_NETLIST=$(NETLIST)

g876rs_early: g876rs_ci_flow
	signoff run $(G876RS_SIGNOFF) -j $(THREADS) --early $(G876RS_PNR)/3_2_global.def --out build/signoff-early-g876rs
