# Speed grade 876.56 MHz of the seven-lane block, on release 2.3's outline and pins

G876_DIR := build/g876
G876_SDC := constraints/portolan_pra_876.sdc

# Release 2.3's die height, which fixes its outline (193.59 x 129.06 um box)
G876_HEIGHT := 129.06

# Baseline: release 2.3's RTL as it stands, synthesized and placed at the grade's clock on its floorplan
G876_BASE_VARS := SYN_DIR=$(G876_DIR)/base/syn PNR_DIR=$(G876_DIR)/base/pnr RTL_LIST=$(ECO2_RTL_LIST) \
    SDC_FILE=$(G876_SDC) FLOORPLAN_HEIGHT=$(G876_HEIGHT)

.PHONY: g876_base_synth g876_base_place
g876_base_synth: $(ECO2_RTL_LIST)
	$(MAKE) synth $(G876_BASE_VARS)

g876_base_place: $(ECO2_RTL_LIST)
	$(MAKE) place $(G876_BASE_VARS)

# The grade's sources: release 2.3's, then the grade's own patches
G876_SRC := $(G876_DIR)/src
G876_RTL_LIST := $(G876_DIR)/files.f
G876_PATCHES := $(ECO2_PATCHES) g876/halt_tb.patch

.PHONY: g876_sources
g876_sources: $(G876_RTL_LIST)
$(G876_RTL_LIST): $(G876_PATCHES) $(L8_BASE_FILES)
	$(call eco2_copy,$(G876_DIR),$(G876_PATCHES))

# Baseline with the slow corner's late derate, 1.113, given to synthesis's estimate too
G876_BASE_DERATE_VARS := SYN_DIR=$(G876_DIR)/base_derate/syn PNR_DIR=$(G876_DIR)/base_derate/pnr RTL_LIST=$(ECO2_RTL_LIST) \
    SDC_FILE=$(G876_SDC) FLOORPLAN_HEIGHT=$(G876_HEIGHT) SYNTH_DERATE=0.113

.PHONY: g876_base_derate_place
g876_base_derate_place: $(ECO2_RTL_LIST)
	$(MAKE) place $(G876_BASE_DERATE_VARS)

# The grade's layout: the common flow on the grade's sources and constraints, kept to release 2.3's outline
# Synthesis is given the slow corner's late derate, since its estimate takes none from the constraints (run 33).
G876_SYN_DIR := $(G876_DIR)/syn
G876_NETLIST := $(G876_SYN_DIR)/$(DESIGN).v
G876_PNR := $(G876_DIR)/pnr

# Clock tree from SLVT buffers, priced on M5, in clusters of 30 sinks within 50 um, as for the recovered derivative
# Left to pick its cells, the tree builder took RVT and LVT buffers here, 79 ps slower than release 2.3's tree (run 34).
G876_CTS_VARS := CTS_BUFFERS='BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
    CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_SL CTS_CLUSTER_SIZE=30 CTS_CLUSTER_DIAMETER=50 CTS_WIRE_LAYER=M5 CTS_SLEW_AIM=32

# M8 as VSS, VDD, VDD every 9 um, for the drop at the north-west macros at the busiest stretch (run 35)
G876_VARS = SYN_DIR=$(G876_SYN_DIR) PNR_DIR=$(G876_PNR) RTL_LIST=$(G876_RTL_LIST) SDC_FILE=$(G876_SDC) \
    FLOORPLAN_HEIGHT=$(G876_HEIGHT) SYNTH_DERATE=0.113 PDN_M8_VDD_DOUBLE=1 $(G876_CTS_VARS)

.PHONY: g876_synth g876_place g876_global_route g876_final
g876_synth: $(G876_RTL_LIST)
	$(MAKE) synth $(G876_VARS)

g876_place g876_global_route g876_final: g876_%: $(G876_RTL_LIST)
	$(MAKE) $* $(G876_VARS)

