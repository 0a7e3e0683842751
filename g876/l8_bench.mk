# Bench, comparison and busiest stretch of the eight-lane derivative at the 876.56 MHz grade

L8G_DIR ?= build/l8_876

# The derivative grade's sources: release 2.3's eight-lane sources, the grade's halt bench patch, then the port
# registers' reset one clk edge ahead of the core's and its bench patch
L8G_SRC := $(L8G_DIR)/src
L8G_RTL_LIST := $(L8G_DIR)/files.f
L8G_PATCHES := $(L8ECO2_PATCHES) g876/halt_tb.patch g876/reset_l8_rtl.patch g876/reset_tb.patch
L8G_DESIGN_JSON := g876/design_l8.json

.PHONY: l8g_sources
l8g_sources: $(L8G_RTL_LIST)
$(L8G_RTL_LIST): $(L8G_PATCHES) $(L8_BASE_FILES)
	$(call eco2_copy,$(L8G_DIR),$(L8G_PATCHES))

# Port comparison with release 2.3's eight-lane RTL, at the grade's period
L8G_COMPARE_DIR := build/compare_l8_876
L8G_COMPARE_RELEASE := $(L8G_COMPARE_DIR)/release_2.3
L8G_COMPARE_GRADE := $(L8G_COMPARE_DIR)/l8g
L8G_LATENCY_BOUND ?= 0

# Build a bench of the eight-lane top whose trace holds the inputs too: $(1) file list, $(2) sources, $(3) folder
l8g_compare_bench = $(call compare_bench,$(1),$(2),$(3),$(L8_DESIGN),--inputs)

# The derivative's outputs must equal release 2.3's in every cycle of every run, the halt run and the upset run, or
# else its accepted transfers, fill beats and APB accesses must come in the same order, each latency changed by at
# most L8G_LATENCY_BOUND cycles
.PHONY: l8g_compare l8g_compare_fails
l8g_compare: $(L8ECO2_RTL_LIST) $(L8G_RTL_LIST)
	$(grade_compare_period)
	@cmp -s $(L8ECO2_RTL_LIST) <(sed -e 's@^$(L8G_SRC)/@$(L8ECO2_SRC)/@' -e '\@/rtl/pra_reset_stage\.sv$$@d' $(L8G_RTL_LIST)) \
	    || { echo "l8g_compare: FAIL, the file lists of release 2.3 and the grade differ beyond the reset stage"; exit 1; }
	@diff -rq $(L8ECO2_SRC)/rtl $(L8G_SRC)/rtl > /dev/null \
	    && echo "compare: the grade's RTL equals release 2.3's eight-lane RTL file by file" \
	    || echo "compare: note, the grade's RTL differs from release 2.3's eight-lane RTL"
	@diff -rq $(L8ECO2_SRC)/tb $(L8G_SRC)/tb > /dev/null \
	    || echo "compare: note, the grade's bench differs from release 2.3's, so each side runs its own bench"
	$(call l8g_compare_bench,$(L8ECO2_RTL_LIST),$(L8ECO2_SRC),$(L8G_COMPARE_RELEASE))
	$(call l8g_compare_bench,$(L8G_RTL_LIST),$(L8G_SRC),$(L8G_COMPARE_GRADE))
	$(call grade_compare_runs,$(L8G_COMPARE_RELEASE),release 2.3,$(L8G_COMPARE_GRADE),grade,$(L8G_LATENCY_BOUND),$(L8G_COMPARE_DIR)/compare.log)

# Copy the derivative grade's sources with a test bug and build their bench: $(1) patch, $(2) patched file, $(3) folder
define l8g_compare_case_bench
	rm -rf $(3)
	mkdir -p $(3)
	cp -r $(L8G_SRC) $(3)/src
	patch -s -p1 -d $(3)/src < $(1)
	sed 's@^$(L8G_SRC)/@$(3)/src/@' $(L8G_RTL_LIST) > $(3)/files.f
	grep -qx '$(3)/src/$(2)' $(3)/files.f
	! grep -q '^$(L8G_SRC)/' $(3)/files.f
	$(call l8g_compare_bench,$(3)/files.f,$(3)/src,$(3)/l8g)
endef

