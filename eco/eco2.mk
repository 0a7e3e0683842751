# ECO 2: the CONTROL register with HALT and REVISION 2, in metal on both blocks' release 2.2 layouts

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_RTL_LIST := $(ECO2_DIR)/files.f
ECO2_SYN_DIR := $(ECO2_DIR)/syn
ECO2_NETLIST := $(ECO2_SYN_DIR)/$(DESIGN).v
ECO2_PATCHES := $(ECO_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
L8ECO2_DIR := build/l8_eco2
L8ECO2_SRC := $(L8ECO2_DIR)/src
L8ECO2_RTL_LIST := $(L8ECO2_DIR)/files.f
L8ECO2_SYN_DIR := $(L8ECO2_DIR)/syn
L8ECO2_NETLIST := $(L8ECO2_SYN_DIR)/$(L8_DESIGN).v
L8ECO2_PATCHES := $(L8PR_PATCHES) eco/eco2_l8_rtl.patch eco/eco2_tb.patch

.PHONY: eco2_sources l8eco2_sources eco2_synth l8eco2_synth

# Copy the sources of a release and apply its patches and ECO 2's: $(1) folder, $(2) patches
# Only files whose content differs replace the copy, so that a changed bench patch does not start synthesis again.
define eco2_copy
	rm -rf $(1)/src.new
	mkdir -p $(1)/src.new/tests $(1)/src
	cp -r rtl tb $(1)/src.new/
	cp -r tests/scan $(1)/src.new/tests/
	for patch_file in $(2); do patch -s -p1 -d $(1)/src.new < $$patch_file || exit 1; done
	cd $(1)/src && find . -type f | while read -r file; do test -e ../src.new/$$file || rm $$file; done
	cd $(1)/src.new && find . -type f | while read -r file; do \
	    cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; done
	rm -rf $(1)/src.new
	sed 's@^rtl/@$(1)/src/rtl/@' $(1)/src/rtl/files.f > $(1)/files.f.new
	cmp -s $(1)/files.f.new $(1)/files.f && rm $(1)/files.f.new || mv $(1)/files.f.new $(1)/files.f
endef

eco2_sources: $(ECO2_RTL_LIST)
$(ECO2_RTL_LIST): $(ECO2_PATCHES) $(L8_BASE_FILES)
	$(call eco2_copy,$(ECO2_DIR),$(ECO2_PATCHES))

l8eco2_sources: $(L8ECO2_RTL_LIST)
$(L8ECO2_RTL_LIST): $(L8ECO2_PATCHES) $(L8_BASE_FILES)
	$(call eco2_copy,$(L8ECO2_DIR),$(L8ECO2_PATCHES))

# Synthesize each patched copy with its release's script and settings; these netlists are the ECO's references
# A make of its own runs the common synthesis rule on the patched list, so the rule is defined only outside it.
eco2_synth: $(ECO2_NETLIST)
l8eco2_synth: $(L8ECO2_NETLIST)
ifeq ($(filter $(SYN_DIR),$(ECO2_SYN_DIR) $(L8ECO2_SYN_DIR)),)
$(ECO2_NETLIST): $(ECO2_RTL_LIST) $(SDC_FILES)
	$(MAKE) synth SYN_DIR=$(ECO2_SYN_DIR) RTL_LIST=$(ECO2_RTL_LIST)

$(L8ECO2_NETLIST): $(L8ECO2_RTL_LIST) $(SDC_FILES)
	$(MAKE) synth $(filter-out SYN_DIR=% RTL_LIST=%,$(L8PR_VARS)) SYN_DIR=$(L8ECO2_SYN_DIR) RTL_LIST=$(L8ECO2_RTL_LIST)
endif

# Map the change onto each block's release 2.2 spares: $(1) block, $(2) start database, $(3) anchors, $(4) folder
ECO2_MAP_SCRIPTS := flow/eco2_map.tcl $(FLOW_LIBRARY)
eco2_map = mkdir -p $(4) && DESIGN=$(1) PNR_DIR=$(4) ECO2_START=$(2) ECO2_ANCHORS=$(3) ECO2_CHANGE=eco/eco2_change_$(1).tcl \
    $(PNR) flow/eco2_map.tcl 2>&1 | tee $(4)/eco2_map.log

ECO2_PNR := $(ECO2_DIR)/pnr
L8ECO2_PNR := $(L8ECO2_DIR)/pnr

$(ECO2_PNR)/eco2_map.odb $(ECO2_PNR)/eco2_map.v &: $(SP_PNR)/final.odb eco/eco2_anchors_portolan_pra.tcl \
        eco/eco2_change_portolan_pra.tcl $(ECO2_MAP_SCRIPTS)
	$(call eco2_map,$(DESIGN),$(SP_PNR)/final.odb,eco/eco2_anchors_portolan_pra.tcl,$(ECO2_PNR))

$(L8ECO2_PNR)/eco2_map.odb $(L8ECO2_PNR)/eco2_map.v &: $(L8SP_PNR)/final.odb eco/eco2_anchors_portolan_pra_l8.tcl \
        eco/eco2_change_portolan_pra_l8.tcl $(ECO2_MAP_SCRIPTS)
	$(call eco2_map,$(L8_DESIGN),$(L8SP_PNR)/final.odb,eco/eco2_anchors_portolan_pra_l8.tcl,$(L8ECO2_PNR))

# Route each block's changed nets on the plan's layers, every other wire held: $(1) block, $(2) folder
ECO2_BOTTOM_LAYER := M2
ECO2_TOP_LAYER := M4
eco2_route = DESIGN=$(1) PNR_DIR=$(2) ECO2_BOTTOM_LAYER=$(ECO2_BOTTOM_LAYER) ECO2_TOP_LAYER=$(ECO2_TOP_LAYER) \
    $(PNR) flow/eco2_route.tcl 2>&1 | tee $(2)/eco2_route.log

$(ECO2_PNR)/eco2_routed.def $(ECO2_PNR)/eco2_open.def &: $(ECO2_PNR)/eco2_map.odb flow/eco2_route.tcl
	$(call eco2_route,$(DESIGN),$(ECO2_PNR))

$(L8ECO2_PNR)/eco2_routed.def $(L8ECO2_PNR)/eco2_open.def &: $(L8ECO2_PNR)/eco2_map.odb flow/eco2_route.tcl
	$(call eco2_route,$(L8_DESIGN),$(L8ECO2_PNR))

# Splice the new routes into each layout, then write its database, netlist, parasitics and GDS
# The route may trim old M1 hook-ups at pins that left a net, so M1 counts with the routed layers here; the masks that
# the plan changes leave M1 out, and the mask list and sign-off hold it.
ECO2_ROUTE_LAYERS := M1,M2,M3,M4,V1,V2,V3
ECO2_PLAN_LAYERS := V1,M2,V2,M3,V3,M4
eco2_splice = python3 flow/eco2_splice.py --mapped $(1)/eco2_map.def --routed $(1)/eco2_routed.def --nets $(1)/eco2_nets.txt \
    --layers $(ECO2_ROUTE_LAYERS) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --kept $(1)/eco2_kept.tsv \
    --out $(1)/final.def 2>&1 \
    | tee $(1)/eco2_splice.log
eco2_finish = DESIGN=$(1) PNR_DIR=$(2) $(PNR) flow/eco2_finish.tcl 2>&1 | tee $(2)/eco2_finish.log

$(ECO2_PNR)/final.def: $(ECO2_PNR)/eco2_routed.def flow/eco2_splice.py
	$(call eco2_splice,$(ECO2_PNR))

$(L8ECO2_PNR)/final.def: $(L8ECO2_PNR)/eco2_routed.def flow/eco2_splice.py
	$(call eco2_splice,$(L8ECO2_PNR))

$(ECO2_PNR)/final.odb $(ECO2_PNR)/final.v &: $(ECO2_PNR)/final.def flow/eco2_finish.tcl
	$(call eco2_finish,$(DESIGN),$(ECO2_PNR))

$(L8ECO2_PNR)/final.odb $(L8ECO2_PNR)/final.v &: $(L8ECO2_PNR)/final.def flow/eco2_finish.tcl
	$(call eco2_finish,$(L8_DESIGN),$(L8ECO2_PNR))

$(ECO2_PNR)/final.gds: $(ECO2_PNR)/final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

$(L8ECO2_PNR)/final.gds: $(L8ECO2_PNR)/final.def flow/stream_gds.py
	DESIGN=$(L8_DESIGN) STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

.PHONY: eco2_layout l8eco2_layout
eco2_layout: $(addprefix $(ECO2_PNR)/final.,def odb v gds)
l8eco2_layout: $(addprefix $(L8ECO2_PNR)/final.,def odb v gds)

# Sign off each ECO 2 layout, then run the project's own checks on it; the release adds --release
.PHONY: eco2_signoff_run l8eco2_signoff_run
ECO2_SIGNOFF_FLAGS ?=
eco2_signoff_run: $(ECO2_RTL_LIST) $(ECO2_NETLIST)
	signoff run signoff/$(DESIGN)_eco2.toml -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) eco2_checks eco2_mask_list || status=1; exit $$status

