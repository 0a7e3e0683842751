# Transfers offered across a core reset on both blocks at the grade

RESET_TB_DIR := build/reset_tb

# The runs read the core's reset inside the design, so their build opens it to the bench
RESET_TB_RUN := +test=reset_offer $(SIM_RESET_ACCESS)
RESET_TB_WATCH := +reset_watch $(SIM_RESET_ACCESS)
RESET_TB_WATCH_RUNS := "+test=resets $(RESET_TB_WATCH)" "+test=crossing $(RESET_TB_WATCH)" \
    "+test=random +seed=1 $(RESET_TB_WATCH)"

# The offer run and three listed runs under the per-edge reset checks, on the seven-lane and the eight-lane sources,
# at release 2.3's period and the grade's
.PHONY: reset_tb_runs reset_tb_fails
reset_tb_runs: $(G876RS_RTL_LIST) $(L8G_RTL_LIST)
	@mkdir -p $(RESET_TB_DIR)
	printf '%s\n' "$(RESET_TB_RUN)" $(RESET_TB_WATCH_RUNS) > $(RESET_TB_DIR)/runs.txt
	@echo "reset_tb_runs: $$(grep -c . $(RESET_TB_DIR)/runs.txt) runs at each of $(HALT_TB_PERIODS) ns on both blocks"
	status=0; \
	$(call halt_tb_run_lines,$(G876RS_RTL_LIST),$(G876RS_SRC),$(RESET_TB_DIR)/runs.txt,$(RESET_TB_DIR)/g876_rs) \
	    || status=1; \
	$(call halt_tb_run_lines,$(L8G_RTL_LIST),$(L8G_SRC),$(RESET_TB_DIR)/runs.txt,$(RESET_TB_DIR)/l8_876) \
	    || status=1; \
	test $$status -eq 0 || { echo "reset_tb_runs: FAIL"; exit 1; }
	@echo "reset_tb_runs: PASS"

# The grant at the third edge after a fall that the reset run must catch in mid-traffic
RESET_TB_TRAFFIC_FAIL := ^BENCH FAIL .*: resets: ((aggressor|update) taken|(agg|upd)_ready 1) at clk edge 3 after rst_n \
    fell, with u_(agg_ctrl|book_update) in reset$$

# Copy a block's sources with the port registers' reset mend reversed, and run the offers and the reset run on it with
# every failure reported, so that the update's failures follow the aggressor's: $(1) sources, $(2) RTL patch,
# $(3) folder, $(4) periods at which the reset run must catch the grant
define reset_tb_case
	rm -rf $(3)
	mkdir -p $(3)
	cp -r $(1) $(3)/src
	patch -s -R -p1 -d $(3)/src < $(2)
	sed 's@^rtl/@$(3)/src/rtl/@' $(3)/src/rtl/files.f > $(3)/files.f
	! grep -q '^$(1)/' $(3)/files.f
	printf '%s\n' "$(RESET_TB_RUN) +max_failures=1000" "+test=resets $(RESET_TB_WATCH) +max_failures=1000" \
	    > $(3)/runs.txt
	$(call halt_tb_run_lines,$(3)/files.f,$(3)/src,$(3)/runs.txt,$(3)/logs) \
	    > $(3)/case.log 2>&1; status=$$?; cat $(3)/case.log; test $$status -ne 0
	for period in $(HALT_TB_PERIODS); do \
	    log=$$(ls $(3)/logs/reset_offer_*_period_ns$$period.log) || exit 1; \
	    ! grep -a -q '^BENCH PASS' $$log || exit 1; \
	    grep -a -q -E '^BENCH FAIL .*: reset_offer: aggressor taken at clk edge 3 after rst_n fell, with u_agg_ctrl in reset$$' \
	        $$log || exit 1; \
	    grep -a -q -E '^BENCH FAIL .*: reset_offer: update taken at clk edge 3 after rst_n fell, with u_book_update in reset$$' \
	        $$log || exit 1; \
	done
	for period in $(HALT_TB_PERIODS); do \
	    log=$$(ls $(3)/logs/resets_*_period_ns$$period.log) || exit 1; \
	    if grep -a -q -E '$(RESET_TB_TRAFFIC_FAIL)' $$log; then \
	        echo "  +test=resets at $$period ns: $$(grep -a -m 1 -E '$(RESET_TB_TRAFFIC_FAIL)' $$log | sed 's/.*: resets: //')"; \
	    else \
	        echo "  +test=resets at $$period ns: no grant at the third edge after a fall"; \
	        case " $(4) " in *" $$period "*) exit 1;; esac; \
	    fi; \
	done
endef

# Where the port registers take the core's reset at the same edge as the logic behind them, the aggressor and the
# update offered in the cycle of the fall must each be seen taken at the third edge after it by a unit in reset, and
# the reset run must see a grant standing at that edge. Its traffic puts a grant on that edge at both periods on the
# eight-lane block, and only at the grade's period on the seven-lane block.
RESET_TB_CASES := $(RESET_TB_DIR)/cases
reset_tb_fails: $(G876RS_RTL_LIST) $(L8G_RTL_LIST)
	$(call reset_tb_case,$(G876RS_SRC),g876/reset_rtl.patch,$(RESET_TB_CASES)/g876_rs,1.1408)
	$(call reset_tb_case,$(L8G_SRC),g876/reset_l8_rtl.patch,$(RESET_TB_CASES)/l8_876,1.2412 1.1408)
	@echo "reset_tb_fails: with the port registers' reset mend reversed, an aggressor and an update taken by a unit" \
	    "in reset were rejected on both blocks at every period, and a grant in mid-traffic where the reset run" \
	    "places one"
