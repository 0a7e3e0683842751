# Draw logs of the testbench in the simulator and in Verilator

DRAWS_DIR := build/draws
DRAWS_SRC := $(DRAWS_DIR)/src
DRAWS_LIST := $(DRAWS_DIR)/files.f
DRAWS_PATCH := tests/draws/draw_log.patch

.PHONY: draws_sources draws_build draws_runs draws draws_compare_fails

# Copy ECO 1's sources and add the draw log to the bench. ECO 1's sources are no prerequisite, so that a newer
# checkout does not copy and patch them again here.
draws_sources: $(DRAWS_LIST)
$(DRAWS_LIST): $(DRAWS_PATCH)
	@test -s $(ECO_RTL_LIST) || { echo "draws: FAIL, $(ECO_RTL_LIST) is missing, so make eco_sources first"; exit 1; }
	rm -rf $(DRAWS_SRC)
	mkdir -p $(DRAWS_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(DRAWS_SRC)/
	patch -s -p1 -d $(DRAWS_SRC) < $(DRAWS_PATCH)
	sed 's@^$(ECO_SRC)/@$(DRAWS_SRC)/@' $(ECO_RTL_LIST) > $@
	! grep -q '^$(ECO_SRC)/' $@

# Build the bench in Verilator with the options of the sign-off bench and the kit's cell models
DRAWS_OPEN := $(DRAWS_DIR)/verilator
DRAWS_PROGRAM := $(DRAWS_OPEN)/obj/bench
DRAWS_THREADS := 4
DRAWS_CELLS = $(addprefix -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v \
    SEQ_RVT_TT_220101.v)
draws_build: $(DRAWS_PROGRAM)
$(DRAWS_PROGRAM): $(DRAWS_LIST)
	rm -rf $(DRAWS_OPEN)
	mkdir -p $(DRAWS_OPEN)
	@echo "draws: building the bench in Verilator"
	verilator --binary --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    --output-groups 4 --output-split-cfuncs 1000 -j $(DRAWS_THREADS) -MAKEFLAGS OPT_FAST=-O1 \
	    -MAKEFLAGS OPT_GLOBAL=-O1 --Mdir $(DRAWS_OPEN)/obj -o bench --top-module portolan_pra_tb -I$(DRAWS_SRC)/tb \
	    $(SIM_MACROS) -f $(DRAWS_LIST) $(DRAWS_SRC)/tb/portolan_pra_tb.sv $(DRAWS_CELLS) > $(DRAWS_OPEN)/build.log 2>&1 \
	    || { tail -20 $(DRAWS_OPEN)/build.log; echo "draws: FAIL, Verilator did not build"; exit 1; }

# Two runs that depart and a run of fixed stimulus as the control, each cut short by its watchdog. The churn run
# offers the same stimulus in both simulators until clk cycle 31,072, so its window is longer.
DRAWS_LOGS := $(DRAWS_DIR)/runs
DRAWS_PLUSARGS := +period_ns=1.2412
DRAWS_RUNS := random_1 churn directed
DRAWS_ARGS_random_1 := +test=random +seed=1
DRAWS_CYCLES_random_1 := 5000
DRAWS_ARGS_churn := +test=churn
DRAWS_CYCLES_churn := 32000
DRAWS_ARGS_directed := +test=directed
DRAWS_CYCLES_directed := 5000

# Run one run in both simulators: $(1) run name. A run ends at its watchdog or passes before it.
draws_bench = +incdir+$(DRAWS_SRC)/tb -f $(DRAWS_LIST) $(SIM_MACROS) $(DRAWS_SRC)/tb/portolan_pra_tb.sv
draws_args = $(DRAWS_ARGS_$(1)) $(DRAWS_PLUSARGS) +cycles=$(DRAWS_CYCLES_$(1))
define draws_run
	@echo "draws: $(1) in the simulator"
	$(call sim_unit_bench,$(draws_bench) $(call draws_args,$(1)) +draw_log=$(DRAWS_LOGS)/$(1).simulator.draws,\
	    portolan_pra_tb,$(DRAWS_LOGS)/$(1).simulator.log) > /dev/null
	@echo "draws: $(1) in Verilator"
	$(DRAWS_PROGRAM) +verilator+seed+1 $(call draws_args,$(1)) +draw_log=$(DRAWS_LOGS)/$(1).verilator.draws \
	    > $(DRAWS_LOGS)/$(1).verilator.log 2>&1
	for side in simulator verilator; do \
	    grep -a -q -E 'BENCH PASS|still busy after $(DRAWS_CYCLES_$(1)) cycles' $(DRAWS_LOGS)/$(1).$$side.log || \
	        { grep -a 'BENCH FAIL' $(DRAWS_LOGS)/$(1).$$side.log; \
	          echo "draws: FAIL, $(1) did not reach the end of its window in the $$side log"; exit 1; }; \
	done
endef

draws_runs: $(DRAWS_RUNS:%=$(DRAWS_LOGS)/%.done)
$(DRAWS_LOGS)/%.done: $(DRAWS_PROGRAM)
	@mkdir -p $(DRAWS_LOGS)
	$(call draws_run,$*)
	touch $@

# Compare the two logs of every run; the target fails where a run departs
draws: draws_runs
	failed=0; \
	for run in $(DRAWS_RUNS); do \
	    echo "draws: comparing $$run"; \
	    python3 tests/draws/compare_draws.py $(DRAWS_LOGS)/$$run.simulator.draws $(DRAWS_LOGS)/$$run.verilator.draws \
	        --labels simulator verilator 2>&1 | tee $(DRAWS_LOGS)/$$run.compare.log || failed=1; \
	done; \
	test $$failed -eq 0

# The comparison must pass on a log against itself, and fail on two draws of one time step in swapped order,
# on a log without its end line and on an unparsed line
DRAWS_CASES := $(DRAWS_DIR)/cases
DRAWS_CONTROL := $(DRAWS_LOGS)/directed.simulator.draws

# Compare the control with case $(1), expect exit status $(2) and find $(3) in the output
define draws_case
	python3 tests/draws/compare_draws.py $(DRAWS_CONTROL) $(DRAWS_CASES)/$(1).draws --labels control $(1) \
	    > $(DRAWS_CASES)/$(1).log 2>&1; status=$$?; cat $(DRAWS_CASES)/$(1).log; test $$status -eq $(2)
	grep -q -E '$(3)' $(DRAWS_CASES)/$(1).log
	@echo "draws_compare_fails: $(1) gave exit status $(2) as expected"
endef

draws_compare_fails:
	@test -s $(DRAWS_CONTROL) || { echo "draws_compare_fails: FAIL, $(DRAWS_CONTROL) is missing, so make draws_runs first"; exit 1; }
	rm -rf $(DRAWS_CASES)
	mkdir -p $(DRAWS_CASES)

	cp $(DRAWS_CONTROL) $(DRAWS_CASES)/same.draws
	$(call draws_case,same,0,PASS)

	python3 tests/draws/swap_case.py $(DRAWS_CONTROL) $(DRAWS_CASES)/swapped.draws
	$(call draws_case,swapped,1,FAIL.*depart)

	grep -v '^# end' $(DRAWS_CONTROL) > $(DRAWS_CASES)/cut.draws
	$(call draws_case,cut,2,no end line)

	sed '5s/ draw / drew /' $(DRAWS_CONTROL) > $(DRAWS_CASES)/unparsed.draws
	$(call draws_case,unparsed,2,unparsed line)
