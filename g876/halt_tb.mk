# The halt's bound right after an APB reset, on release 2.3's RTL with the grade's bench patch

HALT_TB_DIR := build/halt_tb
HALT_TB_SRC := $(HALT_TB_DIR)/src
HALT_TB_RTL_LIST := $(HALT_TB_DIR)/files.f
HALT_TB_PATCHES := $(ECO2_PATCHES) g876/halt_tb.patch
HALT_TB_PERIODS := 1.2412 1.1408

.PHONY: halt_tb_sources halt_tb_runs halt_tb_fails
halt_tb_sources: $(HALT_TB_RTL_LIST)
$(HALT_TB_RTL_LIST): $(HALT_TB_PATCHES) $(L8_BASE_FILES)
	$(call eco2_copy,$(HALT_TB_DIR),$(HALT_TB_PATCHES))

# Run each line of plusargs at each clk period, every run into a log of its own, and fail if any run lacks BENCH PASS:
# $(1) file list, $(2) folder holding the bench as tb/, $(3) file of run lines, $(4) log folder
define halt_tb_run_lines
	( mkdir -p $(4); status=0; for period in $(HALT_TB_PERIODS); do \
	    while read -r run; do \
	        test -n "$$run" || continue; \
	        name=$$(echo "$$run +period_ns=$$period" | sed -e 's/+test=//' -e 's/ *+/_/g' -e 's/=//g'); \
	        start=$$(date +%s); \
	        $(call sim_bench,$(1),$(2),$$run +period_ns=$$period,$(4)/$$name.log); \
	        seconds=$$(( $$(date +%s) - start )); \
	        if grep -q '^BENCH PASS$$' $(4)/$$name.log && ! grep -q '^BENCH FAIL' $(4)/$$name.log; then \
	            echo "  $$run +period_ns=$$period: PASS ($$seconds s)"; \
	        else \
	            grep -a -m 3 '^BENCH FAIL' $(4)/$$name.log | sed 's/^/    /'; \
	            echo "  $$run +period_ns=$$period: FAIL ($$seconds s, see $(4)/$$name.log)"; status=1; \
	        fi; \
	    done < $(3); \
	done; exit $$status )
endef

# Every listed run and the halt run with its sweep of writes right after an APB reset, at release 2.3's period and
# the grade's
HALT_TB_RUNS := "+test=halt +apb_reset_sweep"
halt_tb_runs: $(HALT_TB_RTL_LIST)
	@mkdir -p $(HALT_TB_DIR)/runs
	{ cat tb/runs.txt; printf '%s\n' $(HALT_TB_RUNS); } > $(HALT_TB_DIR)/runs/runs.txt
	@echo "halt_tb_runs: $$(grep -c . $(HALT_TB_DIR)/runs/runs.txt) runs at each of $(HALT_TB_PERIODS) ns"
	$(call halt_tb_run_lines,$(HALT_TB_RTL_LIST),$(HALT_TB_SRC),$(HALT_TB_DIR)/runs/runs.txt,$(HALT_TB_DIR)/runs) \
	    || { echo "halt_tb_runs: FAIL"; exit 1; }
	@echo "halt_tb_runs: PASS"

# The run of writes after an APB reset must fail on a copy whose slave takes a transfer one apb_clk cycle late after
# its reset, where HALT comes after the bound
HALT_TB_CASE := $(HALT_TB_DIR)/cases/late_halt_after_apb_reset
HALT_TB_FAULT := tests/cases/faults/g876_halt_late_after_apb_reset.patch
halt_tb_fails: $(HALT_TB_RTL_LIST)
	rm -rf $(HALT_TB_CASE)
	mkdir -p $(HALT_TB_CASE)
	cp -r $(HALT_TB_SRC) $(HALT_TB_CASE)/src
	patch -s -p1 -d $(HALT_TB_CASE)/src < $(HALT_TB_FAULT)
	! cmp -s $(HALT_TB_SRC)/rtl/pra_apb_slave.sv $(HALT_TB_CASE)/src/rtl/pra_apb_slave.sv
	sed 's@^$(HALT_TB_SRC)/@$(HALT_TB_CASE)/src/@' $(HALT_TB_RTL_LIST) > $(HALT_TB_CASE)/files.f
	echo "+test=halt_apb_reset" > $(HALT_TB_CASE)/runs.txt
	$(call halt_tb_run_lines,$(HALT_TB_CASE)/files.f,$(HALT_TB_CASE)/src,$(HALT_TB_CASE)/runs.txt,$(HALT_TB_CASE)/logs) \
	    > $(HALT_TB_CASE)/case.log 2>&1; status=$$?; cat $(HALT_TB_CASE)/case.log; test $$status -ne 0
	for period in $(HALT_TB_PERIODS); do \
	    grep -a -q -E '^BENCH FAIL .*agg_ready 1 with HALT set, (1[6-9]|[2-9][0-9]) clk edges after the first access edge' \
	        $(HALT_TB_CASE)/logs/halt_apb_reset_period_ns$$period.log || exit 1; \
	done
	@echo "halt_tb_fails: the late HALT after an APB reset was rejected at every period"
