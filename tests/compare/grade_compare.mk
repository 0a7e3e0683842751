# Port comparison of the 876.56 MHz grade with release 2.3

G876_COMPARE_DIR := build/compare_g876
G876_COMPARE_PERIOD := $(shell awk '$$1 == "set" && $$2 == "func_period" {print $$3 / 1000}' $(G876_SDC) 2>/dev/null)
G876_LATENCY_BOUND ?= 0
G876_COMPARE_RELEASE := $(G876_COMPARE_DIR)/release_2.3
G876_COMPARE_GRADE := $(G876_COMPARE_DIR)/g876
G876_COMPARE_LOG := $(G876_COMPARE_DIR)/compare.log

# Run ECO 2's halt run on the common build, beside the runs of the list
G876_COMPARE_HALT_RUN := +test=halt

.PHONY: g876_compare g876_compare_fails

# Stop where the grade's constraints give no period
grade_compare_period = test -n "$(G876_COMPARE_PERIOD)" || { echo "compare: FAIL, no func_period in $(G876_SDC)"; exit 1; }

# Build a bench of the seven-lane top whose trace holds the inputs too, for the transaction comparison:
# $(1) file list, $(2) sources, $(3) build folder
grade_compare_bench = $(call compare_bench,$(1),$(2),$(3),$(DESIGN),--inputs)

# Compare two built benches over every run, the halt run and the upset run, at the grade's period:
# $(1) reference folder, $(2) its label, $(3) folder under test, $(4) its label, $(5) latency bound in cycles, $(6) log
grade_compare_runs = python3 tests/compare/compare_ports.py --runs $(COMPARE_RUNS) --plusargs "+period_ns=$(G876_COMPARE_PERIOD)" \
    --jobs $(COMPARE_JOBS) --latency-bound $(5) \
    --side "$(2)" "$(call sim_trace_program,$(1)/obj)" $(1)/runs \
    --side "$(4)" "$(call sim_trace_program,$(3)/obj)" $(3)/runs \
    --extra-run "$(G876_COMPARE_HALT_RUN)" "$(call sim_trace_program,$(1)/obj)" "$(call sim_trace_program,$(3)/obj)" \
    --extra-run "$(COMPARE_UPSET_RUN)" "$(call sim_trace_program,$(1)/upset_obj)" \
    "$(call sim_trace_program,$(3)/upset_obj)" 2>&1 | tee $(6)

# The grade's outputs must equal release 2.3's in every cycle, or else its accepted transfers, fill beats and APB
# accesses must come in the same order, each latency changed by at most G876_LATENCY_BOUND cycles
g876_compare: $(ECO2_RTL_LIST) $(G876_RTL_LIST)
	$(grade_compare_period)
	@diff -rq $(ECO2_SRC)/tb $(G876_SRC)/tb > /dev/null \
	    || echo "compare: note, the grade's bench differs from release 2.3's, so each side runs its own bench"
	$(call grade_compare_bench,$(ECO2_RTL_LIST),$(ECO2_SRC),$(G876_COMPARE_RELEASE))
	$(call grade_compare_bench,$(G876_RTL_LIST),$(G876_SRC),$(G876_COMPARE_GRADE))
	$(call grade_compare_runs,$(G876_COMPARE_RELEASE),release 2.3,$(G876_COMPARE_GRADE),grade,$(G876_LATENCY_BOUND),$(G876_COMPARE_LOG))

# Copy the grade's sources with a test bug and build their bench: $(1) patch, $(2) patched file, $(3) folder
define grade_compare_case_bench
	rm -rf $(3)
	mkdir -p $(3)
	cp -r $(G876_SRC) $(3)/src
	patch -s -p1 -d $(3)/src < $(1)
	sed 's@^$(G876_SRC)/@$(3)/src/@' $(G876_RTL_LIST) > $(3)/files.f
	grep -qx '$(3)/src/$(2)' $(3)/files.f
	! grep -q '^$(G876_SRC)/' $(3)/files.f
	$(call grade_compare_bench,$(3)/files.f,$(3)/src,$(3)/g876)
endef

