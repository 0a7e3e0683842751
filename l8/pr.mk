# Power-recovered eight-lane derivative: the same cell portolan_pra_l8, built into a folder of its own

L8PR_DIR := build/l8_pr
L8PR_SRC := $(L8PR_DIR)/src
L8PR_RTL_LIST := $(L8PR_DIR)/files.f
L8PR_SYN_DIR := $(L8PR_DIR)/syn
L8PR_NETLIST := $(L8PR_SYN_DIR)/$(L8_DESIGN).v
L8PR_PNR := $(L8PR_DIR)/pnr
L8PR_SIGNOFF := signoff/$(L8_DESIGN)_pr.toml
L8PR_PATCHES := $(L8_PATCHES) l8/power.patch

# Release 2.0's die height, which fixes its outline (204.12 x 136.08 um box)
L8PR_HEIGHT := 136.08

# Every make of the recovered derivative runs the common rules with these names and folders
L8PR_VARS = DESIGN=$(L8_DESIGN) SYN_DIR=$(L8PR_SYN_DIR) PNR_DIR=$(L8PR_PNR) RTL_LIST=$(L8PR_RTL_LIST) \
    FLOORPLAN_HEIGHT=$(L8PR_HEIGHT) NOTCH_CORNER_KEEPOUT=6 REPAIR_CLOSE_REACHABLE=1 $(L8PR_FLOW_VARS)

.PHONY: l8pr_sources l8pr_synth l8pr_floorplan l8pr_place l8pr_cts l8pr_global_route l8pr_layout

# Copy the derivative's sources as l8.mk does, with the power patch on top of its own
L8PR_NEW_SRC := $(L8PR_DIR)/src.new
l8pr_sources: $(L8PR_RTL_LIST)
$(L8PR_RTL_LIST): $(L8PR_PATCHES) $(L8_BASE_FILES)
	rm -rf $(L8PR_NEW_SRC)
	mkdir -p $(L8PR_NEW_SRC)/tests $(L8PR_SRC)
	cp -r rtl tb $(L8PR_NEW_SRC)/
	cp -r tests/scan $(L8PR_NEW_SRC)/tests/
	for patch_file in $(L8PR_PATCHES); do patch -s -p1 -d $(L8PR_NEW_SRC) < $$patch_file || exit 1; done
	cd $(L8PR_SRC) && find . -type f | while read -r file; do test -e ../src.new/$$file || rm $$file; done
	cd $(L8PR_NEW_SRC) && find . -type f | while read -r file; do \
	    cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; done
	rm -rf $(L8PR_NEW_SRC)
	sed 's@^rtl/@$(L8PR_SRC)/rtl/@' $(L8PR_SRC)/rtl/files.f > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize and lay out with the common scripts
l8pr_synth: $(L8PR_RTL_LIST)
	$(MAKE) synth $(L8PR_VARS)

l8pr_floorplan l8pr_place l8pr_cts l8pr_global_route: l8pr_%: $(L8PR_RTL_LIST)
	$(MAKE) $* $(L8PR_VARS)

l8pr_layout: $(L8PR_RTL_LIST)
	$(MAKE) final gds $(L8PR_VARS)

# Flow settings and stages of the recovered derivative
include l8/pr_flow.mk

# The upset run of ECO 1 on the recovered derivative's RTL
L8PR_UPSET_DIR := build/checks_l8_pr/upset
.PHONY: l8pr_upset
l8pr_upset: $(L8PR_RTL_LIST)
	@mkdir -p $(L8PR_UPSET_DIR)
	$(call sim_upset,$(L8PR_RTL_LIST),$(L8PR_SRC),$(L8PR_UPSET_DIR)/sim.log) \
	    || { echo "l8pr_upset: FAIL (see $(L8PR_UPSET_DIR)/sim.log)"; exit 1; }
	grep -q 'BENCH PASS' $(L8PR_UPSET_DIR)/sim.log || { echo "l8pr_upset: FAIL (no BENCH PASS in $(L8PR_UPSET_DIR)/sim.log)"; exit 1; }
	@echo "l8pr_upset: PASS"

