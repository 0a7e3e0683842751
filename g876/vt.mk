# Release 2.5: the grade's synchronizer stages swapped to SLVT in place on release 2.4's routed layout

G876VT_DIR := build/g876_vt
G876VT_FILES := $(addprefix $(G876VT_DIR)/final.,odb def v spef) $(G876VT_DIR)/vt_swap.tsv

# Name release 2.4's layout by its full path, so that make takes it as given and never remakes it here
G876VT_START := $(abspath $(G876_SP_PNR))

.PHONY: g876vt_layout
g876vt_layout: $(G876VT_DIR)/final.gds

# Swap the stages, keeping every wire, via, fill cell and place of release 2.4
$(G876VT_FILES) &: $(G876VT_START)/final.odb $(G876VT_START)/final.def $(G876VT_START)/final.spef flow/vt_swap.tcl \
        $(FLOW_LIBRARY)
	@mkdir -p $(G876VT_DIR)
	PNR_DIR=$(G876VT_DIR) VT_START=$(G876_SP_PNR)/final.odb VT_START_DEF=$(G876_SP_PNR)/final.def \
	    VT_START_SPEF=$(G876_SP_PNR)/final.spef SDC_FILE=$(G876_SDC) $(PNR) flow/vt_swap.tcl 2>&1 \
	    | tee $(G876VT_DIR)/vt_swap.log

$(G876VT_DIR)/final.gds: $(G876VT_DIR)/final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

# Mask list against release 2.4: the SLVT implant alone changes, and only under the ten stage flops
G876VT_SYNCHRONIZERS := u_regs.u_request_sync u_apb_slave.u_ack_sync u_apb_slave.u_core_reset_sync u_core_reset.u_sync \
    u_apb_reset.u_sync
G876VT_COMMA := ,
G876VT_STAGES := $(subst .sync_stage* ,.sync_stage*$(G876VT_COMMA),$(addsuffix .sync_stage*,$(G876VT_SYNCHRONIZERS)))
G876VT_MASK_ALLOWED := SLVT
G876VT_MASK_DIR := $(G876VT_DIR)/mask_list
G876VT_MASK_NAME := $(DESIGN)_876_vt
G876VT_MASK_LOG := $(G876VT_MASK_DIR)/$(G876VT_MASK_NAME).log
G876VT_MASK_INSTANCES := 0 added, 0 removed, 0 moved, 10 changed cell

.PHONY: g876vt_mask_list g876vt_mask_list_fails
g876vt_mask_list: $(G876VT_START)/final.gds $(G876VT_DIR)/final.gds
	$(MAKE) mask_list_$(G876VT_MASK_NAME) OLD_GDS=$(G876_SP_PNR)/final.gds NEW_GDS=$(G876VT_DIR)/final.gds TOP=$(DESIGN) \
	    ALLOWED=$(G876VT_MASK_ALLOWED) ALLOWED_INSTANCES="$(G876VT_STAGES)" MASK_LIST_DIR=$(G876VT_MASK_DIR)
	grep -q '^PASS: changed layers: SLVT (97/0)$$' $(G876VT_MASK_LOG) \
	    || { echo "g876vt_mask_list: FAIL, the changed layers are not SLVT alone (see $(G876VT_MASK_LOG))"; exit 1; }
	grep -q 'instances: .* $(G876VT_MASK_INSTANCES) (' $(G876VT_MASK_LOG) \
	    || { echo "g876vt_mask_list: FAIL, not exactly the ten stage cells changed (see $(G876VT_MASK_LOG))"; exit 1; }
	@echo "g876vt_mask_list: PASS, SLVT alone changed, under the ten stage flops"

