# Port comparison of the recovered derivative with release 2.0's

COMPARE_DIR := build/compare
COMPARE_RUNS := tb/runs.txt
COMPARE_PLUSARGS := +period_ns=1.2412
COMPARE_JOBS := 4
COMPARE_REFERENCE := $(COMPARE_DIR)/l8
COMPARE_RECOVERED := $(COMPARE_DIR)/l8_pr

.PHONY: l8pr_compare l8pr_compare_fails

# Build a bench with the port trace of the top's own port list: $(1) file list, $(2) sources, $(3) build folder
define compare_bench
	rm -rf $(3)
	mkdir -p $(3)
	python3 tests/compare/port_trace.py $(2)/rtl/$(L8_DESIGN).sv $(L8_DESIGN) $(3)/port_trace.sv
	@echo "compare: building $(3)"
	$(call sim_trace_build,$(1),$(2),$(3)/port_trace.sv,$(3)/obj) > $(3)/build.log 2>&1 \
	    || { tail -20 $(3)/build.log; echo "compare: FAIL, the bench of $(2) did not build"; exit 1; }
endef

# Compare two built benches over every run: $(1) reference folder, $(2) folder under test, $(3) its label, $(4) log
compare_runs = python3 tests/compare/compare_ports.py --runs $(COMPARE_RUNS) --plusargs "$(COMPARE_PLUSARGS)" \
    --jobs $(COMPARE_JOBS) --side "release 2.0" "$(call sim_trace_program,$(1)/obj)" $(1)/runs \
    --side "$(3)" "$(call sim_trace_program,$(2)/obj)" $(2)/runs 2>&1 | tee $(4)

# Every output of the recovered derivative must equal release 2.0's in every cycle of every run
l8pr_compare: $(L8_RTL_LIST) $(L8PR_RTL_LIST)
	$(call compare_bench,$(L8_RTL_LIST),$(L8_SRC),$(COMPARE_REFERENCE))
	$(call compare_bench,$(L8PR_RTL_LIST),$(L8PR_SRC),$(COMPARE_RECOVERED))
	$(call compare_runs,$(COMPARE_REFERENCE),$(COMPARE_RECOVERED),recovered,$(COMPARE_DIR)/compare.log)

# The comparison must fail on recovered sources whose fill port holds one beat back for a cycle
FILL_DELAY_DIR := $(COMPARE_DIR)/fill_delay
FILL_DELAY_PATCH := tests/cases/compare/fill_delay.patch
l8pr_compare_fails: $(L8_RTL_LIST) $(L8PR_RTL_LIST)
	rm -rf $(FILL_DELAY_DIR)
	mkdir -p $(FILL_DELAY_DIR)
	cp -r $(L8PR_SRC) $(FILL_DELAY_DIR)/src
	patch -s -p1 -d $(FILL_DELAY_DIR)/src < $(FILL_DELAY_PATCH)
	sed 's@^$(L8PR_SRC)/@$(FILL_DELAY_DIR)/src/@' $(L8PR_RTL_LIST) > $(FILL_DELAY_DIR)/files.f
	grep -qx '$(FILL_DELAY_DIR)/src/rtl/pra_fill_port.sv' $(FILL_DELAY_DIR)/files.f
	! grep -q '^$(L8PR_SRC)/' $(FILL_DELAY_DIR)/files.f
	$(call compare_bench,$(L8_RTL_LIST),$(L8_SRC),$(FILL_DELAY_DIR)/l8)
	$(call compare_bench,$(FILL_DELAY_DIR)/files.f,$(FILL_DELAY_DIR)/src,$(FILL_DELAY_DIR)/l8_pr)
	$(call compare_runs,$(FILL_DELAY_DIR)/l8,$(FILL_DELAY_DIR)/l8_pr,fill delay,$(FILL_DELAY_DIR)/compare.log); \
	    test $$? -eq 1
	grep -a 'compare: FAIL' $(FILL_DELAY_DIR)/compare.log
	grep -a -E 'first difference at clk cycle [0-9]+ \([0-9.]+ ns\): fill_valid is 1 in release 2.0 and 0 in fill delay' \
	    $(FILL_DELAY_DIR)/compare.log
	@echo "l8pr_compare_fails: the fill held back one cycle was rejected"
