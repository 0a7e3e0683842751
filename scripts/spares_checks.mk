# Project checks of the spare layouts of release 2.2

SPARE_MIN_TRACKS ?= 2
SP_CHECKS_DIR := build/checks_sp
L8SP_CHECKS_DIR := build/checks_l8_sp
SPARE_CASES_DIR := build/tests/spares
SP_FINAL_FILES := $(addprefix $(SP_PNR)/final.,odb def v gds)
L8SP_FINAL_FILES := $(addprefix $(L8SP_PNR)/final.,odb def v gds)

.PHONY: sp_check_spares l8sp_check_spares sp_check_spares_fails l8sp_check_spares_fails sp_checks l8sp_checks ci_spares

# Check the spares of a layout: $(1) DEF, $(2) the stage's list of spares, $(3) log
check_spares = SPARES_DEF=$(1) SPARES_LIST=$(2) SPARE_MIN_TRACKS=$(SPARE_MIN_TRACKS) $(CHECKS_OPENROAD) \
    scripts/check_spares.tcl 2>&1 | tee $(3)

# Both layouts are routed, so their routing room must be measured
sp_check_spares:
	@mkdir -p $(SP_CHECKS_DIR)
	$(call check_spares,$(SP_PNR)/final.def,$(SP_PNR)/spares.tsv,$(SP_CHECKS_DIR)/check_spares.log)
	! grep -q 'routing room not measured' $(SP_CHECKS_DIR)/check_spares.log

l8sp_check_spares:
	@mkdir -p $(L8SP_CHECKS_DIR)
	$(call check_spares,$(L8SP_PNR)/final.def,$(L8SP_PNR)/spares.tsv,$(L8SP_CHECKS_DIR)/check_spares.log)
	! grep -q 'routing room not measured' $(L8SP_CHECKS_DIR)/check_spares.log

# The check must reject a cluster removed and a spare input moved onto a functional net, planted in copies of the
# spare layout in $(1) (its final DEF and list), each with its logs in $(2)
define spare_cases
	@mkdir -p $(2)
	GOOD_DEF=$(1)/final.def BAD_DEF=$(2)/cluster_removed.def $(CHECKS_OPENROAD) tests/cases/spares/cluster_removed.tcl \
	    > $(2)/cluster_removed.case.log 2>&1; status=$$?; grep '^cluster_removed' $(2)/cluster_removed.case.log; \
	    test $$status -eq 0
	SPARES_DEF=$(2)/cluster_removed.def SPARES_LIST=$(1)/spares.tsv $(CHECKS_OPENROAD) scripts/check_spares.tcl \
	    > $(2)/cluster_removed.log 2>&1; status=$$?; grep -a 'FAIL' $(2)/cluster_removed.log; test $$status -ne 0
	label=$$(sed -n 's/^cluster_removed: removing cluster \(c[0-9]*\) .*/\1/p' $(2)/cluster_removed.case.log); \
	    test -n "$$label" && grep -q "FAIL counts: cluster $$label holds 0 SDFHx1, not 2" $(2)/cluster_removed.log
	grep -q -E 'FAIL reach: [0-9]+ standard cells beyond 20 um of every full cluster' $(2)/cluster_removed.log
	GOOD_DEF=$(1)/final.def BAD_DEF=$(2)/input_moved.def $(CHECKS_OPENROAD) tests/cases/spares/input_moved.tcl \
	    > $(2)/input_moved.case.log 2>&1; status=$$?; grep '^input_moved' $(2)/input_moved.case.log; test $$status -eq 0
	SPARES_DEF=$(2)/input_moved.def SPARES_LIST=$(1)/spares.tsv $(CHECKS_OPENROAD) scripts/check_spares.tcl \
	    > $(2)/input_moved.log 2>&1; status=$$?; grep -a 'FAIL' $(2)/input_moved.log; test $$status -ne 0
	pin=$$(sed -n 's@^input_moved: \(spare_c00_NAND2x1_[0-9]*/A\) moved .*@\1@p' $(2)/input_moved.case.log); \
	    test -n "$$pin" && grep -q -F "FAIL ties: $$pin is on " $(2)/input_moved.log
endef

sp_check_spares_fails:
	$(call spare_cases,$(SP_PNR),$(SPARE_CASES_DIR)/sp)
	@echo "sp_check_spares_fails: the removed cluster and the moved input were rejected"

l8sp_check_spares_fails:
	$(call spare_cases,$(L8SP_PNR),$(SPARE_CASES_DIR)/l8_sp)
	@echo "l8sp_check_spares_fails: the removed cluster and the moved input were rejected"

# The project's own checks on the seven-lane spare layout, as ECO 1's layout has them, with its macros against
# release 1.0's places
# The spares change no RTL, so release 2.1's patched sources are used as they stand.
SP_CHECK_VARS = CHECKS_DIR=$(SP_CHECKS_DIR) CHECKS_DEF=$(SP_PNR)/final.def CHECKS_NETLIST=$(SP_PNR)/final.v \
    CHECKS_SIGNOFF=build/signoff/$(DESIGN)_sp RTL_LIST=$(ECO_RTL_LIST) SYN_DIR=$(ECO_SYN_DIR) \
    CHECK_DEF=$(SP_PNR)/final.def UPSET_DIR=$(SP_CHECKS_DIR)/upset
