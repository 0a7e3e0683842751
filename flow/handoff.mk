# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN)
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_splash -exit -threads 4
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.odb .def .gds .lef .v _power.txt _trunk.txt _scan.txt) \
    $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/$(DESIGN)_$(corner),.lib .spef) \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
export HANDOFF_DIR

.PHONY: handoff handoff_abstract handoff_sdc handoff_load handoff_fails handoff_abstract_fails handoff_sdc_fails

# Every view, then the read-back of the abstract and the constraints
handoff: $(HANDOFF_VIEWS) handoff_abstract handoff_sdc

# Take sign-off's files only from the run that judged this layout
HANDOFF_STAMP = $(HANDOFF_DIR)/signoff_inputs.txt
$(HANDOFF_STAMP): $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(HANDOFF_SIGNOFF)/report.json scripts/handoff_inputs.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff_inputs.tcl $(HANDOFF_SIGNOFF)/report.json $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $@

# Copy the layout
$(HANDOFF_DIR)/$(DESIGN).%: $(PNR_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract
$(HANDOFF_DIR)/$(DESIGN).lef: $(PNR_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/abstract.log

# Give the chip the parasitics that sign-off extracted and timed
$(HANDOFF_DIR)/$(DESIGN)_slow.spef: $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_STAMP)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_fast.spef: $(HANDOFF_SIGNOFF)/parasitics/FF.spef $(HANDOFF_STAMP)
	cp $< $@

# Read the constraints without their input drivers, because a model counts a driving cell into every arc and the
# chip drives the ports with its own cells
HANDOFF_SDC = $(HANDOFF_DIR)/constraints/$(notdir $(SDC_FILE))
# Every file is copied under its own name, so that a grade's top file still finds the files that it sources.
$(HANDOFF_SDC): $(SDC_FILES)
	@mkdir -p $(@D)
	for file in $(SDC_FILES); do sed '/^set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

# Write each corner and mode in a session of its own, so that the fast view keeps its own clock-to-output delays
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_func_%.sdc: \
        $(PNR_DIR)/final.odb $(HANDOFF_DIR)/$(DESIGN)_%.spef flow/timing_view.tcl $(HANDOFF_SDC)
	CORNERS=$* SIGNOFF_ROLE=$* SIGNOFF_MODE=func SDC_FILE=$(HANDOFF_SDC) \
	    $(PNR) flow/timing_view.tcl 2>&1 | tee $(HANDOFF_DIR)/timing_func_$*.log

$(HANDOFF_DIR)/$(DESIGN)_shift_%.sdc: $(PNR_DIR)/final.odb $(HANDOFF_DIR)/$(DESIGN)_%.spef flow/timing_view.tcl $(HANDOFF_SDC)
	CORNERS=$* SIGNOFF_ROLE=$* SIGNOFF_MODE=shift SDC_FILE=$(HANDOFF_SDC) \
	    $(PNR) flow/timing_view.tcl 2>&1 | tee $(HANDOFF_DIR)/timing_shift_$*.log

# Report the macro and block power of sign-off's workload
HANDOFF_LIMITS ?= signoff/$(DESIGN).limits.toml
$(HANDOFF_DIR)/$(DESIGN)_power.txt: $(HANDOFF_STAMP) scripts/handoff_power.tcl $(HANDOFF_LIMITS)
	tclsh scripts/handoff_power.tcl $(HANDOFF_SIGNOFF) $(HANDOFF_LIMITS) $@

# Report the trunk wire by layer. A missed target is written into the report and judged by check_trunk, so only a
# run that writes no report stops here.
$(HANDOFF_DIR)/$(DESIGN)_trunk.txt: $(PNR_DIR)/final.def scripts/check_trunk.tcl
	@mkdir -p $(@D)
	rm -f $@.part
	TRUNK_DEF=$< TRUNK_REPORT=$@.part $(HANDOFF_OPENROAD) scripts/check_trunk.tcl || true
	mv $@.part $@

# List the chains in shift order
$(HANDOFF_DIR)/$(DESIGN)_scan.txt: $(PNR_DIR)/final.v scripts/scan_shift.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	tclsh scripts/scan_shift.tcl $< $(HANDOFF_CHECKS)/scan_netlist.v $(HANDOFF_CHECKS)/chains.f $@

# The kit's technology LEF has its OVERLAP layer commented out. A run-time copy with the layer lets a session read
# the L outline.
$(HANDOFF_CHECKS)/tech_overlap.lef: $(HANDOFF_TECH_LEF)
	@mkdir -p $(@D)
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP/  TYPE OVERLAP/' -e 's/^#END OVERLAP/END OVERLAP/' $< > $@
	grep -q '^  TYPE OVERLAP ;' $@

# Read the abstract back, with the outline and with the kit's own technology, which drops it
handoff_abstract: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_CHECKS)/tech_overlap.lef $(PNR_DIR)/final.def
	ABSTRACT_TECH_LEF=$(HANDOFF_CHECKS)/tech_overlap.lef ABSTRACT_LEF=$< ABSTRACT_DEF=$(PNR_DIR)/final.def ABSTRACT_OUTLINE=1 \
	    $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_CHECKS)/abstract_overlap.log
	ABSTRACT_TECH_LEF=$(HANDOFF_TECH_LEF) ABSTRACT_LEF=$< ABSTRACT_DEF=$(PNR_DIR)/final.def \
	    $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_CHECKS)/abstract_kit.log

