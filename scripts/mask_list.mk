# Mask list of a metal-only change

MASK_LIST_DIR := build/mask_list
MASK_LIST_CASES := $(MASK_LIST_DIR)/cases
MASK_LIST_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The Python with KLayout's module: PYTHON_EXE where it is set, else python3
MASK_LIST_PYTHON := $(or $(PYTHON_EXE),python3)
mask_list_python_check = $(MASK_LIST_PYTHON) -c 'import klayout.db' || { echo "$(1): FAIL, $(MASK_LIST_PYTHON) has no KLayout module"; exit 1; }
ALLOWED_INSTANCES ?=

.PHONY: mask_list_fails

# Compare two GDS files of one block layer by layer and by placed cell: OLD_GDS, NEW_GDS, TOP, ALLOWED
# (layer names) and, if given, OUT and ALLOWED_INSTANCES. The log and, by default, the list are named after the target.
mask_list_%:
	@$(call mask_list_python_check,$@)
	$(if $(and $(OLD_GDS),$(NEW_GDS),$(TOP),$(ALLOWED)),,$(error $@: OLD_GDS, NEW_GDS, TOP and ALLOWED must be set))
	@mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST_PYTHON) scripts/gds_layer_diff.py --old $(OLD_GDS) --new $(NEW_GDS) --top $(TOP) --allowed $(ALLOWED) \
	    --allow-instances "$(ALLOWED_INSTANCES)" --out $(or $(OUT),$(MASK_LIST_DIR)/$*.txt) --layer-map $(MASK_LIST_MAP) \
	    2>&1 | tee $(MASK_LIST_DIR)/$*.log

# Run the comparison on a planted case: $(1) case name, with the bad GDS and logs in the cases folder.
# Only exit status 1 is a rejection, since 2 means that the check could not run.
MASK_LIST_CASE_ALLOWED = $(ECO2_PLAN_LAYERS)
MASK_LIST_CASE_GDS ?= $(SP_PNR)/final.gds
define mask_list_case
	$(MASK_LIST_PYTHON) tests/cases/mask_list/$(1).py $(MASK_LIST_CASE_GDS) $(MASK_LIST_CASES)/$(1).gds $(DESIGN) \
	    > $(MASK_LIST_CASES)/$(1).case.log 2>&1; status=$$?; cat $(MASK_LIST_CASES)/$(1).case.log; test $$status -eq 0
	$(MASK_LIST_PYTHON) scripts/gds_layer_diff.py --old $(MASK_LIST_CASE_GDS) --new $(MASK_LIST_CASES)/$(1).gds \
	    --top $(DESIGN) --allowed $(MASK_LIST_CASE_ALLOWED) --out $(MASK_LIST_CASES)/$(1).txt \
	    --layer-map $(MASK_LIST_MAP) > $(MASK_LIST_CASES)/$(1).log 2>&1; status=$$?; \
	    grep -E '^(FAIL|PASS)|instances:' $(MASK_LIST_CASES)/$(1).log; test $$status -eq 1
endef

# The check must reject one standard cell moved by a site and one shape added on M7, each planted in a copy of
# release 2.2's seven-lane layout, or of another GDS of the block
mask_list_fails:
	@$(call mask_list_python_check,$@)
	@mkdir -p $(MASK_LIST_CASES)
	$(call mask_list_case,cell_moved)
	name=$$(sed -n 's/^cell_moved: moved \([^ ]*\) .*/\1/p' $(MASK_LIST_CASES)/cell_moved.case.log); \
	    test -n "$$name" && grep -q "^FAIL instance moved: $$name .* -> $$name " $(MASK_LIST_CASES)/cell_moved.log
	grep -q 'instances: .* 0 added, 0 removed, 1 moved, 0 changed cell' $(MASK_LIST_CASES)/cell_moved.log
	$(call mask_list_case,m7_shape_added)
	area=$$(sed -n 's/^m7_shape_added: added .*, area \([0-9.]*\) um2$$/\1/p' $(MASK_LIST_CASES)/m7_shape_added.case.log); \
	    test -n "$$area" && grep -q "^FAIL layer M7 (70/0) changed and is not allowed: xor $$area um2$$" \
	    $(MASK_LIST_CASES)/m7_shape_added.log
	test $$(grep -c '^FAIL layer' $(MASK_LIST_CASES)/m7_shape_added.log) -eq 1
	grep -q 'instances: .* 0 added, 0 removed, 0 moved, 0 changed cell' $(MASK_LIST_CASES)/m7_shape_added.log
	@echo "mask_list_fails: the moved cell and the added M7 shape were rejected"
