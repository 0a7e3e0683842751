# Power-recovered eight-lane derivative: the same cell portolan_pra_l8, built into a folder of its own

L8PR_DIR := build/l8_pr
L8PR_SRC := $(L8PR_DIR)/src
L8PR_RTL_LIST := $(L8PR_DIR)/files.f
L8PR_SYN_DIR := $(L8PR_DIR)/syn
L8PR_NETLIST := $(L8PR_SYN_DIR)/$(L8_DESIGN).v
L8PR_PNR := $(L8PR_DIR)/pnr
L8PR_SIGNOFF := signoff/$(L8_DESIGN)_pr.toml
L8PR_PATCHES := $(L8_PATCHES) l8/power.patch

# Every make of the recovered derivative runs the common rules with these names and folders
L8PR_VARS := DESIGN=$(L8_DESIGN) SYN_DIR=$(L8PR_SYN_DIR) PNR_DIR=$(L8PR_PNR) RTL_LIST=$(L8PR_RTL_LIST)

.PHONY: l8pr_sources l8pr_synth l8pr_floorplan l8pr_place l8pr_cts l8pr_global_route l8pr_layout

# Copy the derivative's sources as l8.mk does, with the power patch on top of its own
L8PR_NEW_SRC := $(L8PR_DIR)/src.new
l8pr_sources: $(L8PR_RTL_LIST)
$(L8PR_RTL_LIST): $(L8PR_PATCHES) $(L8_BASE_FILES)
	rm -rf $(L8PR_NEW_SRC)
	mkdir -p $(L8PR_NEW_SRC)/tests $(L8PR_SRC)
	cp -r rtl tb $(L8PR_NEW_SRC)/
	cp -r tests/scan $(L8PR_NEW_SRC)/tests/
	for patch_file in $(L8PR_PATCHES); do patch -s -p1 -d $(L8PR_NEW_SRC) < $$patch_file || exit 1; done
	cd $(L8PR_SRC) && find . -type f | while read -r file; do test -e ../src.new/$$file || rm $$file; done
	cd $(L8PR_NEW_SRC) && find . -type f | while read -r file; do \
	    cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; done
	rm -rf $(L8PR_NEW_SRC)
	sed 's@^rtl/@$(L8PR_SRC)/rtl/@' $(L8PR_SRC)/rtl/files.f > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize and lay out with the common scripts
l8pr_synth: $(L8PR_RTL_LIST)
	$(MAKE) synth $(L8PR_VARS)

l8pr_floorplan l8pr_place l8pr_cts l8pr_global_route: l8pr_%: $(L8PR_RTL_LIST)
	$(MAKE) $* $(L8PR_VARS)

l8pr_layout: $(L8PR_RTL_LIST)
	$(MAKE) final gds $(L8PR_VARS)

# Flow settings and stages of the recovered derivative
include l8/pr_flow.mk

# The upset run of ECO 1 on the recovered derivative's RTL
L8PR_UPSET_DIR := build/checks_l8_pr/upset
.PHONY: l8pr_upset
l8pr_upset: $(L8PR_RTL_LIST)
	@mkdir -p $(L8PR_UPSET_DIR)
	$(call sim_upset,$(L8PR_RTL_LIST),$(L8PR_SRC),$(L8PR_UPSET_DIR)/sim.log) \
	    || { echo "l8pr_upset: FAIL (see $(L8PR_UPSET_DIR)/sim.log)"; exit 1; }
	grep -q 'BENCH PASS' $(L8PR_UPSET_DIR)/sim.log || { echo "l8pr_upset: FAIL (no BENCH PASS in $(L8PR_UPSET_DIR)/sim.log)"; exit 1; }
	@echo "l8pr_upset: PASS"
