# Synchronizer MTBF at the grade's clock

MTBF_DIR := build/mtbf
MTBF_NETLIST ?= build/g876/sp/final.v
MTBF_SPEF ?= $(basename $(MTBF_NETLIST)).spef
MTBF_SDC ?= constraints/portolan_pra_876.sdc
MTBF_JOBS := 4
MTBF_RESULTS := $(MTBF_DIR)/characterization.json
MTBF_PATHS := $(MTBF_DIR)/paths
MTBF_LAYOUT := $(wildcard $(MTBF_NETLIST))
MTBF_SYNCHRONIZERS := u_regs.u_request_sync u_apb_slave.u_ack_sync u_apb_slave.u_core_reset_sync \
    u_core_reset.u_sync u_apb_reset.u_sync
MTBF_CASES := $(MTBF_DIR)/cases

.PHONY: mtbf mtbf_fails

# Characterize the stage cells (about 6 minutes on four cores for two cells, 25 for all eight of R and SL)
$(MTBF_RESULTS): scripts/mtbf.py $(MTBF_LAYOUT)
	python3 scripts/mtbf.py characterize --netlist $(MTBF_NETLIST) --folder $(MTBF_DIR) --jobs $(MTBF_JOBS)

# Time the paths between the stages on the layout, when there is one
define mtbf_paths
	rm -rf $(MTBF_PATHS)
	SIGNOFF_ROLE=slow SIGNOFF_MODE=func MTBF_NETLIST=$(MTBF_NETLIST) MTBF_SPEF=$(MTBF_SPEF) MTBF_SDC=$(MTBF_SDC) \
	    MTBF_PATHS=$(MTBF_PATHS) MTBF_SYNCHRONIZERS="$(MTBF_SYNCHRONIZERS)" \
	    sta -no_splash -exit scripts/mtbf_paths.tcl > $(MTBF_DIR)/paths.log 2>&1; \
	    status=$$?; grep -a '^mtbf_paths' $(MTBF_DIR)/paths.log; test $$status -eq 0
	grep -a -q '^mtbf_paths: wrote' $(MTBF_DIR)/paths.log
endef

# Tabulate the fits and the MTBF, and hold the block to the ten-year duty
mtbf: $(MTBF_RESULTS)
	$(if $(MTBF_LAYOUT),$(mtbf_paths))
	python3 scripts/mtbf.py report --folder $(MTBF_DIR) $(if $(MTBF_LAYOUT),--paths $(MTBF_PATHS)) \
	    | tee $(MTBF_DIR)/mtbf.log
	grep -q '^mtbf: PASS$$' $(MTBF_DIR)/mtbf.log

# Run the report with $(2), which must fail, and find $(3) in its log
define mtbf_case
	python3 scripts/mtbf.py report --folder $(MTBF_DIR) $(2) > $(MTBF_CASES)/$(1).log 2>&1; status=$$?; \
	    grep -a -E 'mtbf: (PASS|FAIL)' $(MTBF_CASES)/$(1).log; test $$status -ne 0
	grep -a -q '^mtbf: FAIL$$' $(MTBF_CASES)/$(1).log
	grep -a -q -E '$(3)' $(MTBF_CASES)/$(1).log
	@echo "mtbf_fails: $(1) was rejected"
endef

# Leave about 10 ps of resolution time in the core clock's synchronizers, then fit too narrow a window
mtbf_fails: $(MTBF_RESULTS)
	@mkdir -p $(MTBF_CASES)
	$(call mtbf_case,no_resolution,--between-stages-ps 940,under 1000$$)
	$(call mtbf_case,few_points,--fit-window 1e-16 4e-16,fit refused)
