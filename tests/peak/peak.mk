# Busiest stretch of order bank reads, for the power and drop checks at peak

PEAK_DIR := build/peak
PEAK_TRACE := tests/peak/bank_read_trace.sv
PEAK_PLUSARGS := +period_ns=1.2412
PEAK_JOBS := 4
PEAK_MIN_CYCLES := 1000

.PHONY: peak_window peak_window_fails

# Build a block's bench with the bank read trace bound into its top: $(1) file list, $(2) sources, $(3) top,
# $(4) folder
define peak_bench
	@test -s $(1) || { echo "peak_window: FAIL, $(1) is missing, so make the block's sources first"; exit 1; }
	rm -rf $(4)/obj
	mkdir -p $(4)
	@echo "peak_window: building the bench of $(3) in $(4)"
	$(call sim_trace_build,$(1),$(2),$(PEAK_TRACE),$(4)/obj) +define+BANK_TRACE_TOP=$(3) > $(4)/build.log 2>&1 \
	    || { tail -20 $(4)/build.log; echo "peak_window: FAIL, the bench of $(3) did not build"; exit 1; }
endef

# Run every run of a design's bench and find the busiest stretch: $(1) design json, $(2) folder, $(3) lanes,
# $(4) further options
peak_runs = python3 tests/peak/peak_window.py --design $(1) --program "$(call sim_trace_program,$(2)/obj)" \
    --folder $(2)/runs --lanes $(3) --plusargs "$(PEAK_PLUSARGS)" --min-cycles $(PEAK_MIN_CYCLES) --jobs $(PEAK_JOBS) \
    --output $(2)/window.txt $(4) 2>&1 | tee $(2)/window.log

# The released sources are no prerequisite, so that the window is taken on the sources that the layouts were
# built from, and a newer checkout does not copy and patch them again here
peak_window:
	$(call peak_bench,$(ECO_RTL_LIST),$(ECO_SRC),$(DESIGN),$(PEAK_DIR)/$(DESIGN))
	$(call peak_runs,eco/design.json,$(PEAK_DIR)/$(DESIGN),7)
	$(call peak_bench,$(L8PR_RTL_LIST),$(L8PR_SRC),$(L8_DESIGN),$(PEAK_DIR)/$(L8_DESIGN))
	$(call peak_runs,l8/design_pr.json,$(PEAK_DIR)/$(L8_DESIGN),8)

# The search must reject a run that ends in BENCH FAIL, a trace that stops without its end mark, and a
# workload whose trace shows no read
PEAK_CASES := $(PEAK_DIR)/cases
PEAK_SOURCE := $(PEAK_DIR)/$(DESIGN)

# Run $(2), which must fail, into $(PEAK_CASES)/$(1).log, and find $(3) there
define peak_case
	$(2) > $(PEAK_CASES)/$(1).log 2>&1; status=$$?; grep -a -E 'FAIL' $(PEAK_CASES)/$(1).log; test $$status -ne 0
	grep -q -E '$(3)' $(PEAK_CASES)/$(1).log
	@echo "peak_window_fails: $(1) was rejected"
endef

# Copy the good runs of the seven-lane block into a case folder: $(1) case
define peak_case_copy
	rm -rf $(PEAK_CASES)/$(1)
	mkdir -p $(PEAK_CASES)/$(1)
	cp $(PEAK_SOURCE)/runs/* $(PEAK_CASES)/$(1)/
endef

peak_window_fails: $(PEAK_SOURCE)/window.txt
	rm -rf $(PEAK_CASES)
	mkdir -p $(PEAK_CASES)

	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = ["+test=workload", "+test=random +seed=1 +cycles=2000"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=1)' eco/design.json $(PEAK_CASES)/short_watchdog.json
	$(call peak_case,short_watchdog,python3 tests/peak/peak_window.py --design $(PEAK_CASES)/short_watchdog.json \
	    --program "$(call sim_trace_program,$(PEAK_SOURCE)/obj)" --folder $(PEAK_CASES)/short_watchdog --lanes 7 \
	    --plusargs "$(PEAK_PLUSARGS)" --jobs 2,02_random_seed1_cycles2000 .*: FAIL.*BENCH FAIL)

	$(call peak_case_copy,cut_trace)
	head -n 5000 $(PEAK_SOURCE)/runs/05_churn.reads > $(PEAK_CASES)/cut_trace/05_churn.reads
	$(call peak_case,cut_trace,python3 tests/peak/peak_window.py --design eco/design.json \
	    --folder $(PEAK_CASES)/cut_trace --lanes 7 --no-run,05_churn .*: FAIL.*stops at cycle 4998 without its end mark)

	$(call peak_case_copy,no_reads)
	awk 'NR > 2 && $$1 != "end" { $$4 = "00" } { print }' $(PEAK_SOURCE)/runs/01_workload.reads \
	    > $(PEAK_CASES)/no_reads/01_workload.reads
	$(call peak_case,no_reads,python3 tests/peak/peak_window.py --design eco/design.json \
	    --folder $(PEAK_CASES)/no_reads --lanes 7 --no-run,FAIL: the run \+test=workload shows no bank read)
	@echo "peak_window_fails: every bad input was rejected"
