# Eight-lane derivative portolan_pra_l8: release 1.1's RTL at eight lanes, on its own outline

L8_DESIGN := portolan_pra_l8
L8_DIR := build/l8
L8_SRC := $(L8_DIR)/src
L8_RTL_LIST := $(L8_DIR)/files.f
L8_SYN_DIR := $(L8_DIR)/syn
L8_NETLIST := $(L8_SYN_DIR)/$(L8_DESIGN).v
L8_PNR := $(L8_DIR)/pnr
L8_SIGNOFF := signoff/$(L8_DESIGN).toml
L8_PATCHES := $(ECO_PATCHES) l8/rtl.patch l8/tb.patch

# Every make of the derivative runs the common rules with these names and folders
L8_VARS := DESIGN=$(L8_DESIGN) SYN_DIR=$(L8_SYN_DIR) PNR_DIR=$(L8_PNR) RTL_LIST=$(L8_RTL_LIST)

.PHONY: l8_sources l8_synth l8_floorplan l8_place l8_global_route l8_layout

# Copy the 1.0 RTL, testbench and scan bench, then apply ECO 1's patches and the derivative's own
L8_BASE_FILES := $(ECO_BASE_FILES) tests/scan/scan_shift_tb.sv
l8_sources: $(L8_RTL_LIST)
$(L8_RTL_LIST): $(L8_PATCHES) $(L8_BASE_FILES)
	rm -rf $(L8_SRC)
	mkdir -p $(L8_SRC)/tests
	cp -r rtl tb $(L8_SRC)/
	cp -r tests/scan $(L8_SRC)/tests/
	for patch_file in $(L8_PATCHES); do patch -s -p1 -d $(L8_SRC) < $$patch_file || exit 1; done
	sed 's@^rtl/@$(L8_SRC)/rtl/@' $(L8_SRC)/rtl/files.f > $@

# Synthesize and lay out the derivative with the common scripts and settings
l8_synth: $(L8_RTL_LIST)
	$(MAKE) synth $(L8_VARS)

l8_floorplan l8_place l8_global_route: l8_%: $(L8_RTL_LIST)
	$(MAKE) $* $(L8_VARS)

l8_layout: $(L8_RTL_LIST)
	$(MAKE) final gds $(L8_VARS)
