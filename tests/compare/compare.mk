# Port comparison of the recovered derivative with release 2.0's

COMPARE_DIR := build/compare
COMPARE_RUNS := tb/runs.txt
COMPARE_PLUSARGS := +period_ns=1.2412
COMPARE_JOBS := 4
COMPARE_REFERENCE := $(COMPARE_DIR)/l8
COMPARE_RECOVERED := $(COMPARE_DIR)/l8_pr

# Run ECO 1's upset run too, the only run in which the row-sum error counter counts. Its bench writes into the order
# banks, so it has a build of its own.
COMPARE_UPSET_RUN := +test=upset

.PHONY: l8pr_compare l8pr_compare_fails

# Build the bench, and the upset run's bench, with the port trace of the top's own port list:
# $(1) file list, $(2) sources, $(3) build folder, $(4) top module if not the derivative's, $(5) trace options
define compare_bench
	rm -rf $(3)
	mkdir -p $(3)
	python3 tests/compare/port_trace.py $(5) $(2)/rtl/$(or $(4),$(L8_DESIGN)).sv $(or $(4),$(L8_DESIGN)) $(3)/port_trace.sv
	@echo "compare: building $(3)"
	$(call sim_trace_build,$(1),$(2),$(3)/port_trace.sv,$(3)/obj) > $(3)/build.log 2>&1 \
	    || { tail -20 $(3)/build.log; echo "compare: FAIL, the bench of $(2) did not build"; exit 1; }
	@echo "compare: building $(3) for the upset run"
	$(call sim_trace_build_upset,$(1),$(2),$(3)/port_trace.sv,$(3)/upset_obj) > $(3)/upset_build.log 2>&1 \
	    || { tail -20 $(3)/upset_build.log; echo "compare: FAIL, the upset bench of $(2) did not build"; exit 1; }
endef

# Compare two built benches over every run and the upset run:
# $(1) reference folder, $(2) folder under test, $(3) its label, $(4) log
compare_runs = python3 tests/compare/compare_ports.py --runs $(COMPARE_RUNS) --plusargs "$(COMPARE_PLUSARGS)" \
    --jobs $(COMPARE_JOBS) --side "release 2.0" "$(call sim_trace_program,$(1)/obj)" $(1)/runs \
    --side "$(3)" "$(call sim_trace_program,$(2)/obj)" $(2)/runs \
    --extra-run "$(COMPARE_UPSET_RUN)" "$(call sim_trace_program,$(1)/upset_obj)" \
    "$(call sim_trace_program,$(2)/upset_obj)" 2>&1 | tee $(4)

# Every output of the recovered derivative must equal release 2.0's in every cycle of every run
l8pr_compare: $(L8_RTL_LIST) $(L8PR_RTL_LIST)
	$(call compare_bench,$(L8_RTL_LIST),$(L8_SRC),$(COMPARE_REFERENCE))
	$(call compare_bench,$(L8PR_RTL_LIST),$(L8PR_SRC),$(COMPARE_RECOVERED))
	$(call compare_runs,$(COMPARE_REFERENCE),$(COMPARE_RECOVERED),recovered,$(COMPARE_DIR)/compare.log)

# Copy the recovered sources with a test bug and build their bench: $(1) patch, $(2) patched file, $(3) folder
define compare_case_bench
	rm -rf $(3)
	mkdir -p $(3)
	cp -r $(L8PR_SRC) $(3)/src
	patch -s -p1 -d $(3)/src < $(1)
	sed 's@^$(L8PR_SRC)/@$(3)/src/@' $(L8PR_RTL_LIST) > $(3)/files.f
	grep -qx '$(3)/src/$(2)' $(3)/files.f
	! grep -q '^$(L8PR_SRC)/' $(3)/files.f
	$(call compare_bench,$(3)/files.f,$(3)/src,$(3)/l8_pr)
endef

# The comparison must fail on recovered sources whose fill port holds one beat back for a cycle, and on a row-sum
# counter whose high half never carries, which only the upset run shows
COMPARE_CASES_REFERENCE := $(COMPARE_DIR)/cases_l8
FILL_DELAY_DIR := $(COMPARE_DIR)/fill_delay
FILL_DELAY_PATCH := tests/cases/compare/fill_delay.patch
NO_CARRY_DIR := $(COMPARE_DIR)/row_sum_no_carry
NO_CARRY_PATCH := tests/cases/compare/row_sum_no_carry.patch
l8pr_compare_fails: $(L8_RTL_LIST) $(L8PR_RTL_LIST)
	$(call compare_bench,$(L8_RTL_LIST),$(L8_SRC),$(COMPARE_CASES_REFERENCE))

	$(call compare_case_bench,$(FILL_DELAY_PATCH),rtl/pra_fill_port.sv,$(FILL_DELAY_DIR))
	$(call compare_runs,$(COMPARE_CASES_REFERENCE),$(FILL_DELAY_DIR)/l8_pr,fill delay,$(FILL_DELAY_DIR)/compare.log); \
	    test $$? -eq 1
	grep -a 'compare: FAIL' $(FILL_DELAY_DIR)/compare.log
	grep -a -E 'first difference at clk cycle [0-9]+ \([0-9.]+ ns\): fill_valid is 1 in release 2.0 and 0 in fill delay' \
	    $(FILL_DELAY_DIR)/compare.log
	@echo "l8pr_compare_fails: the fill held back one cycle was rejected"

	$(call compare_case_bench,$(NO_CARRY_PATCH),rtl/pra_regs.sv,$(NO_CARRY_DIR))
	$(call compare_runs,$(COMPARE_CASES_REFERENCE),$(NO_CARRY_DIR)/l8_pr,no carry,$(NO_CARRY_DIR)/compare.log); \
	    test $$? -eq 1
	grep -a 'compare: FAIL, 1 of 12 runs differ' $(NO_CARRY_DIR)/compare.log
	grep -a -E '^compare: 12_upset \(\+test=upset\): FAIL, first difference at apb_clk cycle [0-9]+ \([0-9.]+ ns\): apb_prdata is ' \
	    $(NO_CARRY_DIR)/compare.log
	@echo "l8pr_compare_fails: the row-sum counter that never carries was rejected by the upset run alone"