# Read each flat SDC back against the netlist
define handoff_sdc_check
	SDC_CHECK_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(2)_$(1).sdc SDC_CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SDC_CHECK_CORNER=$(1) \
	    SDC_CHECK_MODE=$(2) sta -no_splash -exit scripts/handoff_sdc.tcl 2>&1 | grep -a handoff_sdc

endef
handoff_sdc: $(HANDOFF_DIR)/$(DESIGN).v $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_check,$(corner),$(mode))))

# Load the abstract and each corner's model into a small chip, one corner a session
handoff_load: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_CHECKS)/tech_overlap.lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
	$(foreach corner,$(HANDOFF_CORNERS),LOAD_CORNER=$(corner) LOAD_TECH_LEF=$(HANDOFF_CHECKS)/tech_overlap.lef LOAD_DIR=$(HANDOFF_CHECKS) \
	    $(HANDOFF_OPENROAD) flow/handoff_load.tcl 2>&1 | tee $(HANDOFF_CHECKS)/load_$(corner).log | grep -a handoff_load &&) true

# Each read-back check must reject a bad input
handoff_fails: handoff_abstract_fails handoff_sdc_fails
	@echo "handoff_fails: every read-back check rejected its bad input"

handoff_abstract_fails: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_CHECKS)/tech_overlap.lef $(PNR_DIR)/final.def
	tclsh tests/cases/handoff_abstract/obstructed_notch.tcl $< $(HANDOFF_CHECKS)/obstructed_notch.lef
	ABSTRACT_TECH_LEF=$(HANDOFF_CHECKS)/tech_overlap.lef ABSTRACT_LEF=$(HANDOFF_CHECKS)/obstructed_notch.lef \
	    ABSTRACT_DEF=$(PNR_DIR)/final.def $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl \
	    > $(HANDOFF_CHECKS)/obstructed_notch.log 2>&1; status=$$?; grep -a 'FAIL' $(HANDOFF_CHECKS)/obstructed_notch.log; test $$status -ne 0
	grep -a -q 'M5 has 1 obstructions over the notch' $(HANDOFF_CHECKS)/obstructed_notch.log
	@echo "handoff_abstract_fails: the bad abstract was rejected"

handoff_sdc_fails: $(HANDOFF_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_CHECKS)
	SDC_CHECK_FILE=tests/cases/handoff_sdc/unmatched_port.sdc SDC_CHECK_NETLIST=$< SDC_CHECK_CORNER=slow SDC_CHECK_MODE=func \
	    sta -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_CHECKS)/unmatched_port.log 2>&1; status=$$?; \
	    grep -a 'FAIL' $(HANDOFF_CHECKS)/unmatched_port.log; test $$status -ne 0
	grep -a -q -F "port 'agg_dat[0]' not found" $(HANDOFF_CHECKS)/unmatched_port.log
	@echo "handoff_sdc_fails: the bad constraints were rejected"
