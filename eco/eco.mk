# ECO 1: the row-sum check, applied to the routed 1.0 layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_LIST := $(ECO_DIR)/files.f
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_NETLIST := $(ECO_SYN_DIR)/$(DESIGN).v
ECO_CHANGE := $(ECO_DIR)/change.tcl
ECO_PNR := $(ECO_DIR)/pnr
ECO_SIGNOFF := signoff/$(DESIGN)_eco1.toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DECODED := apb_paddr*
export ECO_DECODED

.PHONY: eco_sources eco_synth eco_change eco_layout eco_gds eco_checks eco_handoff eco_picture

# Copy the 1.0 RTL and testbench and apply the ECO's patches
ECO_BASE_FILES := rtl/files.f $(shell sed -e 's@//.*@@' -e '/^\s*+/d' rtl/files.f) $(wildcard rtl/models/*.sv tb/*.sv)
eco_sources: $(ECO_RTL_LIST)
$(ECO_RTL_LIST): $(ECO_PATCHES) $(ECO_BASE_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch_file || exit 1; done
	sed 's@^rtl/@$(ECO_SRC)/rtl/@' $(ECO_SRC)/rtl/files.f > $@

# Synthesize the patched copy with the 1.0 script and settings; this netlist is the ECO's equivalence reference
# A make of its own runs the 1.0 synthesis rule on the patched list, so the rule is defined only outside it.
eco_synth: $(ECO_NETLIST)
ifneq ($(SYN_DIR),$(ECO_SYN_DIR))
$(ECO_NETLIST): $(ECO_RTL_LIST) $(SDC_FILES)
	$(MAKE) synth SYN_DIR=$(ECO_SYN_DIR) RTL_LIST=$(ECO_RTL_LIST)
endif

# Match the patched netlist against the routed 1.0 netlist
eco_change: $(ECO_CHANGE)
$(ECO_CHANGE): $(ECO_NETLIST) $(PNR_DIR)/final.v eco/derive.tcl
	tclsh eco/derive.tcl $(ECO_NETLIST) $(PNR_DIR)/final.v $@ 2>&1 | tee $(ECO_DIR)/derive.log

# Apply the change to the routed 1.0 database
eco_layout: $(ECO_PNR)/final.odb
$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.v &: $(PNR_DIR)/final.odb $(ECO_CHANGE) eco/eco_1.tcl \
        $(FLOW_LIBRARY)
	@mkdir -p $(ECO_PNR)
	ECO_DIR=$(ECO_PNR) ECO_CHANGE=$(ECO_CHANGE) $(PNR) eco/eco_1.tcl 2>&1 | tee $(ECO_PNR)/eco.log

eco_gds: $(ECO_PNR)/final.gds
$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

# The project's checks on the ECO layout, its netlist, its sign-off run and the patched RTL
ECO_CHECK_VARS = CHECKS_DIR=build/checks_eco1 CHECKS_DEF=$(ECO_PNR)/final.def CHECKS_NETLIST=$(ECO_PNR)/final.v \
    CHECKS_SIGNOFF=build/signoff/$(DESIGN)_eco1 RTL_LIST=$(ECO_RTL_LIST)
eco_checks:
	$(MAKE) -k checks report_paths upset $(ECO_CHECK_VARS)

# Hand-off views of the ECO layout, beside the 1.0 views
# The hand-off's recipes read PNR_DIR, so the ECO's final files are marked as made, or that make would rebuild
# the 1.0 flow into the ECO's folder.
ECO_HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN)_eco1
ECO_FINAL_FILES := $(addprefix $(ECO_PNR)/final.,odb def v gds)
eco_handoff: $(ECO_FINAL_FILES)
	$(MAKE) handoff handoff_load PNR_DIR=$(ECO_PNR) HANDOFF_DIR=build/eco/handoff HANDOFF_SIGNOFF=$(ECO_HANDOFF_SIGNOFF) \
	    $(addprefix -o ,$(ECO_FINAL_FILES))

# The upset run: a quantity word of a bank changed behind the engine's back must be counted as the model predicts
UPSET_DIR := build/checks_eco1/upset
.PHONY: upset
upset: $(ECO_RTL_LIST)
	@mkdir -p $(UPSET_DIR)
	$(call sim_upset,$(ECO_RTL_LIST),$(ECO_SRC),$(UPSET_DIR)/sim.log) \
	    || { echo "upset: FAIL (see $(UPSET_DIR)/sim.log)"; exit 1; }
	grep -q 'BENCH PASS' $(UPSET_DIR)/sim.log || { echo "upset: FAIL (no BENCH PASS in $(UPSET_DIR)/sim.log)"; exit 1; }
	@echo "upset: PASS"

# The upset run must fail on a counter that never counts
UPSET_CASE := build/checks_eco1/cases/upset
.PHONY: upset_fails
upset_fails: $(ECO_RTL_LIST)
	rm -rf $(UPSET_CASE)
	mkdir -p $(UPSET_CASE)
	cp -r $(ECO_SRC) $(UPSET_CASE)/src
	sed -i 's/row_sum_error_low + 16.(evt_row_sum_error)/row_sum_error_low/' $(UPSET_CASE)/src/rtl/pra_regs.sv
	! cmp -s $(ECO_SRC)/rtl/pra_regs.sv $(UPSET_CASE)/src/rtl/pra_regs.sv
	sed 's@^$(ECO_SRC)/@$(UPSET_CASE)/src/@' $(ECO_RTL_LIST) > $(UPSET_CASE)/files.f
	$(call sim_upset,$(UPSET_CASE)/files.f,$(UPSET_CASE)/src,$(UPSET_CASE)/sim.log) > /dev/null || true
	! grep -a -q 'BENCH PASS' $(UPSET_CASE)/sim.log
	grep -a 'BENCH FAIL' $(UPSET_CASE)/sim.log
	grep -a -q 'reads 0, expected' $(UPSET_CASE)/sim.log
	@echo "upset_fails: the counter that never counts was rejected"

# Picture of the ECO layout for the README
eco_picture: $(ECO_PNR)/final.def
	PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" $(MAKE) picture PICTURE_DEF=$(ECO_PNR)/final.def PICTURE_PNG=doc/$(DESIGN).png
