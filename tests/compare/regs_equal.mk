# Register equality of the recovered pra_regs and pra_book_map with release 2.0's

REGS_EQUAL_DIR := build/regs_equal
REGS_EQUAL_LANES := 8
REGS_EQUAL_PERIOD := $(shell sed -n 's/^    set func_period \([0-9.]*\)$$/\1/p' constraints/clocks.sdc)
REGS_EQUAL_BENCH := tests/compare/regs_lockstep_tb.sv
REGS_EQUAL_RELEASE := $(L8_SRC)/rtl

# Files of each module in an RTL folder $(1)
regs_equal_regs_files = $(addprefix $(1)/,pra_pkg.sv pra_sync.sv pra_clock_gate.sv pra_regs.sv)
regs_equal_map_files = $(addprefix $(1)/,pra_clock_gate.sv pra_book_map.sv)
REGS_EQUAL_REGS_RELEASE_FILES := $(addprefix $(REGS_EQUAL_RELEASE)/,pra_pkg.sv pra_sync.sv)

.PHONY: l8pr_regs_equal l8pr_regs_equal_fails

# Prove one recovered module equal to release 2.0's in every cycle after a core reset:
# $(1) module, $(2) parameters, $(3) release 2.0's files that it needs besides its own, $(4) recovered files, $(5) folder
# Release 2.0's module has no scan_en, so its copy gets one that nothing reads, and the proof holds it at 0.
define regs_equal_proof
	@echo "regs_equal: proving $(1) against release 2.0's"
	rm -rf $(5)
	mkdir -p $(5)/ref $(5)/net
	sed '/^  input  logic  *rst,$$/{p;s/rst,/scan_en,/}' $(REGS_EQUAL_RELEASE)/$(1).sv > $(5)/$(1)_release.sv
	test $$(grep -c '^  input  logic  *scan_en,$$' $(5)/$(1)_release.sv) -eq 1
	test -n "$(REGS_EQUAL_PERIOD)"
	echo "create_clock -name clk -period $(REGS_EQUAL_PERIOD) [get_ports clk]" > $(5)/clock.sdc
	$(call unit_reference,$(1),$(2),$(3) $(5)/$(1)_release.sv,$(5)/ref)
	$(call unit_synth,$(1),$(2),$(4),$(5)/clock.sdc,$(5)/net)
	-$(call unit_prove,$(1),$(5),clk,rst,scan_en) 2>&1 | tee $(5)/proof.log
endef

# Prove both modules of a recovered RTL folder: $(1) RTL folder, $(2) folder
define regs_equal_proofs
	grep -qx '  parameter int LANES = $(REGS_EQUAL_LANES)' $(L8_SRC)/rtl/$(L8_DESIGN).sv
	$(call regs_equal_proof,pra_regs,LANES=$(REGS_EQUAL_LANES),$(REGS_EQUAL_REGS_RELEASE_FILES),$(call regs_equal_regs_files,$(1)),$(2)/pra_regs)
	$(call regs_equal_proof,pra_book_map,,,$(call regs_equal_map_files,$(1)),$(2)/pra_book_map)
endef

# Simulate both recovered modules beside release 2.0's, renamed, and compare every output and register in every
# cycle: $(1) RTL folder, $(2) folder
define regs_equal_lockstep
	@echo "regs_equal: simulating $(1) beside release 2.0's modules"
	rm -rf $(2)
	mkdir -p $(2)
	cmp $(REGS_EQUAL_RELEASE)/pra_pkg.sv $(1)/pra_pkg.sv
	cmp $(REGS_EQUAL_RELEASE)/pra_sync.sv $(1)/pra_sync.sv
	sed 's/^module pra_regs$$/module pra_regs_reference/' $(REGS_EQUAL_RELEASE)/pra_regs.sv > $(2)/pra_regs_reference.sv
	sed 's/^module pra_book_map (/module pra_book_map_reference (/' $(REGS_EQUAL_RELEASE)/pra_book_map.sv \
	    > $(2)/pra_book_map_reference.sv
	grep -qx 'module pra_regs_reference' $(2)/pra_regs_reference.sv
	grep -qx 'module pra_book_map_reference (' $(2)/pra_book_map_reference.sv
	-$(call sim_unit_bench,$(call regs_equal_regs_files,$(1)) $(1)/pra_book_map.sv $(2)/pra_regs_reference.sv $(2)/pra_book_map_reference.sv $(REGS_EQUAL_BENCH),regs_lockstep_tb,$(2)/sim.log)
