# Synchronizer MTBF over temperature

MTBF_DIR := build/mtbf
MTBF_JOBS := 4
MTBF_SYNCHRONIZERS := u_regs.u_request_sync u_apb_slave.u_ack_sync u_apb_slave.u_core_reset_sync \
    u_core_reset.u_sync u_apb_reset.u_sync

# Layout to judge: netlist, parasitics, constraints, top, clk period in ns, and whether the chip target must hold
MTBF_NETLIST ?= build/g876/sp/final.v
MTBF_SPEF ?= $(basename $(MTBF_NETLIST)).spef
MTBF_SDC ?= constraints/portolan_pra_876.sdc
MTBF_DESIGN ?= portolan_pra
MTBF_PERIOD ?= 1.1408
MTBF_REQUIRED ?= 0
MTBF_RUN = $(MTBF_DIR)/$(subst /,_,$(patsubst build/%,%,$(patsubst %/,%,$(dir $(MTBF_NETLIST)))))

.PHONY: mtbf mtbf_timing mtbf_characterize mtbf_fails mtbf_trial mtbf_releases

# Characterize every SDFH cell of R and SL and any other stage cell of the layout; runs already made are kept
# (about 70 minutes on four cores for the eight cells at the five corners)
mtbf_characterize: $(MTBF_NETLIST)
	python3 scripts/mtbf.py characterize --netlist $(MTBF_NETLIST) --folder $(MTBF_DIR) --jobs $(MTBF_JOBS)

# Time the paths between the stages at one corner: $(1) SS or FF
define mtbf_paths
	rm -rf $(@D)
	mkdir -p $(@D)
	SIGNOFF_MODE=func MTBF_CORNER=$(1) MTBF_NETLIST=$(MTBF_NETLIST) MTBF_SPEF=$(MTBF_SPEF) MTBF_SDC=$(MTBF_SDC) \
	    MTBF_DESIGN=$(MTBF_DESIGN) MTBF_PATHS=$(@D) MTBF_SYNCHRONIZERS="$(MTBF_SYNCHRONIZERS)" \
	    sta -no_splash -exit scripts/mtbf_paths.tcl > $(@D).log 2>&1; \
	    status=$$?; grep -a '^mtbf_paths' $(@D).log; test $$status -eq 0
	grep -a -q '^mtbf_paths: wrote' $(@D).log
	touch $@
endef

$(MTBF_RUN)/slow/done: $(MTBF_NETLIST) $(MTBF_SPEF) $(MTBF_SDC) scripts/mtbf_paths.tcl
	$(call mtbf_paths,SS)

$(MTBF_RUN)/fast/done: $(MTBF_NETLIST) $(MTBF_SPEF) $(MTBF_SDC) scripts/mtbf_paths.tcl
	$(call mtbf_paths,FF)

mtbf_timing: $(MTBF_RUN)/slow/done $(MTBF_RUN)/fast/done

# Tabulate the fits and the MTBF at each temperature, hold the block to the ten-year duty at 100 C, and the chip
# of twelve slices at every temperature where MTBF_REQUIRED is 1
mtbf: mtbf_characterize mtbf_timing
	python3 scripts/mtbf.py report --folder $(MTBF_DIR) --netlist $(MTBF_NETLIST) --period $(MTBF_PERIOD) \
	    --paths $(MTBF_RUN)/slow --hold $(MTBF_RUN)/fast $(if $(filter 1,$(MTBF_REQUIRED)),--required) \
	    > $(MTBF_RUN)/mtbf.log 2>&1; status=$$?; cat $(MTBF_RUN)/mtbf.log; test $$status -eq 0
	grep -q '^mtbf: PASS$$' $(MTBF_RUN)/mtbf.log

# Trial of the SLVT stages on release 2.4's netlist, with its ten stage cells renamed to
# their SL masters, on its own parasitics, since the pins are the same
MTBF_TRIAL := build/mtbf_trial/final.v
$(MTBF_TRIAL): build/g876/sp/final.v tests/cases/mtbf/stage_cells_sl.sed
	@mkdir -p $(@D)
	sed -f tests/cases/mtbf/stage_cells_sl.sed $< > $@
	test $$(grep -c 'sync_stage[12].*' $@) -eq 10
	test $$(grep -c '^ *SDFHx[1-4]_ASAP7_75t_SL .*sync_stage[12]' $@) -eq 10