# Each bad copy is compared with the derivative grade as it stands, as for the seven-lane grade. The fill held back
# one cycle must fail with no latency allowed, and pass on equal transactions with one cycle allowed, except where
# the shift moves the bench's stimulus. The quantity off by one in the eighth lane must fail on its fill beats, and
# the CONFIG read with bit 8 set on its APB accesses, however much latency is allowed.
L8G_CASES_GRADE := $(L8G_COMPARE_DIR)/cases_l8g
L8G_FILL_DELAY_DIR := $(L8G_COMPARE_DIR)/fill_delay
L8G_QTY_DIR := $(L8G_COMPARE_DIR)/last_lane_qty
L8G_CONFIG_DIR := $(L8G_COMPARE_DIR)/config_bit_set
l8g_compare_fails: $(L8G_RTL_LIST)
	$(grade_compare_period)
	$(call l8g_compare_bench,$(L8G_RTL_LIST),$(L8G_SRC),$(L8G_CASES_GRADE))

	$(call l8g_compare_case_bench,$(FILL_DELAY_PATCH),rtl/pra_fill_port.sv,$(L8G_FILL_DELAY_DIR))
	$(call grade_compare_runs,$(L8G_CASES_GRADE),grade,$(L8G_FILL_DELAY_DIR)/l8g,fill delay,0,$(L8G_FILL_DELAY_DIR)/bound_0.log); \
	    test $$? -eq 1
	grep -a 'compare: FAIL' $(L8G_FILL_DELAY_DIR)/bound_0.log
	grep -a -E ': FAIL, transactions differ: latency difference \+1 cycles, over the bound of 0: .*; not cycle-exact: first difference at clk cycle [0-9]+ \([0-9.]+ ns\): fill_valid is 1 in grade and 0 in fill delay' \
	    $(L8G_FILL_DELAY_DIR)/bound_0.log
	$(call grade_compare_runs,$(L8G_CASES_GRADE),grade,$(L8G_FILL_DELAY_DIR)/l8g,fill delay,1,$(L8G_FILL_DELAY_DIR)/bound_1.log); \
	    test $$? -le 1
	grep -a -E ': PASS, transactions equal \(.*\), worst latency difference \+1 cycles, bound 1; not cycle-exact: ' \
	    $(L8G_FILL_DELAY_DIR)/bound_1.log
	! grep -a -E '^compare: [0-9]+_[a-z0-9_]+ \(.*\): FAIL, ' $(L8G_FILL_DELAY_DIR)/bound_1.log \
	    | grep -a -v -E ': FAIL, transactions differ: (accepted transfer|fill beat|APB access) [0-9]+ differs'
	grep -a -E '^compare: (PASS|FAIL), ' $(L8G_FILL_DELAY_DIR)/bound_1.log
	@echo "l8g_compare_fails: the fill held back one cycle was rejected with no latency allowed; with one cycle" \
	    "allowed its runs were equal transactions, or failed only where the bench's stimulus moved with it"

	$(call l8g_compare_case_bench,$(G876_QTY_PATCH),rtl/pra_fill_compactor.sv,$(L8G_QTY_DIR))
	$(call grade_compare_runs,$(L8G_CASES_GRADE),grade,$(L8G_QTY_DIR)/l8g,last lane,$(G876_CASE_BOUND),$(L8G_QTY_DIR)/compare.log); \
	    test $$? -eq 1
	grep -a 'compare: FAIL' $(L8G_QTY_DIR)/compare.log
	grep -a -E ': FAIL, transactions differ: .*fill beat [0-9]+ differs [^;]*: fill_data entry [0-7] is qty ([0-9a-f]{4}) handle ([0-9a-f]{4}) in grade and qty [0-9a-f]{4} handle \2 in last lane' \
	    $(L8G_QTY_DIR)/compare.log
	@echo "l8g_compare_fails: the fill quantity off by one in the eighth lane was rejected on its fill beats"

	$(call l8g_compare_case_bench,$(G876_CONFIG_PATCH),rtl/pra_apb_slave.sv,$(L8G_CONFIG_DIR))
	$(call grade_compare_runs,$(L8G_CASES_GRADE),grade,$(L8G_CONFIG_DIR)/l8g,config bit,$(G876_CASE_BOUND),$(L8G_CONFIG_DIR)/compare.log); \
	    test $$? -eq 1
	grep -a 'compare: FAIL' $(L8G_CONFIG_DIR)/compare.log
	grep -a -E ': FAIL, transactions differ: .*APB access [0-9]+ differs [^;]*: read of 110 with data ([0-9a-f]{6})([0-9a-f]{2}) and pslverr 0 in grade, read of 110 with data [0-9a-f]{6}\2 and pslverr 0 in config bit' \
	    $(L8G_CONFIG_DIR)/compare.log
	@echo "l8g_compare_fails: the CONFIG read with bit 8 set was rejected on its APB accesses"
	@echo "l8g_compare_fails: every bad copy was rejected"

