# Project checks of the ECO 2 layouts

ECO2_CHECKS_DIR := build/checks_eco2
L8ECO2_CHECKS_DIR := build/checks_l8_eco2
ECO2_FINAL_FILES := $(addprefix $(ECO2_PNR)/final.,odb def v gds)
L8ECO2_FINAL_FILES := $(addprefix $(L8ECO2_PNR)/final.,odb def v gds)

.PHONY: eco2_check_spares l8eco2_check_spares eco2_check_spares_fails eco2_checks l8eco2_checks eco2_upset l8eco2_upset

# The spare check after the change, with the spares that it used
eco2_check_spares:
	@mkdir -p $(ECO2_CHECKS_DIR)
	SPARES_USED=$(ECO2_PNR)/eco2_mapping.tsv \
	    $(call check_spares,$(ECO2_PNR)/final.def,$(SP_PNR)/spares.tsv,$(ECO2_CHECKS_DIR)/check_spares.log)
	grep -q 'check_spares: PASS' $(ECO2_CHECKS_DIR)/check_spares.log

l8eco2_check_spares:
	@mkdir -p $(L8ECO2_CHECKS_DIR)
	SPARES_USED=$(L8ECO2_PNR)/eco2_mapping.tsv \
	    $(call check_spares,$(L8ECO2_PNR)/final.def,$(L8SP_PNR)/spares.tsv,$(L8ECO2_CHECKS_DIR)/check_spares.log)
	grep -q 'check_spares: PASS' $(L8ECO2_CHECKS_DIR)/check_spares.log

# The check must reject a used spare whose input went back onto its tie
ECO2_SPARE_CASE := $(SPARE_CASES_DIR)/eco2
eco2_check_spares_fails:
	@mkdir -p $(ECO2_SPARE_CASE)
	GOOD_DEF=$(ECO2_PNR)/final.def BAD_DEF=$(ECO2_SPARE_CASE)/used_input_tied.def SPARES_USED=$(ECO2_PNR)/eco2_mapping.tsv \
	    $(CHECKS_OPENROAD) tests/cases/spares/used_input_tied.tcl > $(ECO2_SPARE_CASE)/used_input_tied.case.log 2>&1; \
	    status=$$?; grep '^used_input_tied' $(ECO2_SPARE_CASE)/used_input_tied.case.log; test $$status -eq 0
	SPARES_DEF=$(ECO2_SPARE_CASE)/used_input_tied.def SPARES_LIST=$(SP_PNR)/spares.tsv \
	    SPARES_USED=$(ECO2_PNR)/eco2_mapping.tsv $(CHECKS_OPENROAD) scripts/check_spares.tcl \
	    > $(ECO2_SPARE_CASE)/used_input_tied.log 2>&1; status=$$?; grep -a 'FAIL' $(ECO2_SPARE_CASE)/used_input_tied.log; \
	    test $$status -ne 0
	spare=$$(sed -n 's@^used_input_tied: \(spare_c[0-9]*_INVx1_[0-9]*\)/A moved .*@\1@p' \
	    $(ECO2_SPARE_CASE)/used_input_tied.case.log); \
	    test -n "$$spare" && grep -q -F "FAIL used: $$spare is used but reads only its tie" $(ECO2_SPARE_CASE)/used_input_tied.log
	@echo "eco2_check_spares_fails: the used spare back on its tie was rejected"

# ECO 1's upset run on each block's ECO 2 sources
eco2_upset: $(ECO2_RTL_LIST)
	@mkdir -p $(ECO2_CHECKS_DIR)/upset
	$(call sim_upset,$(ECO2_RTL_LIST),$(ECO2_SRC),$(ECO2_CHECKS_DIR)/upset/sim.log) \
	    || { echo "eco2_upset: FAIL (see $(ECO2_CHECKS_DIR)/upset/sim.log)"; exit 1; }
	grep -q 'BENCH PASS' $(ECO2_CHECKS_DIR)/upset/sim.log || { echo "eco2_upset: FAIL (no BENCH PASS)"; exit 1; }
	@echo "eco2_upset: PASS"

