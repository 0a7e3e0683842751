# Release 2.2: spare cells in the fill of release 2.1's routed layouts, each block in a folder of its own

SP_PNR := build/sp/pnr
L8SP_PNR := build/l8_sp/pnr
SPARE_OUTPUTS := final.odb final.def final.v spares.tsv spare_clusters.tsv spare_fill.txt

.PHONY: sp_layout l8sp_layout
sp_layout: $(SP_PNR)/final.gds
l8sp_layout: l8pr_layout
	$(MAKE) $(L8SP_PNR)/final.gds

# Add the spares and their ties to the seven-lane block's 1.1 layout, and M6 straps over its north macro row
$(addprefix $(SP_PNR)/,$(SPARE_OUTPUTS)) &: $(ECO_PNR)/final.odb flow/spares.tcl $(FLOW_LIBRARY)
	@mkdir -p $(SP_PNR)
	PNR_DIR=$(SP_PNR) SPARE_START=$(ECO_PNR)/final.odb MACRO_M6_NORTH=1 $(PNR) flow/spares.tcl 2>&1 | tee $(SP_PNR)/spares.log

# Add them to the recovered derivative
$(addprefix $(L8SP_PNR)/,$(SPARE_OUTPUTS)) &: $(L8PR_PNR)/final.odb flow/spares.tcl $(FLOW_LIBRARY)
	@mkdir -p $(L8SP_PNR)
	DESIGN=$(L8_DESIGN) PNR_DIR=$(L8SP_PNR) SPARE_START=$(L8PR_PNR)/final.odb $(PNR) flow/spares.tcl 2>&1 \
	    | tee $(L8SP_PNR)/spares.log

# Stream each GDS under its block's cell name
$(SP_PNR)/final.gds: $(SP_PNR)/final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

$(L8SP_PNR)/final.gds: $(L8SP_PNR)/final.def flow/stream_gds.py
	DESIGN=$(L8_DESIGN) STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

# Hand-off views of both spare layouts, each with its spare list, loaded side by side into the small test chip
.PHONY: sp_handoff l8sp_handoff
SP_HANDOFF_DIR := build/sp/handoff
L8SP_HANDOFF_DIR := build/l8_sp/handoff
SP_LAYOUT_FILES := $(addprefix $(SP_PNR)/final.,odb def v gds)
L8SP_LAYOUT_FILES := $(addprefix $(L8SP_PNR)/final.,odb def v gds)

# List every spare, and each cluster's nearest free-running clock leaves: $(1) layout folder, $(2) list
spare_list = SPARE_ODB=$(1)/final.odb SPARE_TSV=$(1)/spares.tsv SPARE_CLUSTERS=$(1)/spare_clusters.tsv SPARE_LIST=$(2) \
    $(PNR) scripts/spare_list.tcl 2>&1 | tee $(2:.txt=.log)

sp_handoff: $(SP_LAYOUT_FILES)
	$(MAKE) handoff PNR_DIR=$(SP_PNR) HANDOFF_DIR=$(SP_HANDOFF_DIR) HANDOFF_SIGNOFF=build/signoff/$(DESIGN)_sp \
	    $(addprefix -o ,$(SP_LAYOUT_FILES))
	$(call spare_list,$(SP_PNR),$(SP_HANDOFF_DIR)/$(DESIGN)_spares.txt)

l8sp_handoff: $(L8SP_LAYOUT_FILES) sp_handoff
	$(MAKE) handoff handoff_load $(filter-out PNR_DIR=%,$(L8PR_VARS)) PNR_DIR=$(L8SP_PNR) HANDOFF_DIR=$(L8SP_HANDOFF_DIR) \
	    HANDOFF_SIGNOFF=build/signoff/$(L8_DESIGN)_sp LOAD_BESIDE="$(DESIGN)=$(abspath $(SP_HANDOFF_DIR))" \
	    $(addprefix -o ,$(L8SP_LAYOUT_FILES))
	$(call spare_list,$(L8SP_PNR),$(L8SP_HANDOFF_DIR)/$(L8_DESIGN)_spares.txt)

# Sign off each spare layout, then run the project's own checks on it; the release adds --release
.PHONY: sp_signoff_run l8sp_signoff_run peak_signoff
SP_SIGNOFF_FLAGS ?=
sp_signoff_run:
	signoff run signoff/$(DESIGN)_sp.toml -j $(SIGNOFF_JOBS) $(SP_SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) sp_checks sp_check_spares sp_check_spares_fails sp_scan_spare_fails || status=1; exit $$status

l8sp_signoff_run:
	signoff run signoff/$(L8_DESIGN)_sp.toml -j $(SIGNOFF_JOBS) $(SP_SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) l8sp_checks l8sp_check_spares l8sp_check_spares_fails || status=1; exit $$status

# Judge power and drop at the busiest stretch of the bench's runs
peak_signoff:
	signoff run signoff/$(DESIGN)_sp_peak.toml --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff-sp-peak; status=$$?; \
	    signoff run signoff/$(L8_DESIGN)_sp_peak.toml --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff-l8sp-peak \
	        || status=1; exit $$status

# Picture of the derivative's spare layout for the README
.PHONY: l8sp_picture
l8sp_picture: $(L8SP_LAYOUT_FILES)
	PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" $(MAKE) picture $(filter-out PNR_DIR=%,$(L8PR_VARS)) PNR_DIR=$(L8SP_PNR) \
	    PICTURE_DEF=$(L8SP_PNR)/final.def PICTURE_PNG=doc/$(L8_DESIGN)_sp.png $(addprefix -o ,$(L8SP_LAYOUT_FILES))