l8eco2_signoff_run: $(L8ECO2_RTL_LIST) $(L8ECO2_NETLIST)
	signoff run signoff/$(L8_DESIGN)_eco2.toml -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) l8eco2_checks l8eco2_mask_list || status=1; exit $$status

# The mapping must stop on a spare input that the change leaves on its tie, and on a kind that no cluster holds;
# run on any layout with spares, the placed one of CI by default
ECO2_CASE_START ?= build/ci_spares/final.odb
ECO2_CASE_DIR ?= build/ci_spares/eco2_cases
.PHONY: eco2_map_fails
define eco2_map_case
	@mkdir -p $(ECO2_CASE_DIR)/$(1)
	PNR_DIR=$(ECO2_CASE_DIR)/$(1) ECO2_START=$(ECO2_CASE_START) ECO2_ANCHORS=/dev/null ECO2_CHANGE=tests/cases/eco2/$(1).tcl \
	    $(PNR) flow/eco2_map.tcl > $(ECO2_CASE_DIR)/$(1)/eco2_map.log 2>&1; status=$$?; \
	    grep -a 'eco2:' $(ECO2_CASE_DIR)/$(1)/eco2_map.log | tail -2; test $$status -ne 0
	grep -a -q -F '$(2)' $(ECO2_CASE_DIR)/$(1)/eco2_map.log
	! test -e $(ECO2_CASE_DIR)/$(1)/eco2_map.odb