# Each bad copy is compared with the grade as it stands, so that its test bug is the only difference whatever the
# grade's own timing. The fill held back one cycle must fail with no latency allowed; with one cycle allowed no run
# may fail on latency, and a run passes on equal transactions unless the shift changes the bench's stimulus. The
# quantity off by one in the last lane must fail on its fill beats, and the CONFIG read with bit 8 set on its APB
# accesses, however much latency is allowed.
G876_CASES_GRADE := $(G876_COMPARE_DIR)/cases_g876
G876_FILL_DELAY_DIR := $(G876_COMPARE_DIR)/fill_delay
G876_QTY_DIR := $(G876_COMPARE_DIR)/last_lane_qty
G876_QTY_PATCH := tests/cases/compare/last_lane_qty.patch
G876_CONFIG_DIR := $(G876_COMPARE_DIR)/config_bit_set
G876_CONFIG_PATCH := tests/cases/compare/config_bit_set.patch
G876_CASE_BOUND := 1000
g876_compare_fails: $(G876_RTL_LIST)
	$(grade_compare_period)
	$(call grade_compare_bench,$(G876_RTL_LIST),$(G876_SRC),$(G876_CASES_GRADE))

	$(call grade_compare_case_bench,$(FILL_DELAY_PATCH),rtl/pra_fill_port.sv,$(G876_FILL_DELAY_DIR))
	$(call grade_compare_runs,$(G876_CASES_GRADE),grade,$(G876_FILL_DELAY_DIR)/g876,fill delay,0,$(G876_FILL_DELAY_DIR)/bound_0.log); \
	    test $$? -eq 1
	grep -a 'compare: FAIL' $(G876_FILL_DELAY_DIR)/bound_0.log
	grep -a -E ': FAIL, transactions differ: latency difference \+1 cycles, over the bound of 0: .*; not cycle-exact: first difference at clk cycle [0-9]+ \([0-9.]+ ns\): fill_valid is 1 in grade and 0 in fill delay' \
	    $(G876_FILL_DELAY_DIR)/bound_0.log
	$(call grade_compare_runs,$(G876_CASES_GRADE),grade,$(G876_FILL_DELAY_DIR)/g876,fill delay,1,$(G876_FILL_DELAY_DIR)/bound_1.log); \
	    test $$? -le 1
	grep -a -E ': PASS, transactions equal \(.*\), worst latency difference \+1 cycles, bound 1; not cycle-exact: ' \
	    $(G876_FILL_DELAY_DIR)/bound_1.log
	! grep -a -E '^compare: [0-9]+_[a-z0-9_]+ \(.*\): FAIL, ' $(G876_FILL_DELAY_DIR)/bound_1.log \
	    | grep -a -v -E ': FAIL, transactions differ: (accepted transfer|fill beat|APB access) [0-9]+ differs'
	grep -a -E '^compare: (PASS|FAIL), ' $(G876_FILL_DELAY_DIR)/bound_1.log
	@echo "g876_compare_fails: the fill held back one cycle was rejected with no latency allowed; with one cycle" \
	    "allowed its runs were equal transactions, or failed only where the bench's stimulus moved with it"

	$(call grade_compare_case_bench,$(G876_QTY_PATCH),rtl/pra_fill_compactor.sv,$(G876_QTY_DIR))
	$(call grade_compare_runs,$(G876_CASES_GRADE),grade,$(G876_QTY_DIR)/g876,last lane,$(G876_CASE_BOUND),$(G876_QTY_DIR)/compare.log); \
	    test $$? -eq 1
	grep -a 'compare: FAIL' $(G876_QTY_DIR)/compare.log
	grep -a -E ': FAIL, transactions differ: .*fill beat [0-9]+ differs [^;]*: fill_data entry [0-7] is qty ([0-9a-f]{4}) handle ([0-9a-f]{4}) in grade and qty [0-9a-f]{4} handle \2 in last lane' \
	    $(G876_QTY_DIR)/compare.log
	@echo "g876_compare_fails: the fill quantity off by one in the last lane was rejected on its fill beats"

	$(call grade_compare_case_bench,$(G876_CONFIG_PATCH),rtl/pra_apb_slave.sv,$(G876_CONFIG_DIR))
	$(call grade_compare_runs,$(G876_CASES_GRADE),grade,$(G876_CONFIG_DIR)/g876,config bit,$(G876_CASE_BOUND),$(G876_CONFIG_DIR)/compare.log); \
	    test $$? -eq 1
	grep -a 'compare: FAIL' $(G876_CONFIG_DIR)/compare.log
	grep -a -E ': FAIL, transactions differ: .*APB access [0-9]+ differs [^;]*: read of 110 with data ([0-9a-f]{6})([0-9a-f]{2}) and pslverr 0 in grade, read of 110 with data [0-9a-f]{6}\2 and pslverr 0 in config bit' \
	    $(G876_CONFIG_DIR)/compare.log
	@echo "g876_compare_fails: the CONFIG read with bit 8 set was rejected on its APB accesses"
	@echo "g876_compare_fails: every bad copy was rejected"