mtbf_trial: $(MTBF_TRIAL)
	$(MAKE) mtbf MTBF_NETLIST=$(MTBF_TRIAL) MTBF_SPEF=build/g876/sp/final.spef MTBF_REQUIRED=1

# Every layout of releases 2.3, 2.4 and 2.6: the chip target is stated for the RVT layouts and must hold for release
# 2.6's
mtbf_releases:
	status=0; \
	$(MAKE) mtbf MTBF_NETLIST=build/eco2/pnr/final.v MTBF_SDC=constraints/portolan_pra.sdc MTBF_PERIOD=1.2412 \
	    || status=1; \
	$(MAKE) mtbf MTBF_NETLIST=build/l8_eco2/pnr/final.v MTBF_SDC=constraints/portolan_pra.sdc MTBF_PERIOD=1.2412 \
	    MTBF_DESIGN=portolan_pra_l8 || status=1; \
	$(MAKE) mtbf MTBF_NETLIST=build/g876/sp/final.v || status=1; \
	$(MAKE) mtbf MTBF_NETLIST=build/g876_rs/sp/final.v MTBF_REQUIRED=1 || status=1; \
	$(MAKE) mtbf MTBF_NETLIST=build/l8_876/sp/final.v MTBF_DESIGN=portolan_pra_l8 MTBF_REQUIRED=1 || status=1; \
	exit $$status

# Run the report on the grade's layout with $(2), which must fail, and find $(3) in its log
MTBF_CASES := $(MTBF_DIR)/cases
MTBF_GRADE_RUN := $(MTBF_DIR)/g876_sp
MTBF_FLAT := $(MTBF_CASES)/flat.json
define mtbf_case
	python3 scripts/mtbf.py report --folder $(MTBF_DIR) --netlist build/g876/sp/final.v --period 1.1408 $(2) \
	    > $(MTBF_CASES)/$(1).log 2>&1; status=$$?; \
	    grep -a -E 'mtbf: (PASS|FAIL)' $(MTBF_CASES)/$(1).log; test $$status -ne 0
	grep -a -q '^mtbf: FAIL$$' $(MTBF_CASES)/$(1).log
	grep -a -q -E '$(3)' $(MTBF_CASES)/$(1).log
	@echo "mtbf_fails: $(1) was rejected"
endef

# Leave about 10 ps of resolution time in the core clock's synchronizers, fit too narrow a window, judge the RVT
# grade against the chip target, give the cold runs the hot runs' tau, and name a layout that is not there
mtbf_fails:
	$(MAKE) mtbf_characterize mtbf_timing MTBF_NETLIST=build/g876/sp/final.v MTBF_SPEF=build/g876/sp/final.spef \
	    MTBF_SDC=constraints/portolan_pra_876.sdc MTBF_DESIGN=portolan_pra
	@mkdir -p $(MTBF_CASES)
	$(call mtbf_case,no_resolution,--between-stages-ps 940,under 1000$$)
	$(call mtbf_case,few_points,--fit-window 1e-16 4e-16 --paths $(MTBF_GRADE_RUN)/slow,fit refused)
	$(call mtbf_case,rvt_cold,--paths $(MTBF_GRADE_RUN)/slow --required,^mtbf: at 0 C the chip .* u_regs.u_request_sync)
	python3 tests/cases/mtbf/flat_temperature.py $(MTBF_DIR)/characterization.json $(MTBF_FLAT)
	$(call mtbf_case,flat_temperature,--paths $(MTBF_GRADE_RUN)/slow --characterization $(MTBF_FLAT),follow temperature)
	$(MAKE) mtbf MTBF_NETLIST=$(MTBF_CASES)/missing/final.v > $(MTBF_CASES)/missing_layout.log 2>&1; \
	    test $$? -ne 0
	grep -q 'No rule to make target .$(MTBF_CASES)/missing/final.v' $(MTBF_CASES)/missing_layout.log
	@echo "mtbf_fails: missing_layout was rejected"
