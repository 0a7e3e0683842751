# Four-state check of a netlist with traffic after both resets

XCHECK_TRAFFIC_DIR ?= build/xcheck_traffic
XCHECK_TRAFFIC_PERIOD ?= 1.2412

.PHONY: eco2_xcheck_traffic l8eco2_xcheck_traffic xcheck_traffic_netlist eco2_xcheck_traffic_fails

# Write a netlist on the kit's RVT models with the scan check's script, as the netlist reset check gets it:
# $(1) netlist, $(2) folder
define xcheck_traffic_models
	@mkdir -p $(2)
	test -s $(1) || { echo "xcheck_traffic: FAIL, no netlist $(1)"; exit 1; }
	tclsh scripts/scan_shift.tcl $(1) $(2)/netlist.v $(2)/chains.f > $(2)/netlist.log 2>&1 \
	    || { echo "xcheck_traffic: FAIL, $(1) was not written on RVT models (see $(2)/netlist.log)"; exit 1; }
	@echo "xcheck_traffic: $(1) written on RVT models as $(2)/netlist.v"
endef

# Offer an update and an aggressor and read and write CONTROL and a profile, with every control output known at
# every sampled cycle: $(1) netlist on RVT models, $(2) its top module, $(3) clk period in ns, $(4) folder
define xcheck_traffic_run
	@mkdir -p $(4)
	$(call sim_xcheck_traffic,$(1),$(2),$(3),$(4)/sim.log) > /dev/null \
	    || { echo "xcheck_traffic: FAIL (see $(4)/sim.log)"; exit 1; }
	grep -a '^xcheck_traffic\|^XCHECK_TRAFFIC' $(4)/sim.log
	grep -q '^XCHECK_TRAFFIC PASS' $(4)/sim.log || { echo "xcheck_traffic: FAIL (no XCHECK_TRAFFIC PASS in $(4)/sim.log)"; exit 1; }
	@echo "xcheck_traffic: PASS on $(1)"
endef

# The check on any netlist: $(1) netlist, $(2) its top module, $(3) clk period in ns, $(4) folder
define xcheck_traffic
	$(call xcheck_traffic_models,$(1),$(4))
	$(call xcheck_traffic_run,$(4)/netlist.v,$(2),$(3),$(4))
endef

# Both ECO 2 layouts of release 2.3
eco2_xcheck_traffic:
	$(call xcheck_traffic,$(ECO2_PNR)/final.v,$(DESIGN),$(XCHECK_TRAFFIC_PERIOD),$(XCHECK_TRAFFIC_DIR)/eco2)

l8eco2_xcheck_traffic:
	$(call xcheck_traffic,$(L8ECO2_PNR)/final.v,$(L8_DESIGN),$(XCHECK_TRAFFIC_PERIOD),$(XCHECK_TRAFFIC_DIR)/l8_eco2)

# Any other netlist, such as a speed grade's: make xcheck_traffic_netlist XCHECK_TRAFFIC_NETLIST=... XCHECK_TRAFFIC_TOP=...
XCHECK_TRAFFIC_NETLIST ?=
XCHECK_TRAFFIC_TOP ?= $(DESIGN)
xcheck_traffic_netlist:
	test -n "$(XCHECK_TRAFFIC_NETLIST)" || { echo "xcheck_traffic: FAIL, set XCHECK_TRAFFIC_NETLIST"; exit 1; }
	$(call xcheck_traffic,$(XCHECK_TRAFFIC_NETLIST),$(XCHECK_TRAFFIC_TOP),$(XCHECK_TRAFFIC_PERIOD),$(XCHECK_TRAFFIC_DIR)/netlist)

# The check must fail on an ECO 2 netlist whose HALT flop is never reset, which the reset check without traffic
# passes, since HALT reaches no output there
XCHECK_TRAFFIC_CASE := $(XCHECK_TRAFFIC_DIR)/cases/unreset_halt
eco2_xcheck_traffic_fails:
	rm -rf $(XCHECK_TRAFFIC_CASE)
	$(call xcheck_traffic_models,$(ECO2_PNR)/final.v,$(XCHECK_TRAFFIC_CASE)/models)
	@mkdir -p $(XCHECK_TRAFFIC_CASE)/scan_shift
	tclsh tests/cases/xcheck/unreset_halt.tcl $(XCHECK_TRAFFIC_CASE)/models/netlist.v $(XCHECK_TRAFFIC_CASE)/scan_shift/netlist.v
	$(MAKE) -s eco2_xcheck_netlist ECO2_CHECKS_DIR=$(XCHECK_TRAFFIC_CASE) > $(XCHECK_TRAFFIC_CASE)/reset_check.log 2>&1; \
	    echo "eco2_xcheck_traffic_fails: the reset check without traffic gives: $$(grep -a -h -o 'XCHECK [A-Z]*' \
	        $(XCHECK_TRAFFIC_CASE)/xcheck_netlist/sim.log $(XCHECK_TRAFFIC_CASE)/reset_check.log | head -1)"
	! $(MAKE) -s xcheck_traffic_run_case > $(XCHECK_TRAFFIC_CASE)/case.log 2>&1
	grep -a '^xcheck_traffic\|^XCHECK_TRAFFIC' $(XCHECK_TRAFFIC_CASE)/case.log
	grep -a -q '^XCHECK_TRAFFIC FAIL' $(XCHECK_TRAFFIC_CASE)/case.log
	grep -a -q 'read of CONTROL gave apb_prdata [0-9a-fA-F]*[xXzZ]' $(XCHECK_TRAFFIC_CASE)/case.log
	grep -a -q 'agg_ready [xz]' $(XCHECK_TRAFFIC_CASE)/case.log
	@echo "eco2_xcheck_traffic_fails: the unknown HALT was rejected"

.PHONY: xcheck_traffic_run_case
xcheck_traffic_run_case:
	$(call xcheck_traffic_run,$(XCHECK_TRAFFIC_CASE)/scan_shift/netlist.v,$(DESIGN),$(XCHECK_TRAFFIC_PERIOD),$(XCHECK_TRAFFIC_CASE)/run)
