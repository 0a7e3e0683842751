# Eight-lane derivative portolan_pra_l8: release 1.1's RTL at eight lanes, on its own outline

L8_DESIGN := portolan_pra_l8
L8_DIR := build/l8
L8_SRC := $(L8_DIR)/src
L8_RTL_LIST := $(L8_DIR)/files.f
L8_SYN_DIR := $(L8_DIR)/syn
L8_NETLIST := $(L8_SYN_DIR)/$(L8_DESIGN).v
L8_PNR := $(L8_DIR)/pnr
L8_SIGNOFF := signoff/$(L8_DESIGN).toml
L8_PATCHES := $(ECO_PATCHES) l8/rtl.patch l8/tb.patch

# Every make of the derivative runs the common rules with these names and folders
L8_VARS := DESIGN=$(L8_DESIGN) SYN_DIR=$(L8_SYN_DIR) PNR_DIR=$(L8_PNR) RTL_LIST=$(L8_RTL_LIST)

.PHONY: l8_sources l8_synth l8_floorplan l8_place l8_global_route l8_layout

# Copy the 1.0 RTL, testbench and scan bench, then apply ECO 1's patches and the derivative's own
# The copy is made beside the sources, and only files whose content differs replace them, so that a changed patch
# of the bench does not date the RTL and start synthesis again.
L8_BASE_FILES := $(ECO_BASE_FILES) tests/scan/scan_shift_tb.sv
L8_NEW_SRC := $(L8_DIR)/src.new
l8_sources: $(L8_RTL_LIST)
$(L8_RTL_LIST): $(L8_PATCHES) $(L8_BASE_FILES)
	rm -rf $(L8_NEW_SRC)
	mkdir -p $(L8_NEW_SRC)/tests $(L8_SRC)
	cp -r rtl tb $(L8_NEW_SRC)/
	cp -r tests/scan $(L8_NEW_SRC)/tests/
	for patch_file in $(L8_PATCHES); do patch -s -p1 -d $(L8_NEW_SRC) < $$patch_file || exit 1; done
	cd $(L8_SRC) && find . -type f | while read -r file; do test -e ../src.new/$$file || rm $$file; done
	cd $(L8_NEW_SRC) && find . -type f | while read -r file; do \
	    cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; done
	rm -rf $(L8_NEW_SRC)
	sed 's@^rtl/@$(L8_SRC)/rtl/@' $(L8_SRC)/rtl/files.f > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize and lay out the derivative with the common scripts and settings
l8_synth: $(L8_RTL_LIST)
	$(MAKE) synth $(L8_VARS)

l8_floorplan l8_place l8_global_route: l8_%: $(L8_RTL_LIST)
	$(MAKE) $* $(L8_VARS)

l8_layout: $(L8_RTL_LIST)
	$(MAKE) final gds $(L8_VARS)

# Supply feed at the derivative's own bump phase, and the chip's rule for that phase
L8_POWER_SOURCES := signoff/$(L8_DESIGN)_power_sources.toml
L8_BUMP_RULE := doc/bump_placement_l8.rst
L8_BUMP_X := 75.0
L8_BUMP_Y := 17.5
L8_FINAL_FILES := $(addprefix $(L8_PNR)/final.,odb def v gds)
.PHONY: l8_power_sources
l8_power_sources: $(L8_PNR)/final.def
	$(MAKE) power_sources $(L8_VARS) POWER_SOURCES=$(L8_POWER_SOURCES) BUMP_RULE=$(L8_BUMP_RULE) \
	    BUMP_X=$(L8_BUMP_X) BUMP_Y=$(L8_BUMP_Y) POWER_SOURCES_TARGET=l8_power_sources $(addprefix -o ,$(L8_FINAL_FILES))

# The project's checks on the derivative's layout, its netlist, its sign-off run and its RTL
L8_CHECK_VARS = $(L8_VARS) CHECKS_DIR=build/checks_l8 CHECKS_SIGNOFF=build/signoff/$(L8_DESIGN) \
    SCAN_BENCH=$(L8_SRC)/tests/scan/scan_shift_tb.sv XCHECK_BENCH=$(L8_SRC)/tb/xcheck_tb.sv