# The upset run must kill the row-sum mutant that sign-off's bench leaves alive: the high half of the error count
# never takes the low half's carry, so the count reads 34 after the run's 65,661 errors
L8PR_UPSET_CASE := build/checks_l8_pr/cases/upset_low_full
L8PR_UPSET_PATCH := tests/cases/upset/row_sum_low_full_stuck_0.patch
.PHONY: l8pr_upset_fails
l8pr_upset_fails: $(L8PR_RTL_LIST) $(L8PR_UPSET_PATCH)
	rm -rf $(L8PR_UPSET_CASE)
	mkdir -p $(L8PR_UPSET_CASE)
	cp -r $(L8PR_SRC) $(L8PR_UPSET_CASE)/src
	patch -s -p1 -d $(L8PR_UPSET_CASE)/src < $(L8PR_UPSET_PATCH)
	! cmp -s $(L8PR_SRC)/rtl/pra_regs.sv $(L8PR_UPSET_CASE)/src/rtl/pra_regs.sv
	sed 's@^$(L8PR_SRC)/@$(L8PR_UPSET_CASE)/src/@' $(L8PR_RTL_LIST) > $(L8PR_UPSET_CASE)/files.f
	! grep -q '^$(L8PR_SRC)/' $(L8PR_UPSET_CASE)/files.f
	$(call sim_upset,$(L8PR_UPSET_CASE)/files.f,$(L8PR_UPSET_CASE)/src,$(L8PR_UPSET_CASE)/sim.log) > /dev/null || true
	! grep -a -q 'BENCH PASS' $(L8PR_UPSET_CASE)/sim.log
	grep -a 'BENCH FAIL' $(L8PR_UPSET_CASE)/sim.log
	grep -a 'register 118 reads 34, expected 65661' $(L8PR_UPSET_CASE)/sim.log
	@echo "l8pr_upset_fails: the upset run killed the row-sum mutant that sign-off's bench leaves alive"

# The project's checks on the recovered layout, its netlist, its sign-off run and its RTL
L8PR_FINAL_FILES := $(addprefix $(L8PR_PNR)/final.,odb def v gds)
L8PR_CHECK_VARS = $(L8PR_VARS) CHECKS_DIR=build/checks_l8_pr CHECKS_SIGNOFF=build/signoff/$(L8_DESIGN)_pr \
    SCAN_BENCH=$(L8PR_SRC)/tests/scan/scan_shift_tb.sv XCHECK_BENCH=$(L8PR_SRC)/tb/xcheck_tb.sv
.PHONY: l8pr_checks l8pr_check_floorplan l8pr_checks_fail
l8pr_checks: $(L8PR_RTL_LIST)
	$(MAKE) -k checks report_paths $(L8PR_CHECK_VARS) $(addprefix -o ,$(L8PR_FINAL_FILES))

# The macros keep release 2.0's places and orientations, and the pins their sides
l8pr_check_floorplan: $(L8PR_RTL_LIST)
	$(MAKE) check_floorplan $(L8PR_VARS) NETLIST=$(L8PR_NETLIST) CHECK_DEF=$(CHECK_L8PR_DEF) \
	    $(addprefix -o ,$(L8PR_FINAL_FILES))
CHECK_L8PR_DEF ?= $(L8PR_PNR)/3_3_place.def

# Each check must reject its bad input on the recovered layout too
l8pr_checks_fail: $(L8PR_RTL_LIST)
	$(MAKE) -k checks-fail check_floorplan_fails $(L8PR_CHECK_VARS) NETLIST=$(L8PR_NETLIST) CHECK_DEF=$(L8PR_PNR)/final.def \
	    $(addprefix -o ,$(L8PR_FINAL_FILES))