endef
eco2_map_fails: $(ECO2_CASE_START)
	$(call eco2_map_case,input_left_on_tie,eco2: input B of lone_input left on its tie)
	$(call eco2_map_case,kind_without_spare,eco2: no spare of kind NOR3x1)
	@echo "eco2_map_fails: the input left on its tie and the kind without a spare were rejected"

# Hand-off views of both ECO 2 layouts, each with its spare list marking the spares used and its mask list, loaded
# side by side into the small test chip
.PHONY: eco2_handoff l8eco2_handoff
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
L8ECO2_HANDOFF_DIR := $(L8ECO2_DIR)/handoff
eco2_handoff: $(addprefix $(ECO2_PNR)/final.,odb def v gds)
	$(MAKE) handoff PNR_DIR=$(ECO2_PNR) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_SIGNOFF=build/signoff/$(DESIGN)_eco2 \
	    $(addprefix -o ,$(addprefix $(ECO2_PNR)/final.,odb def v gds))
	SPARES_USED=$(ECO2_PNR)/eco2_mapping.tsv SPARE_ODB=$(ECO2_PNR)/final.odb SPARE_TSV=$(SP_PNR)/spares.tsv \
	    SPARE_CLUSTERS=$(SP_PNR)/spare_clusters.tsv SPARE_LIST=$(ECO2_HANDOFF_DIR)/$(DESIGN)_spares.txt \
	    $(PNR) scripts/spare_list.tcl 2>&1 | tee $(ECO2_HANDOFF_DIR)/$(DESIGN)_spares.log
	$(MAKE) eco2_mask_list
	cp build/mask_list/$(DESIGN)_eco2.txt $(ECO2_HANDOFF_DIR)/$(DESIGN)_masks.txt

