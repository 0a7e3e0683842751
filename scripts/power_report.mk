# Power breakdown and hot leakage of a signed-off layout

BREAKDOWN_RUN ?= build/signoff/$(DESIGN)
BREAKDOWN_DEF ?= $(PNR_DIR)/final.def
BREAKDOWN_DIR ?= build/power_report/$(notdir $(BREAKDOWN_RUN))
BREAKDOWN_OPENROAD := openroad -no_splash -exit -threads 4
BREAKDOWN_MACRO_MW ?= 3.0

.PHONY: power_breakdown hot_leakage power_report power_report_fails

power_report: power_breakdown hot_leakage

# Tabulate the run's power by group, unit and kind of cell
power_breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	python3 scripts/power_breakdown.py $(BREAKDOWN_RUN) --macro-estimate-mw $(BREAKDOWN_MACRO_MW) \
	    --output $(BREAKDOWN_DIR)/breakdown.rst

# Take the layout's leakage at the slow and typical corners with the run's activity, and add its tables
hot_leakage:
	@mkdir -p $(BREAKDOWN_DIR)
	LEAKAGE_DEF=$(BREAKDOWN_DEF) LEAKAGE_ACTIVITY=$(BREAKDOWN_RUN)/activity/activity.tcl \
	    LEAKAGE_TABLE=$(BREAKDOWN_DIR)/leakage.tsv $(BREAKDOWN_OPENROAD) scripts/hot_leakage.tcl \
	    > $(BREAKDOWN_DIR)/hot_leakage.log 2>&1; status=$$?; grep '^hot_leakage' $(BREAKDOWN_DIR)/hot_leakage.log; \
	    test $$status -eq 0 && grep -q '^hot_leakage: wrote' $(BREAKDOWN_DIR)/hot_leakage.log
	python3 scripts/power_breakdown.py $(BREAKDOWN_RUN) --macro-estimate-mw $(BREAKDOWN_MACRO_MW) --leakage $(BREAKDOWN_DIR)/leakage.tsv \
	    --output $(BREAKDOWN_DIR)/power_report.rst

# Run $(2), which must fail, into $(BREAKDOWN_CASES)/$(1).log, and find $(3) there
define power_case
	$(2) > $(BREAKDOWN_CASES)/$(1).log 2>&1; status=$$?; grep -a -E 'FAIL|$(3)' $(BREAKDOWN_CASES)/$(1).log; test $$status -ne 0
	grep -q -E '$(3)' $(BREAKDOWN_CASES)/$(1).log
	@echo "power_report_fails: $(1) was rejected"
endef

# Each bad input is the named run with one fault
BREAKDOWN_CASES := build/power_report/cases
BREAKDOWN_SOURCE := $(abspath $(BREAKDOWN_RUN))
power_report_fails:
	rm -rf $(BREAKDOWN_CASES)
	for case in no_figures unparsed_row unknown_cell; do \
	    mkdir -p $(BREAKDOWN_CASES)/$$case/power; \
	    ln -s $(BREAKDOWN_SOURCE)/activity $(BREAKDOWN_CASES)/$$case/activity; done
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"] = {name: value for name, value in report["figures"].items() if not name.endswith("power_mw")}; \
	    json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	    $(BREAKDOWN_SOURCE)/report.json $(BREAKDOWN_CASES)/no_figures/report.json
	ln -s $(BREAKDOWN_SOURCE)/power/instances.tsv $(BREAKDOWN_CASES)/no_figures/power/instances.tsv
	ln -s $(BREAKDOWN_SOURCE)/report.json $(BREAKDOWN_CASES)/unparsed_row/report.json
	sed '100s/\t[^\t]*$$//' $(BREAKDOWN_SOURCE)/power/instances.tsv > $(BREAKDOWN_CASES)/unparsed_row/power/instances.tsv
	ln -s $(BREAKDOWN_SOURCE)/report.json $(BREAKDOWN_CASES)/unknown_cell/report.json
	sed '100s/^[^\t]*\t[^\t]*/stray7\tBUFx2_ASAP7_75t_R/' $(BREAKDOWN_SOURCE)/power/instances.tsv \
	    > $(BREAKDOWN_CASES)/unknown_cell/power/instances.tsv
	grep -v 'u_row_pipe' $(BREAKDOWN_SOURCE)/activity/activity.tcl > $(BREAKDOWN_CASES)/no_row_pipe_activity.tcl
	$(call power_case,no_figures,python3 scripts/power_breakdown.py $(BREAKDOWN_CASES)/no_figures,lacks the power figures .*power_mw)
	$(call power_case,unparsed_row,python3 scripts/power_breakdown.py $(BREAKDOWN_CASES)/unparsed_row,has unparsed rows .1.)
	$(call power_case,unknown_cell,python3 scripts/power_breakdown.py $(BREAKDOWN_CASES)/unknown_cell,fit no kind of cell .1.*stray7)
	$(call power_case,no_row_pipe_activity,LEAKAGE_DEF=$(BREAKDOWN_DEF) \
	    LEAKAGE_ACTIVITY=$(BREAKDOWN_CASES)/no_row_pipe_activity.tcl LEAKAGE_TABLE=$(BREAKDOWN_CASES)/leakage.tsv \
	    $(BREAKDOWN_OPENROAD) scripts/hot_leakage.tcl,[0-9]+ pins have no activity from the power run)
	@echo "power_report_fails: every bad input was rejected"
