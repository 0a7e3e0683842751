# Project checks beside sign-off

CHECKS_DIR := build/checks
CHECKS_SIGNOFF ?= build/signoff/$(DESIGN)
CHECKS_DEF ?= $(PNR_DIR)/final.def
CHECKS_NETLIST ?= $(firstword $(wildcard $(PNR_DIR)/final.v $(CHECKS_SIGNOFF)/layout/final.v) $(PNR_DIR)/final.v)
CHECKS_SPEF_SLOW ?= $(CHECKS_SIGNOFF)/parasitics/SS.spef
CHECKS_SPEF_FAST ?= $(CHECKS_SIGNOFF)/parasitics/FF.spef
CHECKS_OPENROAD := openroad -no_splash -exit -threads 4

.PHONY: checks report_paths check_clock_slew check_trunk check_cells scan_shift xcheck \
        checks-fail check_clock_slew_fails check_trunk_fails check_cells_fails \
        scan_shift_fails xcheck_fails

# Every check on the final layout, its netlist and the sign-off run (make -k goes on past a failure)
checks: check_clock_slew check_trunk check_cells scan_shift xcheck

check_clock_slew:
	tclsh scripts/check_clock_slew.tcl $(CHECKS_DEF) $(CHECKS_SPEF_SLOW) $(CHECKS_SPEF_FAST) $(CHECKS_DIR)/clock_slew

check_trunk:
	TRUNK_DEF=$(CHECKS_DEF) $(CHECKS_OPENROAD) scripts/check_trunk.tcl

check_cells:
	CELLS_DEF=$(CHECKS_DEF) CELLS_NETLIST=$(NETLIST) $(CHECKS_OPENROAD) scripts/check_cells.tcl

# Trace the chains of the netlist, then shift a pattern through each
SCAN_DIR := $(CHECKS_DIR)/scan_shift
scan_shift:
	@mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_shift.tcl $(CHECKS_NETLIST) $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.f
	$(call sim_scan_shift,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/chains.f,$(SCAN_DIR)/sim.log) \
	    || { echo "scan_shift: FAIL (see $(SCAN_DIR)/sim.log)"; exit 1; }

# No control output unknown after reset, in four states on the RTL
xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(call sim_xcheck,$(RTL_LIST),$(CHECKS_DIR)/xcheck/sim.log) \
	    || { echo "xcheck: FAIL (see $(CHECKS_DIR)/xcheck/sim.log)"; exit 1; }

# Worst setup paths at the slow corner and hold paths at the fast one, on sign-off's parasitics, for the run records
PATHS_DIR := $(CHECKS_DIR)/paths
report_paths:
	@mkdir -p $(PATHS_DIR)
	SIGNOFF_ROLE=slow SIGNOFF_MODE=func PATHS_NETLIST=$(CHECKS_NETLIST) PATHS_SPEF=$(CHECKS_SPEF_SLOW) PATHS_SDC=$(SDC_FILE) \
	    PATHS_CORNER=slow sta -no_splash -exit scripts/report_paths.tcl > $(PATHS_DIR)/slow.log 2>&1
	SIGNOFF_ROLE=fast SIGNOFF_MODE=func PATHS_NETLIST=$(CHECKS_NETLIST) PATHS_SPEF=$(CHECKS_SPEF_FAST) PATHS_SDC=$(SDC_FILE) \
	    PATHS_CORNER=fast sta -no_splash -exit scripts/report_paths.tcl > $(PATHS_DIR)/fast.log 2>&1
	grep -h '^report_paths' $(PATHS_DIR)/slow.log $(PATHS_DIR)/fast.log | tee $(PATHS_DIR)/paths.txt

# Bad inputs, each of which its check must reject for the fault that it carries
CASES_DIR := $(CHECKS_DIR)/cases

# Run $(2), which must fail, into $(CASES_DIR)/$(1).log, and find $(3) there
define expect_failure
	@mkdir -p $(CASES_DIR)
	$(2) > $(CASES_DIR)/$(1).log 2>&1; status=$$?; grep -a '$(1).*FAIL' $(CASES_DIR)/$(1).log; test $$status -ne 0
	grep -a -q -E '$(3)' $(CASES_DIR)/$(1).log
	@echo "$(1)_fails: the bad input was rejected"
endef

checks-fail: check_clock_slew_fails check_trunk_fails check_cells_fails scan_shift_fails xcheck_fails power_sources_fails
	@echo "checks-fail: every check rejected its bad input"

check_clock_slew_fails:
	@mkdir -p $(CASES_DIR)
	GOOD_DEF=$(CHECKS_DEF) BAD_DEF=$(CASES_DIR)/weak_leaf_buffer.def $(CHECKS_OPENROAD) \
	    tests/cases/check_clock_slew/weak_leaf_buffer.tcl 2>&1 | grep weak_leaf_buffer
	$(call expect_failure,check_clock_slew,tclsh scripts/check_clock_slew.tcl $(CASES_DIR)/weak_leaf_buffer.def \
	    $(CHECKS_SPEF_SLOW) $(CHECKS_SPEF_FAST) $(CASES_DIR)/clock_slew,SS func: over +[0-9.]+ ps)

check_trunk_fails:
	$(call expect_failure,check_trunk,TRUNK_DEF=tests/cases/check_trunk/low_trunk.def \
	    $(CHECKS_OPENROAD) scripts/check_trunk.tcl,of trunk wire on M6/M7. under 95)

check_cells_fails:
	$(call expect_failure,check_cells,CELLS_DEF=tests/cases/check_cells/slvt_heavy.def CELLS_NETLIST=$(NETLIST) \
	    $(CHECKS_OPENROAD) scripts/check_cells.tcl,SLVT [0-9.]+% of [0-9]+ cells. over 35)

scan_shift_fails:
	@mkdir -p $(CASES_DIR)/scan_shift
	tclsh tests/cases/scan_shift/cut_scan_enable.tcl $(CHECKS_NETLIST) $(CASES_DIR)/scan_shift/cut.v
	tclsh scripts/scan_shift.tcl $(CASES_DIR)/scan_shift/cut.v $(CASES_DIR)/scan_shift/netlist.v \
	    $(CASES_DIR)/scan_shift/chains.f
	$(call expect_failure,scan_shift,$(call sim_scan_shift,$(CASES_DIR)/scan_shift/netlist.v,$(CASES_DIR)/scan_shift/chains.f,/dev/null),: wrong)

xcheck_fails:
	tclsh tests/cases/xcheck/unreset_fill_valid.tcl $(RTL_LIST) $(CASES_DIR)/xcheck
	$(call expect_failure,xcheck,$(call sim_xcheck,$(CASES_DIR)/xcheck/files.f,/dev/null),in reset .*fill_valid x)