l8eco2_handoff: $(addprefix $(L8ECO2_PNR)/final.,odb def v gds) eco2_handoff
	$(MAKE) handoff handoff_load $(filter-out PNR_DIR=%,$(L8PR_VARS)) PNR_DIR=$(L8ECO2_PNR) HANDOFF_DIR=$(L8ECO2_HANDOFF_DIR) \
	    HANDOFF_SIGNOFF=build/signoff/$(L8_DESIGN)_eco2 LOAD_BESIDE="$(DESIGN)=$(abspath $(ECO2_HANDOFF_DIR))" \
	    $(addprefix -o ,$(addprefix $(L8ECO2_PNR)/final.,odb def v gds))
	SPARES_USED=$(L8ECO2_PNR)/eco2_mapping.tsv SPARE_ODB=$(L8ECO2_PNR)/final.odb SPARE_TSV=$(L8SP_PNR)/spares.tsv \
	    SPARE_CLUSTERS=$(L8SP_PNR)/spare_clusters.tsv SPARE_LIST=$(L8ECO2_HANDOFF_DIR)/$(L8_DESIGN)_spares.txt \
	    $(PNR) scripts/spare_list.tcl 2>&1 | tee $(L8ECO2_HANDOFF_DIR)/$(L8_DESIGN)_spares.log
	$(MAKE) l8eco2_mask_list
	cp build/mask_list/$(L8_DESIGN)_eco2.txt $(L8ECO2_HANDOFF_DIR)/$(L8_DESIGN)_masks.txt

# Pictures of both ECO 2 layouts for the documents: macros, spares (used ones marked) and the changed nets' routes
.PHONY: eco2_pictures
ECO2_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
eco2_picture = QT_QPA_PLATFORM=offscreen $(MASK_LIST_PYTHON) scripts/eco2_picture.py --def $(1)/final.def \
    --nets $(1)/eco2_nets.txt --mapping $(1)/eco2_mapping.tsv --lef $(ECO2_PICTURE_LEFS) --png $(2)
eco2_pictures: $(ECO2_PNR)/final.def $(L8ECO2_PNR)/final.def
	$(call eco2_picture,$(ECO2_PNR),doc/$(DESIGN)_eco2.png)
	$(call eco2_picture,$(L8ECO2_PNR),doc/$(L8_DESIGN)_eco2.png)

# Tables of both changes for the run records: each used spare with its cluster and the distances to its drivers and
# loads, the spares left by kind, and the changed nets' wire by layer before and after
.PHONY: eco2_spare_tables
ECO2_TABLE_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
eco2_spare_table = python3 scripts/eco2_spare_table.py --before $(1)/final.def --after $(2)/final.def \
    --nets $(2)/eco2_nets.txt --mapping $(2)/eco2_mapping.tsv --spares $(1)/spares.tsv --lef $(ECO2_TABLE_LEFS) \
    --title "$(3): ECO 2 on release 2.2" --out runs/29_eco2_spares_$(3).txt
eco2_spare_tables: $(ECO2_PNR)/final.def $(L8ECO2_PNR)/final.def
	$(call eco2_spare_table,$(SP_PNR),$(ECO2_PNR),$(DESIGN))
	$(call eco2_spare_table,$(L8SP_PNR),$(L8ECO2_PNR),$(L8_DESIGN))