l8eco2_upset: $(L8ECO2_RTL_LIST)
	@mkdir -p $(L8ECO2_CHECKS_DIR)/upset
	$(call sim_upset,$(L8ECO2_RTL_LIST),$(L8ECO2_SRC),$(L8ECO2_CHECKS_DIR)/upset/sim.log) \
	    || { echo "l8eco2_upset: FAIL (see $(L8ECO2_CHECKS_DIR)/upset/sim.log)"; exit 1; }
	grep -q 'BENCH PASS' $(L8ECO2_CHECKS_DIR)/upset/sim.log || { echo "l8eco2_upset: FAIL (no BENCH PASS)"; exit 1; }
	@echo "l8eco2_upset: PASS"

# The four-state reset check on each ECO 2 netlist, on the RVT models that the scan check writes, so that the
# hand-made gates are simulated in four states too. The bench is the block's own, less scan_out in its
# controls: the chains' unreset flops leave scan_out unknown in a netlist, while the RTL drives it known.
# $(1) checks folder, $(2) the block's bench
define eco2_xcheck_netlist
	@mkdir -p $(1)/xcheck_netlist
	sed 's/if ($$isunknown(controls)) begin/if ($$isunknown(controls[$$bits(controls)-1:8])) begin/' $(2) \
	    > $(1)/xcheck_netlist/xcheck_netlist_tb.sv
	grep -q 'isunknown(controls\[' $(1)/xcheck_netlist/xcheck_netlist_tb.sv || { echo "xcheck_netlist: FAIL, the bench's check was not found"; exit 1; }
	test -s $(1)/scan_shift/netlist.v || { echo "xcheck_netlist: FAIL, no netlist on RVT models (run the scan check first)"; exit 1; }
	echo $(1)/scan_shift/netlist.v > $(1)/xcheck_netlist/files.f
	$(MAKE) -s sim_xcheck_run XCHECK_LIST=$(1)/xcheck_netlist/files.f XCHECK_BENCH=$(1)/xcheck_netlist/xcheck_netlist_tb.sv \
	    XCHECK_LOG=$(1)/xcheck_netlist/sim.log || { echo "xcheck_netlist: FAIL (see $(1)/xcheck_netlist/sim.log)"; exit 1; }
	grep -q 'XCHECK PASS' $(1)/xcheck_netlist/sim.log || { echo "xcheck_netlist: FAIL (no XCHECK PASS)"; exit 1; }
	@echo "xcheck_netlist: PASS"
endef

.PHONY: sim_xcheck_run eco2_xcheck_netlist l8eco2_xcheck_netlist eco2_xcheck_netlist_fails
sim_xcheck_run:
	$(call sim_xcheck,$(XCHECK_LIST),$(XCHECK_LOG))

eco2_xcheck_netlist:
	$(call eco2_xcheck_netlist,$(ECO2_CHECKS_DIR),tb/xcheck_tb.sv)

l8eco2_xcheck_netlist:
	$(call eco2_xcheck_netlist,$(L8ECO2_CHECKS_DIR),$(L8ECO2_SRC)/tb/xcheck_tb.sv)

# The netlist check must fail where the ECO's new next state of apb_pready is cut and left unknown. It cannot see an
# unknown HALT: its bench offers no aggressor and makes no APB transfer, so HALT reaches no control output.
ECO2_XCHECK_CASE := $(ECO2_CHECKS_DIR)/xcheck_netlist_case
eco2_xcheck_netlist_fails:
	@mkdir -p $(ECO2_XCHECK_CASE)/scan_shift
	grep -c '\.D(eco2_apb_pready_next)' $(ECO2_CHECKS_DIR)/scan_shift/netlist.v | grep -qx 1
	sed 's/\.D(eco2_apb_pready_next)/.D(1'"'"'bx)/' $(ECO2_CHECKS_DIR)/scan_shift/netlist.v > $(ECO2_XCHECK_CASE)/scan_shift/netlist.v
	! $(MAKE) -s eco2_xcheck_netlist ECO2_CHECKS_DIR=$(ECO2_XCHECK_CASE) > $(ECO2_XCHECK_CASE)/case.log 2>&1
	grep 'XCHECK FAIL' $(ECO2_XCHECK_CASE)/case.log
	@echo "eco2_xcheck_netlist_fails: the unknown apb_pready was rejected"