sp_checks:
	status=0; \
	    $(MAKE) -k checks check_floorplan upset $(SP_CHECK_VARS) $(addprefix -o ,$(SP_FINAL_FILES) $(ECO_RTL_LIST)) \
	        || status=1; \
	    MACROS_DEF=$(SP_PNR)/final.def MACROS_REFERENCE=$(PNR_DIR)/final.def tclsh scripts/check_macros_kept.tcl \
	        || status=1; \
	    exit $$status

# The same on the eight-lane spare layout, with its macros against release 2.0's places
L8SP_CHECK_VARS = $(L8PR_VARS) CHECKS_DIR=$(L8SP_CHECKS_DIR) CHECKS_DEF=$(L8SP_PNR)/final.def \
    CHECKS_NETLIST=$(L8SP_PNR)/final.v CHECKS_SIGNOFF=build/signoff/$(L8_DESIGN)_sp \
    SCAN_BENCH=$(L8PR_SRC)/tests/scan/scan_shift_tb.sv XCHECK_BENCH=$(L8PR_SRC)/tb/xcheck_tb.sv \
    CHECK_DEF=$(L8SP_PNR)/final.def L8PR_UPSET_DIR=$(L8SP_CHECKS_DIR)/upset
l8sp_checks:
	status=0; \
	    $(MAKE) -k checks check_floorplan l8pr_upset $(L8SP_CHECK_VARS) \
	        $(addprefix -o ,$(L8SP_FINAL_FILES) $(L8PR_RTL_LIST)) || status=1; \
	    MACROS_DEF=$(L8SP_PNR)/final.def MACROS_REFERENCE=$(L8_PNR)/final.def tclsh scripts/check_macros_kept.tcl \
	        || status=1; \
	    exit $$status

# CI: the spares stage on the 1.0 layout's detailed placement, unrouted, then the check and its bad cases
# CI routes nothing, so the check must say that it did not measure the routing room.
CI_SPARES_DIR := build/ci_spares
ci_spares: $(PNR_DIR)/3_3_place.odb
	@mkdir -p $(CI_SPARES_DIR)
	PNR_DIR=$(CI_SPARES_DIR) SPARE_START=$(PNR_DIR)/3_3_place.odb SPARE_ROUTE=0 $(PNR) flow/spares.tcl 2>&1 \
	    | tee $(CI_SPARES_DIR)/spares.log
	$(call check_spares,$(CI_SPARES_DIR)/final.def,$(CI_SPARES_DIR)/spares.tsv,$(CI_SPARES_DIR)/check_spares.log)
	grep -q 'routing room not measured: the layout is not routed' $(CI_SPARES_DIR)/check_spares.log
	@echo "ci_spares: routing room not measured, since CI stops at placement"
	$(call spare_cases,$(CI_SPARES_DIR),$(CI_SPARES_DIR)/cases)
	$(MAKE) sp_scan_spare_fails SCAN_SPARE_NETLIST=$(CI_SPARES_DIR)/final.v SP_SCAN_CASE=$(CI_SPARES_DIR)/cases/scan_spare
	@echo "ci_spares: the spares pass on the placed layout, and the removed cluster and the moved input were rejected"

# The scan trace must still fail on a spare flop whose scan input left its tie for a functional net
.PHONY: sp_scan_spare_fails
SP_SCAN_CASE := $(SPARE_CASES_DIR)/scan_spare
SCAN_SPARE_NETLIST ?= $(SP_PNR)/final.v
sp_scan_spare_fails:
	@mkdir -p $(SP_SCAN_CASE)
	sed '/ spare_c00_SDFHx1_0 (/,/;/ s/\.SI(spare_low_c00_[0-9]*)/.SI(rst_n)/' $(SCAN_SPARE_NETLIST) > $(SP_SCAN_CASE)/final.v
	grep -A4 ' spare_c00_SDFHx1_0 (' $(SP_SCAN_CASE)/final.v | grep -q '\.SI(rst_n)'
	tclsh scripts/scan_shift.tcl $(SP_SCAN_CASE)/final.v $(SP_SCAN_CASE)/netlist.v $(SP_SCAN_CASE)/chains.f \
	    > $(SP_SCAN_CASE)/scan_shift.log 2>&1; status=$$?; cat $(SP_SCAN_CASE)/scan_shift.log; test $$status -ne 0
	grep -q 'spare flops, off the chains' $(SP_SCAN_CASE)/scan_shift.log
	grep -q -E '^scan_shift: [0-9]+ of [0-9]+ scan flops lie on a chain' $(SP_SCAN_CASE)/scan_shift.log
	@echo "sp_scan_spare_fails: the spare flop on a functional net was counted as a scan flop off the chains"