# The same comparison must reject a copy of the new layout with one M3 wire shifted
G876VT_MASK_CASES := $(G876VT_MASK_DIR)/cases
g876vt_mask_list_fails: $(G876VT_START)/final.gds $(G876VT_DIR)/final.gds
	@$(call mask_list_python_check,$@)
	@mkdir -p $(G876VT_MASK_CASES)
	$(MASK_LIST_PYTHON) tests/cases/mask_list/wire_moved.py $(G876VT_DIR)/final.gds $(G876VT_MASK_CASES)/wire_moved.gds \
	    $(DESIGN) > $(G876VT_MASK_CASES)/wire_moved.case.log 2>&1; status=$$?; cat $(G876VT_MASK_CASES)/wire_moved.case.log; \
	    test $$status -eq 0
	$(MASK_LIST_PYTHON) scripts/gds_layer_diff.py --old $(G876_SP_PNR)/final.gds --new $(G876VT_MASK_CASES)/wire_moved.gds \
	    --top $(DESIGN) --allowed $(G876VT_MASK_ALLOWED) --allow-instances "$(G876VT_STAGES)" \
	    --out $(G876VT_MASK_CASES)/wire_moved.txt --layer-map $(MASK_LIST_MAP) > $(G876VT_MASK_CASES)/wire_moved.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|PASS)|instances:' $(G876VT_MASK_CASES)/wire_moved.log; test $$status -eq 1
	area=$$(sed -n 's/^wire_moved: .*, xor \([0-9.]*\) um2$$/\1/p' $(G876VT_MASK_CASES)/wire_moved.case.log); \
	    test -n "$$area" && grep -q "^FAIL layer M3 (30/0) changed and is not allowed: xor $$area um2$$" \
	    $(G876VT_MASK_CASES)/wire_moved.log
	test $$(grep -c '^FAIL layer' $(G876VT_MASK_CASES)/wire_moved.log) -eq 1
	! grep -q '^FAIL instance' $(G876VT_MASK_CASES)/wire_moved.log
	grep -q 'instances: .* $(G876VT_MASK_INSTANCES) (' $(G876VT_MASK_CASES)/wire_moved.log
	@echo "g876vt_mask_list_fails: the shifted M3 wire was rejected, and the swapped stages were not"

# The project's own checks on the swapped layout, as release 2.4 has them
G876VT_CHECKS_DIR := $(G876VT_DIR)/checks
G876VT_SIGNOFF := signoff/portolan_pra_876_vt.toml
G876VT_SIGNOFF_DIR := build/signoff/portolan_pra_876_vt
G876VT_CHECK_VARS = CHECKS_DIR=$(G876VT_CHECKS_DIR) CHECKS_DEF=$(G876VT_DIR)/final.def CHECKS_NETLIST=$(G876VT_DIR)/final.v \
    CHECKS_SIGNOFF=$(G876VT_SIGNOFF_DIR) RTL_LIST=$(G876_RTL_LIST) SYN_DIR=$(G876_SYN_DIR) SDC_FILE=$(G876_SDC) \
    CHECK_DEF=$(G876VT_DIR)/final.def XCHECK_BENCH=$(G876_SRC)/tb/xcheck_tb.sv FLOORPLAN_OUTLINE_NETLIST=$(NETLIST) \
    SCAN_BENCH=$(G876_SRC)/tests/scan/scan_shift_tb.sv CHECKS_LIMITS=signoff/portolan_pra_876.limits.toml

.PHONY: g876vt_checks g876vt_check_spares g876vt_xcheck_traffic g876vt_signoff_run
g876vt_checks: $(G876_RTL_LIST)
	status=0; \
	    $(MAKE) -k checks report_paths check_floorplan $(G876VT_CHECK_VARS) \
	        $(addprefix -o ,$(G876VT_FILES) $(G876_RTL_LIST)) || status=1; \
	    $(MAKE) g876_upset G876_UPSET_DIR=$(G876VT_CHECKS_DIR)/upset || status=1; \
	    $(MAKE) g876vt_check_spares g876vt_xcheck_traffic || status=1; \
	    MACROS_DEF=$(G876VT_DIR)/final.def MACROS_REFERENCE=$(PNR_DIR)/final.def tclsh scripts/check_macros_kept.tcl \
	        || status=1; \
	    exit $$status

# The swap leaves the spares alone, so release 2.4's list of them stands
g876vt_check_spares:
	@mkdir -p $(G876VT_CHECKS_DIR)
	$(call check_spares,$(G876VT_DIR)/final.def,$(G876_SP_PNR)/spares.tsv,$(G876VT_CHECKS_DIR)/check_spares.log)
	! grep -q 'routing room not measured' $(G876VT_CHECKS_DIR)/check_spares.log

g876vt_xcheck_traffic:
	$(call xcheck_traffic,$(G876VT_DIR)/final.v,$(DESIGN),1.1408,$(G876VT_CHECKS_DIR)/xcheck_traffic)

# Sign off the swapped layout, then run the project's own checks and the mask list; the release adds --release
G876VT_SIGNOFF_FLAGS ?=
g876vt_signoff_run:
	signoff run $(G876VT_SIGNOFF) -j $(SIGNOFF_JOBS) $(G876VT_SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) g876vt_checks g876vt_mask_list g876vt_mask_list_fails || status=1; exit $$status