.PHONY: l8_checks l8_checks_fail l8_check_floorplan l8_upset
l8_checks: $(L8_RTL_LIST)
	$(MAKE) -k checks report_paths $(L8_CHECK_VARS) $(addprefix -o ,$(L8_FINAL_FILES))

l8_check_floorplan: $(L8_RTL_LIST)
	$(MAKE) check_floorplan $(L8_VARS) NETLIST=$(L8_NETLIST) CHECK_DEF=$(CHECK_L8_DEF) $(addprefix -o ,$(L8_FINAL_FILES))
CHECK_L8_DEF ?= $(L8_PNR)/3_3_place.def

# Each changed check must reject a bad input on the derivative's layout too
l8_checks_fail: $(L8_RTL_LIST)
	$(MAKE) -k checks-fail check_floorplan_fails $(L8_CHECK_VARS) NETLIST=$(L8_NETLIST) CHECK_DEF=$(L8_PNR)/final.def \
	    $(addprefix -o ,$(L8_FINAL_FILES))

# The upset run of ECO 1, on the derivative's RTL
L8_UPSET_DIR := build/checks_l8/upset
l8_upset: $(L8_RTL_LIST)
	@mkdir -p $(L8_UPSET_DIR)
	$(call sim_upset,$(L8_RTL_LIST),$(L8_SRC),$(L8_UPSET_DIR)/sim.log) \
	    || { echo "l8_upset: FAIL (see $(L8_UPSET_DIR)/sim.log)"; exit 1; }
	grep -q 'BENCH PASS' $(L8_UPSET_DIR)/sim.log || { echo "l8_upset: FAIL (no BENCH PASS in $(L8_UPSET_DIR)/sim.log)"; exit 1; }
	@echo "l8_upset: PASS"

# Sign off the derivative, then run the project's own checks on it
.PHONY: l8_signoff l8_signoff_run
l8_signoff: l8_layout l8_power_sources
	$(MAKE) l8_signoff_run

l8_signoff_run: $(L8_RTL_LIST)
	signoff run $(L8_SIGNOFF) -j $(SIGNOFF_JOBS); status=$$?; \
	    $(MAKE) l8_checks || status=1; \
	    $(MAKE) l8_upset || status=1; \
	    $(MAKE) l8_check_floorplan CHECK_L8_DEF=$(L8_PNR)/final.def || status=1; exit $$status

# Hand-off views of the derivative, loaded into a chip beside a slice of release 1.1's layout
.PHONY: l8_handoff l8_picture
L8_HANDOFF_DIR := $(L8_DIR)/handoff
l8_handoff: $(L8_FINAL_FILES)
	$(MAKE) handoff handoff_load $(L8_VARS) HANDOFF_DIR=$(L8_HANDOFF_DIR) HANDOFF_SIGNOFF=build/signoff/$(L8_DESIGN) \
	    LOAD_BESIDE="portolan_pra=$(abspath build/eco/handoff)" $(addprefix -o ,$(L8_FINAL_FILES))

# Pictures of the derivative's placed and routed layouts
l8_picture: $(L8_FINAL_FILES)
	$(MAKE) picture $(L8_VARS) PICTURE_DEF=$(L8_PNR)/3_3_place.def PICTURE_PNG=doc/$(L8_DESIGN)_placed.png \
	    $(addprefix -o ,$(L8_FINAL_FILES))
	PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" $(MAKE) picture $(L8_VARS) PICTURE_DEF=$(L8_PNR)/final.def \
	    PICTURE_PNG=doc/$(L8_DESIGN).png $(addprefix -o ,$(L8_FINAL_FILES))

