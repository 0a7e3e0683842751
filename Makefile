# Portolan-PRA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Design and kit
FLOW_HOME ?= /opt/orfs/flow
DESIGN := portolan_pra
THREADS := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_LIST := LVT RVT SLVT
MACROS := fakeregfile_128x64 fakeram7_128x64
RTL_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's@//.*@@' -e '/^\s*+/d' $(RTL_LIST) 2>/dev/null)
SDC_FILE := constraints/portolan_pra.sdc
SDC_FILES := $(wildcard constraints/*)
export DESIGN THREADS PLATFORM_DIR VT_LIST MACROS RTL_LIST SDC_FILE

# Both stages of the five synchronizers, which a build can put on one Vt flavour (SYNC_STAGE_VT)
SYNC_STAGE_COUNT := 10

.PHONY: all synth floorplan pdn stitch global_place place cts global_route route eco final gds picture routed_picture ci ci-flow \
        signoff signoff-ci equivalence early check_floorplan check_floorplan_fails clean_pnr

all: place

# Synthesis
SYN_DIR := build/syn
NETLIST := $(SYN_DIR)/$(DESIGN).v
export SYN_DIR NETLIST
synth: $(NETLIST)

# Layout stages, each from the database of the stage before
PNR_DIR := build/pnr
PLACE_DENSITY := 0.65
FLOW_LIBRARY := flow/setup.tcl flow/reports.tcl flow/scan.tcl
export PNR_DIR PLACE_DENSITY

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
stitch: $(PNR_DIR)/3_1_stitch.odb
global_place: $(PNR_DIR)/3_2_global.odb
place: $(PNR_DIR)/3_3_place.odb
cts: $(PNR_DIR)/4_cts.odb
global_route: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
final: $(PNR_DIR)/final.odb

# Tool commands and their recipes
include $(sort $(wildcard tools/*.mk))
include scripts/checks.mk
include scripts/power.mk
include eco/eco.mk
include l8/l8.mk
include l8/pr.mk
include flow/spares.mk
include eco/eco2.mk
include scripts/eco2_checks.mk
include scripts/mask_list.mk
include scripts/spares_checks.mk
include scripts/drc_windows.mk
include scripts/power_report.mk
include tests/compare/compare.mk
include tests/compare/regs_equal.mk
include tests/peak/peak.mk
include tests/draws/draws.mk
include g876/grade.mk
include g876/l8.mk
include g876/l8_bench.mk
include g876/vt.mk
include g876/halt_tb.mk
include g876/rs.mk
include g876/reset_tb.mk
include scripts/xcheck_traffic.mk
include tests/compare/grade_compare.mk
include scripts/mtbf.mk

$(PNR_DIR)/%.def $(PNR_DIR)/%.v: $(PNR_DIR)/%.odb ;

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_LIBRARY) $(SDC_FILES)
	@mkdir -p $(PNR_DIR)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl
	$(PNR) flow/pdn.tcl 2>&1 | tee $(PNR_DIR)/2_pdn.log

$(PNR_DIR)/3_1_stitch.odb: $(PNR_DIR)/2_pdn.odb flow/stitch.tcl
	$(PNR) flow/stitch.tcl 2>&1 | tee $(PNR_DIR)/3_1_stitch.log

$(PNR_DIR)/3_2_global.odb: $(PNR_DIR)/3_1_stitch.odb flow/global_place.tcl
	$(PNR) flow/global_place.tcl 2>&1 | tee $(PNR_DIR)/3_2_global.log

$(PNR_DIR)/3_3_place.odb: $(PNR_DIR)/3_2_global.odb flow/place.tcl
	$(PNR) flow/place.tcl 2>&1 | tee $(PNR_DIR)/3_3_place.log

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_3_place.odb flow/cts.tcl
	$(PNR) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/4_cts.log

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/4_cts.odb flow/global_route.tcl
	$(PNR) flow/global_route.tcl 2>&1 | tee $(PNR_DIR)/5_1_grt.log

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_1_grt.odb flow/route.tcl
	$(PNR) flow/route.tcl 2>&1 | tee $(PNR_DIR)/5_2_route.log

$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/5_2_route.odb flow/eco.tcl
	$(PNR) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/5_3_eco.log

$(PNR_DIR)/final.odb: $(PNR_DIR)/5_3_eco.odb flow/finish.tcl
	$(PNR) flow/finish.tcl 2>&1 | tee $(PNR_DIR)/6_final.log

# GDS of the routed design, with the kit's cell layouts merged in by KLayout
gds: $(PNR_DIR)/final.gds
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/stream_gds.py
	STREAM_DEF=$(PNR_DIR)/final.def STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

# Picture of the placed design, drawn large and scaled down so that the cells show as shading
PICTURE_DEF ?= $(PNR_DIR)/3_3_place.def
PICTURE_PNG ?= doc/$(DESIGN)_placed.png
picture: $(PICTURE_DEF)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PNR_DIR)/picture.png PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tail -1
	convert $(PNR_DIR)/picture.png -resize 480x -colors 32 $(PICTURE_PNG)

# Picture of the routed design, for the floorplan guide
routed_picture: $(PNR_DIR)/final.def
	PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" $(MAKE) picture PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=doc/$(DESIGN).png

# Hand-off views, from the final layout and the sign-off run that judged it
include flow/handoff.mk

# Floorplan and scan targets on a placed design
CHECK_DEF ?= $(PNR_DIR)/3_3_place.def
check_floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must reject a bank turned away from its channel and a fill pin off the notch
BAD_DEF := build/tests/floorplan_flipped_bank.def
check_floorplan_fails: $(CHECK_DEF)
	@mkdir -p build/tests
	GOOD_DEF=$(CHECK_DEF) BAD_DEF=$(BAD_DEF) openroad -no_splash -exit tests/cases/floorplan_flipped_bank.tcl
	CHECK_DEF=$(BAD_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl > build/tests/floorplan_flipped_bank.log; \
	    status=$$?; grep '^FAIL' build/tests/floorplan_flipped_bank.log; test $$status -ne 0
	grep -qF 'g_bank\[1\].u_bank.u_macro faces no clear channel' build/tests/floorplan_flipped_bank.log
	grep -q 'pins on the wrong side: fill_valid' build/tests/floorplan_flipped_bank.log
	@echo "check_floorplan_fails: the bad floorplan was rejected"

# CI: sign-off's quick groups, the flow through global placement with its checks, equivalence and the early sign-off
ci: signoff-ci ci-flow equivalence early upset l8pr_upset l8pr_upset_fails l8pr_compare l8pr_compare_fails l8pr_regs_equal \
        l8pr_regs_equal_fails ci_spares eco2_map_fails ci_mask_list peak_window peak_window_fails g876_compare \
        g876_compare_fails halt_tb_fails g876_ci_flow g876_early l8g_compare l8g_compare_fails l8g_halt_fails \
        sync_stage_vt_fails reset_tb_runs reset_tb_fails g876rs_compare g876rs_ci_flow g876rs_early l8g_ci_flow \
        l8g_early
	$(MAKE) check_floorplan_fails CHECK_DEF=$(PNR_DIR)/3_2_global.def

# Sign-off: every level from the RTL to GDS, the sign-off command, then the project's own checks, on the 1.0
# layout, on ECO 1, on the eight-lane derivative, on the recovered derivative, on both spare layouts and on both
# ECO 2 layouts
SIGNOFF_JOBS := 4
signoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(POWER_SOURCES) $(BUMP_RULE) \
        $(ECO_PNR)/final.gds $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_NETLIST)
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS); status=$$?; \
	    $(MAKE) -k checks report_paths || status=1; \
	    signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) || status=1; \
	    $(MAKE) eco_checks || status=1; \
	    $(MAKE) l8_signoff || status=1; \
	    $(MAKE) l8pr_signoff || status=1; \
	    $(MAKE) sp_layout l8sp_layout || status=1; \
	    $(MAKE) sp_signoff_run || status=1; \
	    $(MAKE) l8sp_signoff_run || status=1; \
	    $(MAKE) peak_signoff || status=1; \
	    $(MAKE) eco2_layout l8eco2_layout || status=1; \
	    $(MAKE) eco2_signoff_run || status=1; \
	    $(MAKE) l8eco2_signoff_run || status=1; \
	    $(MAKE) g876_layout || status=1; \
	    $(MAKE) g876_signoff_run || status=1; \
	    $(MAKE) g876_peak_signoff || status=1; \
	    $(MAKE) halt_tb_runs halt_tb_fails || status=1; \
	    $(MAKE) l8g_layout || status=1; \
	    $(MAKE) l8g_signoff_run || status=1; \
	    $(MAKE) l8g_peak_signoff l8g_sync_stages_fails l8g_halt_runs || status=1; \
	    $(MAKE) g876rs_layout || status=1; \
	    $(MAKE) g876rs_signoff_run || status=1; \
	    $(MAKE) g876rs_peak_signoff reset_tb_runs reset_tb_fails || status=1; \
	    $(MAKE) mtbf_releases mtbf_fails || status=1; exit $$status

# Release 2.6: both blocks at the 876.56 MHz grade with the port registers' reset one clk edge ahead of the core's
# and SLVT synchronizer stages, each laid out again. Every layout of releases 1.0 to 2.4 is built from the RTL as
# before, three at a time, with release 2.6's two beside them; then the spares and the ECO 2 layouts. Release 2.6's
# two layouts are signed off with the release bars and the project's own checks, one after the other, since each run
# takes up to 25 GB, beside the synchronizers' MTBF over temperature; both busiest stretches are judged, and every
# kept DEF, release 2.4's and 2.3's among them, is compared with the one that its own release signed off.
.PHONY: release release_layouts release_signoff released_defs released_defs_fails
release:
	$(MAKE) -j 4 release_layouts g876_layout l8g_layout g876rs_layout
	$(MAKE) -j 2 sp_layout l8sp_layout
	$(MAKE) -j 2 eco2_layout l8eco2_layout eco2_synth l8eco2_synth
	$(MAKE) -j 2 -k release_signoff mtbf_releases; status=$$?; \
	    $(MAKE) released_defs || status=1; exit $$status

release_signoff:
	$(MAKE) l8g_signoff_run L8G_SIGNOFF_FLAGS=--release; status=$$?; \
	    $(MAKE) l8g_peak_signoff || status=1; \
	    $(MAKE) g876rs_signoff_run G876RS_SIGNOFF_FLAGS=--release || status=1; \
	    $(MAKE) g876rs_peak_signoff || status=1; \
	    $(MAKE) reset_tb_runs reset_tb_fails g876rs_compare l8g_compare || status=1; exit $$status

release_layouts: $(ECO_PNR)/final.gds $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_NETLIST) $(POWER_SOURCES) $(BUMP_RULE) \
        l8_layout_for_release l8pr_layout

.PHONY: l8_layout_for_release
l8_layout_for_release: $(L8_RTL_LIST)
	$(MAKE) l8_layout
	$(MAKE) l8_power_sources

# The released layouts, release 2.6's two among them, are rebuilt byte for byte
RELEASED_DEFS := runs/released_defs.md5
released_defs:
	md5sum -c $(RELEASED_DEFS)

# The comparison must reject a DEF that differs by one character
released_defs_fails:
	@mkdir -p build/tests
	sed '1s/^\(.\)/#\1/' build/l8/pnr/final.def > build/tests/changed_final.def
	sed 's@ build/l8/pnr/final.def$$@ build/tests/changed_final.def@' $(RELEASED_DEFS) > build/tests/released_defs.md5
	md5sum -c build/tests/released_defs.md5 > build/tests/released_defs.log 2>&1; status=$$?; \
	    cat build/tests/released_defs.log; test $$status -ne 0
	grep -q 'build/tests/changed_final.def: FAILED' build/tests/released_defs.log
	@echo "released_defs_fails: the changed DEF was rejected"

signoff-ci: $(ECO_RTL_LIST) $(L8_RTL_LIST) $(L8PR_RTL_LIST) $(ECO2_RTL_LIST) $(L8ECO2_RTL_LIST) $(G876_RTL_LIST) $(L8G_RTL_LIST) \
        $(G876RS_RTL_LIST)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-ci
	signoff run $(ECO_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff-ci-eco1
	signoff run $(L8_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff-ci-l8
	signoff run $(L8PR_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff-ci-l8pr
	signoff run signoff/$(DESIGN)_sp.toml -j $(THREADS) --only lock,design --out build/signoff-ci-sp
	signoff run signoff/$(L8_DESIGN)_sp.toml -j $(THREADS) --only lock,design --out build/signoff-ci-l8sp
	signoff run signoff/$(DESIGN)_sp_peak.toml -j $(THREADS) --only lock,design --out build/signoff-ci-sp-peak
	signoff run signoff/$(L8_DESIGN)_sp_peak.toml -j $(THREADS) --only lock,design --out build/signoff-ci-l8sp-peak
	signoff run signoff/$(DESIGN)_eco2.toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci-eco2
	signoff run signoff/$(L8_DESIGN)_eco2.toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci-l8eco2
	signoff run $(G876_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff-ci-g876
	signoff run signoff/$(DESIGN)_876_peak.toml -j $(THREADS) --only lock,design --out build/signoff-ci-g876-peak
	signoff run $(L8G_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff-ci-l8g
	signoff run signoff/$(L8_DESIGN)_876_peak.toml -j $(THREADS) --only lock,design --out build/signoff-ci-l8g-peak
	signoff run $(G876RS_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff-ci-g876rs
	signoff run signoff/$(DESIGN)_876_rs_peak.toml -j $(THREADS) --only lock,design --out build/signoff-ci-g876rs-peak

ci-flow: global_place
	$(MAKE) check_floorplan CHECK_DEF=$(PNR_DIR)/3_2_global.def

EARLY_DEF ?= $(PNR_DIR)/3_2_global.def
early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(EARLY_DEF) --out build/signoff-early

clean_pnr:
	rm -rf $(PNR_DIR)