# The halt's bound after an APB reset on the eight-lane sources, with every listed run, at release 2.3's period and
# the grade's
L8G_HALT_DIR := build/halt_tb_l8
.PHONY: l8g_halt_runs l8g_halt_fails
l8g_halt_runs: $(L8G_RTL_LIST)
	@mkdir -p $(L8G_HALT_DIR)/runs
	{ cat tb/runs.txt; printf '%s\n' $(HALT_TB_RUNS); } > $(L8G_HALT_DIR)/runs/runs.txt
	@echo "l8g_halt_runs: $$(grep -c . $(L8G_HALT_DIR)/runs/runs.txt) runs at each of $(HALT_TB_PERIODS) ns"
	$(call halt_tb_run_lines,$(L8G_RTL_LIST),$(L8G_SRC),$(L8G_HALT_DIR)/runs/runs.txt,$(L8G_HALT_DIR)/runs) \
	    || { echo "l8g_halt_runs: FAIL"; exit 1; }
	@echo "l8g_halt_runs: PASS"

# The writes after an APB reset must fail on an eight-lane copy whose slave takes a transfer one apb_clk cycle late
# after its reset
L8G_HALT_CASE := $(L8G_HALT_DIR)/cases/late_halt_after_apb_reset
l8g_halt_fails: $(L8G_RTL_LIST)
	rm -rf $(L8G_HALT_CASE)
	mkdir -p $(L8G_HALT_CASE)
	cp -r $(L8G_SRC) $(L8G_HALT_CASE)/src
	patch -s -p1 -d $(L8G_HALT_CASE)/src < $(HALT_TB_FAULT)
	! cmp -s $(L8G_SRC)/rtl/pra_apb_slave.sv $(L8G_HALT_CASE)/src/rtl/pra_apb_slave.sv
	sed 's@^$(L8G_SRC)/@$(L8G_HALT_CASE)/src/@' $(L8G_RTL_LIST) > $(L8G_HALT_CASE)/files.f
	! grep -q '^$(L8G_SRC)/' $(L8G_HALT_CASE)/files.f
	echo "+test=halt_apb_reset" > $(L8G_HALT_CASE)/runs.txt
	$(call halt_tb_run_lines,$(L8G_HALT_CASE)/files.f,$(L8G_HALT_CASE)/src,$(L8G_HALT_CASE)/runs.txt,$(L8G_HALT_CASE)/logs) \
	    > $(L8G_HALT_CASE)/case.log 2>&1; status=$$?; cat $(L8G_HALT_CASE)/case.log; test $$status -ne 0
	for period in $(HALT_TB_PERIODS); do \
	    grep -a -q -E '^BENCH FAIL .*agg_ready 1 with HALT set, (1[6-9]|[2-9][0-9]) clk edges after the first access edge' \
	        $(L8G_HALT_CASE)/logs/halt_apb_reset_period_ns$$period.log || exit 1; \
	done
	@echo "l8g_halt_fails: the late HALT after an APB reset was rejected at every period"

# The upset run of ECO 1 on the derivative grade's sources, at the grade's period
L8G_UPSET_DIR := $(L8G_HALT_DIR)/upset
.PHONY: l8g_upset
l8g_upset: UPSET_PERIOD := 1.1408
l8g_upset: $(L8G_RTL_LIST)
	@mkdir -p $(L8G_UPSET_DIR)
	$(call sim_upset,$(L8G_RTL_LIST),$(L8G_SRC),$(L8G_UPSET_DIR)/sim.log) \
	    || { echo "l8g_upset: FAIL (see $(L8G_UPSET_DIR)/sim.log)"; exit 1; }
	grep -q '^BENCH PASS$$' $(L8G_UPSET_DIR)/sim.log || { echo "l8g_upset: FAIL (no BENCH PASS in $(L8G_UPSET_DIR)/sim.log)"; exit 1; }
	@echo "l8g_upset: PASS"

# Busiest stretch of bank reads in the derivative grade's bench runs, at the grade's period
L8G_PEAK_DIR := $(PEAK_DIR)/l8_876
.PHONY: l8g_peak_window
l8g_peak_window: PEAK_PLUSARGS := +period_ns=1.1408
l8g_peak_window: $(L8G_RTL_LIST)
	$(call peak_bench,$(L8G_RTL_LIST),$(L8G_SRC),$(L8_DESIGN),$(L8G_PEAK_DIR))
	$(call peak_runs,$(L8G_DESIGN_JSON),$(L8G_PEAK_DIR),8)