# Spares in the fill of the grade's routed layout, as in release 2.2, with M6 straps over the north macro row
G876_SP_PNR := $(G876_DIR)/sp
G876_FINAL_FILES := $(addprefix $(G876_SP_PNR)/final.,odb def v gds)

.PHONY: g876_layout
g876_layout: g876_final
	$(MAKE) $(G876_SP_PNR)/final.gds

$(addprefix $(G876_SP_PNR)/,$(SPARE_OUTPUTS)) &: $(G876_PNR)/final.odb flow/spares.tcl $(FLOW_LIBRARY)
	@mkdir -p $(G876_SP_PNR)
	PNR_DIR=$(G876_SP_PNR) SPARE_START=$(G876_PNR)/final.odb MACRO_M6_NORTH=1 SDC_FILE=$(G876_SDC) $(PNR) flow/spares.tcl \
	    2>&1 | tee $(G876_SP_PNR)/spares.log

$(G876_SP_PNR)/final.gds: $(G876_SP_PNR)/final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

# Busiest stretch of bank reads in the grade's bench runs, at the grade's period
G876_PEAK_DIR := $(PEAK_DIR)/g876
.PHONY: g876_peak_window
g876_peak_window: PEAK_PLUSARGS := +period_ns=1.1408
g876_peak_window: $(G876_RTL_LIST)
	$(call peak_bench,$(G876_RTL_LIST),$(G876_SRC),$(DESIGN),$(G876_PEAK_DIR))
	$(call peak_runs,g876/design.json,$(G876_PEAK_DIR),7)

# The upset run of ECO 1 on the grade's RTL, at the grade's period
G876_CHECKS_DIR := build/checks_g876
G876_UPSET_DIR := $(G876_CHECKS_DIR)/upset
.PHONY: g876_upset
g876_upset: $(G876_RTL_LIST)
	@mkdir -p $(G876_UPSET_DIR)
	$(call sim_upset,$(G876_RTL_LIST),$(G876_SRC),$(G876_UPSET_DIR)/sim.log) \
	    || { echo "g876_upset: FAIL (see $(G876_UPSET_DIR)/sim.log)"; exit 1; }
	grep -q 'BENCH PASS' $(G876_UPSET_DIR)/sim.log || { echo "g876_upset: FAIL (no BENCH PASS in $(G876_UPSET_DIR)/sim.log)"; exit 1; }
	@echo "g876_upset: PASS"
g876_upset: UPSET_PERIOD := 1.1408

# The project's own checks on the grade's layout, as release 2.3's layouts have them, with its macros against release
# 1.0's places, which release 2.3 keeps
G876_SIGNOFF := signoff/portolan_pra_876.toml
G876_SIGNOFF_DIR := build/signoff/portolan_pra_876
G876_CHECK_VARS = CHECKS_DIR=$(G876_CHECKS_DIR) CHECKS_DEF=$(G876_SP_PNR)/final.def CHECKS_NETLIST=$(G876_SP_PNR)/final.v \
    CHECKS_SIGNOFF=$(G876_SIGNOFF_DIR) RTL_LIST=$(G876_RTL_LIST) SYN_DIR=$(G876_SYN_DIR) SDC_FILE=$(G876_SDC) \
    CHECK_DEF=$(G876_SP_PNR)/final.def XCHECK_BENCH=$(G876_SRC)/tb/xcheck_tb.sv FLOORPLAN_OUTLINE_NETLIST=$(NETLIST) \
    SCAN_BENCH=$(G876_SRC)/tests/scan/scan_shift_tb.sv CHECKS_LIMITS=signoff/portolan_pra_876.limits.toml