# Hold at the fast corner from each first stage into its second, in release 2.4's sign-off run and in this one
.PHONY: g876vt_stage_hold
g876vt_stage_hold:
	@for run in $(G876_SIGNOFF_DIR) $(G876VT_SIGNOFF_DIR); do for mode in func shift; do \
	    facts=$$run/timing/$$mode/FF/sta.tsv; \
	    test -s $$facts || { echo "g876vt_stage_hold: FAIL, no $$facts"; exit 1; }; \
	    awk -F '\t' -v run=$$(basename $$run) -v mode=$$mode '$$1 == "slack" && $$3 == "hold" \
	        && $$6 ~ /\.sync_stage2[^\/]*\/(D|SI)$$/ && $$7 ~ /\.sync_stage1[^\/]*\/QN$$/ \
	        { printf "g876vt_stage_hold: %-20s %-5s %-50s %6.1f ps\n", run, mode, $$6, $$5 * 1000; rows++ } \
	        END { if (rows < 5) { print "g876vt_stage_hold: FAIL, " rows + 0 " stage paths in " FILENAME; exit 1 } }' \
	        $$facts || exit 1; \
	done; done

# Power breakdown and hot leakage of the swapped layout's sign-off run
.PHONY: g876vt_power_report
g876vt_power_report:
	$(MAKE) power_report BREAKDOWN_RUN=$(G876VT_SIGNOFF_DIR) BREAKDOWN_DEF=$(G876VT_DIR)/final.def BREAKDOWN_MACRO_MW=3.27 \
	    BREAKDOWN_DIR=$(G876VT_DIR)/power_report

# The swap's own comparison must refuse a start DEF with one via statement moved, as if a wire had changed
G876VT_SWAP_CASE := build/tests/vt_swap_via_moved
.PHONY: vt_swap_fails
vt_swap_fails: $(G876VT_START)/final.odb $(G876VT_START)/final.def $(G876VT_START)/final.spef
	rm -rf $(G876VT_SWAP_CASE)
	mkdir -p $(G876VT_SWAP_CASE)
	awk '!done && /^ *NEW M[0-9] .* VIA[0-9]/ { sub(/\( [0-9]+ /, "( 1 "); done = 1 } { print }' $(G876_SP_PNR)/final.def \
	    > $(G876VT_SWAP_CASE)/start.def
	test $$(cmp $(G876_SP_PNR)/final.def $(G876VT_SWAP_CASE)/start.def | wc -l) -eq 1
	PNR_DIR=$(G876VT_SWAP_CASE) VT_START=$(G876_SP_PNR)/final.odb VT_START_DEF=$(G876VT_SWAP_CASE)/start.def \
	    VT_START_SPEF=$(G876_SP_PNR)/final.spef SDC_FILE=$(G876_SDC) $(PNR) flow/vt_swap.tcl \
	    > $(G876VT_SWAP_CASE)/vt_swap.log 2>&1; status=$$?; grep -a 'DEF line' $(G876VT_SWAP_CASE)/vt_swap.log; \
	    test $$status -ne 0
	grep -a -q 'vt_swap: DEF line [0-9]* changed' $(G876VT_SWAP_CASE)/vt_swap.log
	@echo "vt_swap_fails: the start DEF with a moved via was refused"

# Hand-off views of the swapped layout, with release 2.4's spare list and the changed masks
G876VT_HANDOFF_DIR := $(G876VT_DIR)/handoff
.PHONY: g876vt_handoff
g876vt_handoff: $(G876VT_DIR)/final.gds $(G876VT_FILES)
	$(MAKE) handoff PNR_DIR=$(G876VT_DIR) HANDOFF_DIR=$(G876VT_HANDOFF_DIR) HANDOFF_SIGNOFF=$(G876VT_SIGNOFF_DIR) \
	    SDC_FILE=$(G876_SDC) HANDOFF_LIMITS=signoff/portolan_pra_876.limits.toml \
	    $(addprefix -o ,$(G876VT_FILES) $(G876VT_DIR)/final.gds)
	$(call spare_list,$(G876_SP_PNR),$(G876VT_HANDOFF_DIR)/$(DESIGN)_spares.txt)
	$(MAKE) g876vt_mask_list
	cp $(G876VT_MASK_DIR)/$(G876VT_MASK_NAME).txt $(G876VT_HANDOFF_DIR)/$(DESIGN)_masks.txt