endef

# The recovered modules must equal release 2.0's: proved at the ports after a reset, and simulated register by register
REGS_EQUAL_RECOVERED := $(REGS_EQUAL_DIR)/recovered
l8pr_regs_equal: $(L8_RTL_LIST) $(L8PR_RTL_LIST)
	$(call regs_equal_proofs,$(L8PR_SRC)/rtl,$(REGS_EQUAL_RECOVERED))
	$(call regs_equal_lockstep,$(L8PR_SRC)/rtl,$(REGS_EQUAL_RECOVERED)/lockstep)
	@failed=0; \
	for module in pra_regs pra_book_map; do \
	    grep -qx "proof: $$module: equal" $(REGS_EQUAL_RECOVERED)/$$module/proof.log \
	        || { echo "l8pr_regs_equal: FAIL, $$module is not proved equal"; failed=1; }; \
	done; \
	grep -q '^LOCKSTEP PASS' $(REGS_EQUAL_RECOVERED)/lockstep/sim.log \
	    || { echo "l8pr_regs_equal: FAIL, the lockstep simulation did not pass"; failed=1; }; \
	test $$failed -eq 0
	@echo "l8pr_regs_equal: PASS, both modules proved equal at their ports after a reset, and every register equal in every cycle of the lockstep simulation (a simulation, not a proof)"

# Both checks must reject a row-sum counter that loses the event in the first cycle after the core reset
REGS_EQUAL_CASE := $(REGS_EQUAL_DIR)/row_sum_event_dropped
REGS_EQUAL_PATCH := tests/cases/compare/row_sum_event_dropped.patch
l8pr_regs_equal_fails: $(L8_RTL_LIST) $(L8PR_RTL_LIST)
	rm -rf $(REGS_EQUAL_CASE)
	mkdir -p $(REGS_EQUAL_CASE)
	cp -r $(L8PR_SRC)/rtl $(REGS_EQUAL_CASE)/rtl
	patch -s -p1 -d $(REGS_EQUAL_CASE) < $(REGS_EQUAL_PATCH)
	! cmp -s $(L8PR_SRC)/rtl/pra_regs.sv $(REGS_EQUAL_CASE)/rtl/pra_regs.sv
	$(call regs_equal_proof,pra_regs,LANES=$(REGS_EQUAL_LANES),$(REGS_EQUAL_REGS_RELEASE_FILES),$(call regs_equal_regs_files,$(REGS_EQUAL_CASE)/rtl),$(REGS_EQUAL_CASE)/pra_regs)
	$(call regs_equal_lockstep,$(REGS_EQUAL_CASE)/rtl,$(REGS_EQUAL_CASE)/lockstep)
	grep -qx 'proof: pra_regs: differ' $(REGS_EQUAL_CASE)/pra_regs/proof.log
	grep -a '^LOCKSTEP FAIL' $(REGS_EQUAL_CASE)/lockstep/sim.log
	grep -a -m 1 -E '^lockstep: cycle [0-9]+: regs\.row_sum_error_low is [0-9a-f]+ in release 2\.0 and [0-9a-f]+ in the recovered module$$' \
	    $(REGS_EQUAL_CASE)/lockstep/sim.log
	@echo "l8pr_regs_equal_fails: the lost row-sum event was rejected by the proof and by the lockstep simulation"