.PHONY: g876_checks g876_check_spares g876_signoff_run g876_peak_signoff
g876_checks: $(G876_RTL_LIST)
	status=0; \
	    $(MAKE) -k checks report_paths check_floorplan $(G876_CHECK_VARS) \
	        $(addprefix -o ,$(G876_FINAL_FILES) $(G876_RTL_LIST)) || status=1; \
	    $(MAKE) g876_upset g876_check_spares g876_xcheck_traffic || status=1; \
	    MACROS_DEF=$(G876_SP_PNR)/final.def MACROS_REFERENCE=$(PNR_DIR)/final.def tclsh scripts/check_macros_kept.tcl \
	        || status=1; \
	    exit $$status

g876_check_spares:
	@mkdir -p $(G876_CHECKS_DIR)
	$(call check_spares,$(G876_SP_PNR)/final.def,$(G876_SP_PNR)/spares.tsv,$(G876_CHECKS_DIR)/check_spares.log)
	! grep -q 'routing room not measured' $(G876_CHECKS_DIR)/check_spares.log

# The four-state run with traffic on the grade's netlist
.PHONY: g876_xcheck_traffic
g876_xcheck_traffic:
	$(call xcheck_traffic,$(G876_SP_PNR)/final.v,$(DESIGN),1.1408,$(G876_CHECKS_DIR)/xcheck_traffic)

# Sign off the grade, then run the project's own checks on it; the release adds --release
G876_SIGNOFF_FLAGS ?=
g876_signoff_run:
	signoff run $(G876_SIGNOFF) -j $(SIGNOFF_JOBS) $(G876_SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) g876_checks || status=1; exit $$status

# Judge power and drop at the grade's busiest stretch
g876_peak_signoff:
	signoff run signoff/portolan_pra_876_peak.toml --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff-g876-peak

# Hand-off views of the grade, with its spare list, loaded into the small test chip at the grade's clock
G876_HANDOFF_DIR := $(G876_DIR)/handoff
.PHONY: g876_handoff
g876_handoff: $(G876_FINAL_FILES)
	$(MAKE) handoff handoff_load PNR_DIR=$(G876_SP_PNR) HANDOFF_DIR=$(G876_HANDOFF_DIR) HANDOFF_SIGNOFF=$(G876_SIGNOFF_DIR) \
	    SDC_FILE=$(G876_SDC) HANDOFF_LIMITS=signoff/portolan_pra_876.limits.toml LOAD_PERIOD=1140.8 \
	    $(addprefix -o ,$(G876_FINAL_FILES))
	$(call spare_list,$(G876_SP_PNR),$(G876_HANDOFF_DIR)/$(DESIGN)_spares.txt)

# CI: the grade's flow through global placement with the floorplan check, and its early sign-off
.PHONY: g876_ci_flow g876_early
# The outline's 53% is judged on release 1.0's netlist, which fixed it.
g876_ci_flow: $(G876_RTL_LIST) $(NETLIST)
	$(MAKE) global_place $(G876_VARS)
	$(MAKE) check_floorplan $(G876_VARS) NETLIST=$(G876_NETLIST) CHECK_DEF=$(G876_PNR)/3_2_global.def \
	    FLOORPLAN_OUTLINE_NETLIST=$(NETLIST)

g876_early: g876_ci_flow
	signoff run $(G876_SIGNOFF) -j $(THREADS) --early $(G876_PNR)/3_2_global.def --out build/signoff-early-g876

# Picture of the grade's layout for the README
.PHONY: g876_picture
g876_picture: $(G876_FINAL_FILES)
	PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" $(MAKE) picture PNR_DIR=$(G876_SP_PNR) PICTURE_DEF=$(G876_SP_PNR)/final.def \
	    PICTURE_PNG=doc/$(DESIGN)_876.png $(addprefix -o ,$(G876_FINAL_FILES))

# Power breakdown and hot leakage of the grade's sign-off run, with the macro estimate of its clock
.PHONY: g876_power_report
g876_power_report:
	$(MAKE) power_report BREAKDOWN_RUN=$(G876_SIGNOFF_DIR) BREAKDOWN_DEF=$(G876_SP_PNR)/final.def BREAKDOWN_MACRO_MW=3.27