# The derivative's upset run must fail on a counter that never counts
L8_UPSET_CASE := build/checks_l8/cases/upset
.PHONY: l8_upset_fails
l8_upset_fails: $(L8_RTL_LIST)
	rm -rf $(L8_UPSET_CASE)
	mkdir -p $(L8_UPSET_CASE)
	cp -r $(L8_SRC) $(L8_UPSET_CASE)/src
	sed -i 's/row_sum_error_low + 16.(evt_row_sum_error)/row_sum_error_low/' $(L8_UPSET_CASE)/src/rtl/pra_regs.sv
	! cmp -s $(L8_SRC)/rtl/pra_regs.sv $(L8_UPSET_CASE)/src/rtl/pra_regs.sv
	sed 's@^$(L8_SRC)/@$(L8_UPSET_CASE)/src/@' $(L8_RTL_LIST) > $(L8_UPSET_CASE)/files.f
	$(call sim_upset,$(L8_UPSET_CASE)/files.f,$(L8_UPSET_CASE)/src,$(L8_UPSET_CASE)/sim.log) > /dev/null || true
	! grep -a -q 'BENCH PASS' $(L8_UPSET_CASE)/sim.log
	grep -a 'BENCH FAIL' $(L8_UPSET_CASE)/sim.log
	grep -a -q 'reads 0, expected' $(L8_UPSET_CASE)/sim.log
	@echo "l8_upset_fails: the counter that never counts was rejected"

# The floorplan check must reject a lone header turned away from the level table
L8_BAD_DEF := build/tests/floorplan_turned_header.def
.PHONY: l8_check_floorplan_fails
l8_check_floorplan_fails: $(L8_RTL_LIST)
	@mkdir -p build/tests
	GOOD_DEF=$(CHECK_L8_DEF) BAD_DEF=$(L8_BAD_DEF) openroad -no_splash -exit tests/cases/floorplan_turned_header.tcl
	CHECK_DEF=$(L8_BAD_DEF) NETLIST=$(L8_NETLIST) openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > build/tests/floorplan_turned_header.log; status=$$?; grep '^FAIL' build/tests/floorplan_turned_header.log; \
	    test $$status -ne 0
	grep -q '9 banks and header do not form pairs' build/tests/floorplan_turned_header.log
	@echo "l8_check_floorplan_fails: the turned header was rejected"

# The chip load must reject a second block whose model has lost a pin of its abstract
L8_BAD_LOAD := $(L8_HANDOFF_DIR)/checks/bad_beside
.PHONY: l8_handoff_load_fails
l8_handoff_load_fails: $(L8_HANDOFF_DIR)/$(L8_DESIGN).lef
	rm -rf $(L8_BAD_LOAD)
	mkdir -p $(L8_BAD_LOAD)
	cp build/eco/handoff/portolan_pra.lef $(L8_BAD_LOAD)/
	sed 's/pin("fill_valid")/pin("fill_valid_lost")/' build/eco/handoff/portolan_pra_slow.lib > $(L8_BAD_LOAD)/portolan_pra_slow.lib
	! cmp -s build/eco/handoff/portolan_pra_slow.lib $(L8_BAD_LOAD)/portolan_pra_slow.lib
	DESIGN=$(L8_DESIGN) HANDOFF_DIR=$(L8_HANDOFF_DIR) LOAD_BESIDE="portolan_pra=$(abspath $(L8_BAD_LOAD))" LOAD_CORNER=slow \
	    LOAD_TECH_LEF=$(L8_HANDOFF_DIR)/checks/tech_overlap.lef LOAD_DIR=$(L8_BAD_LOAD) $(HANDOFF_OPENROAD) flow/handoff_load.tcl \
	    > $(L8_BAD_LOAD)/load.log 2>&1; status=$$?; grep -a 'handoff_load: FAIL' $(L8_BAD_LOAD)/load.log; test $$status -ne 0
	grep -a -q 'portolan_pra: pin fill_valid is in only one of the abstract and the model' $(L8_BAD_LOAD)/load.log
	@echo "l8_handoff_load_fails: the second block with a lost pin was rejected"

# The hand-off's read-back checks must reject their bad inputs on the derivative's views too
.PHONY: l8_handoff_fails
l8_handoff_fails: $(L8_FINAL_FILES)
	$(MAKE) handoff_fails $(L8_VARS) HANDOFF_DIR=$(L8_HANDOFF_DIR) $(addprefix -o ,$(L8_FINAL_FILES))