# The project's own checks on each ECO 2 layout, as on release 2.2's, with the macros against their first places
ECO2_CHECK_VARS = CHECKS_DIR=$(ECO2_CHECKS_DIR) CHECKS_DEF=$(ECO2_PNR)/final.def CHECKS_NETLIST=$(ECO2_PNR)/final.v \
    CHECKS_SIGNOFF=build/signoff/$(DESIGN)_eco2 RTL_LIST=$(ECO2_RTL_LIST) SYN_DIR=$(ECO2_SYN_DIR) \
    CHECK_DEF=$(ECO2_PNR)/final.def
eco2_checks:
	status=0; \
	    $(MAKE) -k checks report_paths check_floorplan eco2_upset eco2_check_spares eco2_check_spares_fails \
	        $(ECO2_CHECK_VARS) $(addprefix -o ,$(ECO2_FINAL_FILES) $(ECO2_RTL_LIST)) || status=1; \
	    MACROS_DEF=$(ECO2_PNR)/final.def MACROS_REFERENCE=$(PNR_DIR)/final.def tclsh scripts/check_macros_kept.tcl \
	        || status=1; \
	    $(MAKE) eco2_xcheck_netlist || status=1; \
	    $(MAKE) eco2_xcheck_netlist_fails || status=1; \
	    exit $$status

L8ECO2_CHECK_VARS = $(filter-out SYN_DIR=% PNR_DIR=% RTL_LIST=%,$(L8PR_VARS)) SYN_DIR=$(L8ECO2_SYN_DIR) \
    PNR_DIR=$(L8ECO2_PNR) RTL_LIST=$(L8ECO2_RTL_LIST) CHECKS_DIR=$(L8ECO2_CHECKS_DIR) \
    CHECKS_DEF=$(L8ECO2_PNR)/final.def CHECKS_NETLIST=$(L8ECO2_PNR)/final.v \
    CHECKS_SIGNOFF=build/signoff/$(L8_DESIGN)_eco2 SCAN_BENCH=$(L8ECO2_SRC)/tests/scan/scan_shift_tb.sv \
    XCHECK_BENCH=$(L8ECO2_SRC)/tb/xcheck_tb.sv CHECK_DEF=$(L8ECO2_PNR)/final.def
l8eco2_checks:
	status=0; \
	    $(MAKE) -k checks report_paths check_floorplan l8eco2_upset l8eco2_check_spares $(L8ECO2_CHECK_VARS) \
	        $(addprefix -o ,$(L8ECO2_FINAL_FILES) $(L8ECO2_RTL_LIST)) || status=1; \
	    MACROS_DEF=$(L8ECO2_PNR)/final.def MACROS_REFERENCE=$(L8_PNR)/final.def tclsh scripts/check_macros_kept.tcl \
	        || status=1; \
	    $(MAKE) l8eco2_xcheck_netlist || status=1; \
	    exit $$status

# The masks that ECO 2 changes: each block's GDS against release 2.2's, layer by layer and cell by cell, with the
# plan's layers alone allowed to differ
.PHONY: eco2_mask_list l8eco2_mask_list ci_mask_list
eco2_mask_list: $(ECO2_PNR)/final.gds $(SP_PNR)/final.gds
	$(MAKE) mask_list_$(DESIGN)_eco2 OLD_GDS=$(SP_PNR)/final.gds NEW_GDS=$(ECO2_PNR)/final.gds TOP=$(DESIGN) \
	    ALLOWED=$(ECO2_PLAN_LAYERS) $(addprefix -o ,$(ECO2_FINAL_FILES) $(SP_FINAL_FILES))

l8eco2_mask_list: $(L8ECO2_PNR)/final.gds $(L8SP_PNR)/final.gds
	$(MAKE) mask_list_$(L8_DESIGN)_eco2 OLD_GDS=$(L8SP_PNR)/final.gds NEW_GDS=$(L8ECO2_PNR)/final.gds TOP=$(L8_DESIGN) \
	    ALLOWED=$(ECO2_PLAN_LAYERS) $(addprefix -o ,$(L8ECO2_FINAL_FILES) $(L8SP_FINAL_FILES))

# CI: the mask list's bad cases on a GDS of the placed layout with its spares, since CI routes nothing
ci_mask_list: build/ci_spares/final.def
	STREAM_DEF=$< STREAM_GDS=build/ci_spares/final.gds QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py
	$(MAKE) mask_list_fails MASK_LIST_CASE_GDS=build/ci_spares/final.gds