# Sign off the recovered derivative against release 2.0's layout, then run the project's own checks on it
.PHONY: l8pr_signoff l8pr_signoff_run
l8pr_signoff: l8pr_layout $(L8_PNR)/final.def
	$(MAKE) l8pr_signoff_run

l8pr_signoff_run: $(L8PR_RTL_LIST)
	signoff run $(L8PR_SIGNOFF) -j $(SIGNOFF_JOBS); status=$$?; \
	    $(MAKE) l8pr_checks || status=1; \
	    $(MAKE) l8pr_upset || status=1; \
	    $(MAKE) l8pr_check_floorplan CHECK_L8PR_DEF=$(L8PR_PNR)/final.def || status=1; \
	    $(MAKE) l8pr_macros_kept || status=1; exit $$status

# Hand-off views under the cell's own name, loaded into a chip beside a slice of release 1.1's layout
.PHONY: l8pr_handoff l8pr_picture
L8PR_HANDOFF_DIR := $(L8PR_DIR)/handoff
l8pr_handoff: $(L8PR_FINAL_FILES)
	$(MAKE) handoff handoff_load $(L8PR_VARS) HANDOFF_DIR=$(L8PR_HANDOFF_DIR) HANDOFF_SIGNOFF=build/signoff/$(L8_DESIGN)_pr \
	    LOAD_BESIDE="portolan_pra=$(abspath build/eco/handoff)" $(addprefix -o ,$(L8PR_FINAL_FILES))

# Pictures of the recovered layout
l8pr_picture: $(L8PR_FINAL_FILES)
	$(MAKE) picture $(L8PR_VARS) PICTURE_DEF=$(L8PR_PNR)/3_3_place.def PICTURE_PNG=doc/$(L8_DESIGN)_pr_placed.png \
	    $(addprefix -o ,$(L8PR_FINAL_FILES))
	PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" $(MAKE) picture $(L8PR_VARS) PICTURE_DEF=$(L8PR_PNR)/final.def \
	    PICTURE_PNG=doc/$(L8_DESIGN)_pr.png $(addprefix -o ,$(L8PR_FINAL_FILES))

# The macros keep release 2.0's places and orientations
.PHONY: l8pr_macros_kept l8pr_macros_kept_fails
l8pr_macros_kept: $(L8PR_PNR)/final.def $(L8_PNR)/final.def
	MACROS_DEF=$(L8PR_PNR)/final.def MACROS_REFERENCE=$(L8_PNR)/final.def tclsh scripts/check_macros_kept.tcl

# The check must reject bank 3 moved by one micron and bank 7 turned
L8PR_MOVED_DEF := build/tests/macros_moved.def
l8pr_macros_kept_fails: $(L8_PNR)/final.def
	@mkdir -p build/tests
	sed -e 's/^\(    - g_bank\\\[3\\\]\.u_bank\.u_macro fakeregfile_128x64 + FIXED ( \)58572/\159572/' \
	    -e 's/^\(    - g_bank\\\[7\\\]\.u_bank\.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* ) \)FS/\1S/' \
	    $(L8_PNR)/final.def > $(L8PR_MOVED_DEF)
	MACROS_DEF=$(L8PR_MOVED_DEF) MACROS_REFERENCE=$(L8_PNR)/final.def tclsh scripts/check_macros_kept.tcl \
	    > build/tests/macros_moved.log; status=$$?; cat build/tests/macros_moved.log; test $$status -ne 0
	grep -q 'g_bank\\\[3\\\].u_bank.u_macro is fakeregfile_128x64 59572 100272 N FIXED' build/tests/macros_moved.log
	grep -q 'g_bank\\\[7\\\].u_bank.u_macro is fakeregfile_128x64 91500 2232 S FIXED' build/tests/macros_moved.log
	@echo "l8pr_macros_kept_fails: the moved and the turned bank were rejected"
