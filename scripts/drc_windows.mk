# DRC on every window of the die, over several draws of sign-off's windows

DRC_DIR := build/drc
DRC_JOBS := 6
DRC_SEEDS := runs/drc_seeds.txt

.PHONY: drc_windows_portolan_pra_eco1 drc_windows_portolan_pra_l8_pr drc_windows_portolan_pra_sp \
        drc_windows_portolan_pra_l8_sp drc_windows_portolan_pra_876 drc_windows_portolan_pra_l8_876 \
        drc_windows_portolan_pra_876_rs drc_windows_fails

# Seeds of one layout, from its line in the seed list
drc_seeds = $(shell awk '$$1 == "$(1)" { for (i = 2; i <= NF; i++) print $$i }' $(DRC_SEEDS))

# Run the drc group for each seed, one run at a time, then tabulate the windows that the runs drew.
# A run whose report is newer than the layout is kept. The layout is not a prerequisite, so that
# this target never starts a rebuild of it. Arguments: name, configuration, GDS, DEF, and optionally --partial.
define drc_windows
	$(if $(call drc_seeds,$(1)),,$(error no seeds for $(1) in $(DRC_SEEDS)))
	test -f $(3) && test -f $(4)
	@mkdir -p $(DRC_DIR)/$(1)
	@for seed in $(call drc_seeds,$(1)); do \
	    folder=$(DRC_DIR)/$(1)/seed_$$seed; \
	    if [ $$folder/report.json -nt $(3) ] && [ $$folder/report.json -nt $(4) ]; then \
	        echo "drc_windows: $(1) seed $$seed is up to date"; continue; fi; \
	    echo "drc_windows: $(1) seed $$seed started $$(date +%T)"; \
	    start=$$(date +%s); \
	    signoff run $(2) --only drc --seed $$seed -j $(DRC_JOBS) --out $$folder > $$folder.log 2>&1; \
	    echo "drc_windows: $(1) seed $$seed: $$(tail -n 1 $$folder.log), $$(( $$(date +%s) - start )) s wall" | tee -a $$folder.log; \
	done
	python3 scripts/drc_windows.py --layout $(3) --squares runs/drc_windows_$(1).csv --seeds runs/drc_runs_$(1).csv \
	    $(5) $(foreach seed,$(call drc_seeds,$(1)),$(DRC_DIR)/$(1)/seed_$(seed))
endef

drc_windows_portolan_pra_eco1:
	$(call drc_windows,portolan_pra_eco1,$(ECO_SIGNOFF),$(ECO_PNR)/final.gds,$(ECO_PNR)/final.def)

drc_windows_portolan_pra_l8_pr:
	$(call drc_windows,portolan_pra_l8_pr,$(L8PR_SIGNOFF),$(L8PR_PNR)/final.gds,$(L8PR_PNR)/final.def)

drc_windows_portolan_pra_sp:
	$(call drc_windows,portolan_pra_sp,signoff/portolan_pra_sp.toml,$(SP_PNR)/final.gds,$(SP_PNR)/final.def)

drc_windows_portolan_pra_l8_sp:
	$(call drc_windows,portolan_pra_l8_sp,signoff/portolan_pra_l8_sp.toml,$(L8SP_PNR)/final.gds,$(L8SP_PNR)/final.def)

drc_windows_portolan_pra_876:
	$(call drc_windows,portolan_pra_876,$(G876_SIGNOFF),$(G876_SP_PNR)/final.gds,$(G876_SP_PNR)/final.def)

drc_windows_portolan_pra_l8_876:
	$(call drc_windows,portolan_pra_l8_876,$(L8G_SIGNOFF),$(L8G_SP_PNR)/final.gds,$(L8G_SP_PNR)/final.def)

drc_windows_portolan_pra_876_rs:
	$(call drc_windows,portolan_pra_876_rs,$(G876RS_SIGNOFF),$(G876RS_SP_PNR)/final.gds,$(G876RS_SP_PNR)/final.def)

# The swap changes ten cells, so only the squares that hold them are drawn again, with the seeds that drew them on
# release 2.4's layout, whose wires the swap keeps
VT_POINTS = $(G876VT_DIR)/vt_points.txt
vt_points = python3 scripts/vt_points.py --def $(G876VT_DIR)/final.def --swaps $(G876VT_DIR)/vt_swap.tsv \
    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --out $(VT_POINTS)
.PHONY: drc_vt_seeds drc_windows_portolan_pra_876_vt drc_vt_windows
drc_vt_seeds:
	$(vt_points)
	python3 scripts/drc_pick_seeds.py --points $(VT_POINTS) --squares runs/drc_windows_portolan_pra_876.csv \
	    --seeds runs/drc_runs_portolan_pra_876.csv

drc_windows_portolan_pra_876_vt:
	$(call drc_windows,portolan_pra_876_vt,$(G876VT_SIGNOFF),$(G876VT_DIR)/final.gds,$(G876VT_DIR)/final.def,--partial)

drc_vt_windows:
	$(vt_points)
	python3 scripts/drc_spare_windows.py --before runs/drc_windows_portolan_pra_876.csv \
	    --after runs/drc_windows_portolan_pra_876_vt.csv --points $(VT_POINTS)

# The table must fail on the first run alone, which leaves most squares undrawn, and on a run folder
# that holds no report
DRC_CASES := $(DRC_DIR)/cases
DRC_FIRST_RUN = $(DRC_DIR)/portolan_pra_eco1/seed_$(firstword $(call drc_seeds,portolan_pra_eco1))
drc_windows_fails:
	@mkdir -p $(DRC_CASES)/seed_1
	python3 scripts/drc_windows.py --layout $(ECO_PNR)/final.gds --squares $(DRC_CASES)/one_run.csv \
	    --seeds $(DRC_CASES)/one_run_seeds.csv $(DRC_FIRST_RUN) > $(DRC_CASES)/one_run.log 2>&1; \
	    status=$$?; grep 'FAIL' $(DRC_CASES)/one_run.log; test $$status -eq 1
	grep -q 'squares never drawn' $(DRC_CASES)/one_run.log
	python3 scripts/drc_windows.py --layout $(ECO_PNR)/final.gds --squares $(DRC_CASES)/no_report.csv \
	    --seeds $(DRC_CASES)/no_report_seeds.csv $(DRC_FIRST_RUN) $(DRC_CASES)/seed_1 > $(DRC_CASES)/no_report.log 2>&1; \
	    status=$$?; grep 'FAIL' $(DRC_CASES)/no_report.log; test $$status -eq 1
	grep -q 'seed_1: no report.json' $(DRC_CASES)/no_report.log
	@echo "drc_windows_fails: both bad inputs were rejected"

# Compare the markers of the squares that hold spares with release 2.1's draws of the same squares
.PHONY: drc_spare_windows drc_spare_windows_fails
drc_spare_windows:
	python3 scripts/drc_spare_windows.py --before runs/drc_windows_portolan_pra_eco1.csv \
	    --after runs/drc_windows_portolan_pra_sp.csv --spares $(SP_PNR)/spares.tsv
	python3 scripts/drc_spare_windows.py --before runs/drc_windows_portolan_pra_l8_pr.csv \
	    --after runs/drc_windows_portolan_pra_l8_sp.csv --spares $(L8SP_PNR)/spares.tsv

# The comparison must fail where a square that holds a spare was not drawn
drc_spare_windows_fails:
	@mkdir -p $(DRC_CASES)
	awk -F, -v OFS=, '/^#/ || NR == 2 { print; next } $$1 == 0 && $$2 == 4 { $$7 = "never" } { print }' \
	    runs/drc_windows_portolan_pra_eco1.csv > $(DRC_CASES)/square_undrawn.csv
	python3 scripts/drc_spare_windows.py --before runs/drc_windows_portolan_pra_eco1.csv \
	    --after $(DRC_CASES)/square_undrawn.csv --spares $(SP_PNR)/spares.tsv > $(DRC_CASES)/square_undrawn.log 2>&1; \
	    status=$$?; cat $(DRC_CASES)/square_undrawn.log; test $$status -ne 0
	grep -q 'square 0:4 is never after the change' $(DRC_CASES)/square_undrawn.log
	@echo "drc_spare_windows_fails: the undrawn square was rejected"

# ECO 2: draw the windows of both ECO layouts with the seeds whose earlier draws hold the change, then check that
# every square holding a used spare or a new route of a changed net was drawn, before and after the change, with no
# judged marker; the other squares keep release 2.2's shapes (the mask list) and are not drawn again
.PHONY: drc_windows_portolan_pra_eco2 drc_windows_portolan_pra_l8_eco2 drc_eco2_windows
drc_windows_portolan_pra_eco2:
	$(call drc_windows,portolan_pra_eco2,signoff/portolan_pra_eco2.toml,$(ECO2_PNR)/final.gds,$(ECO2_PNR)/final.def,--partial)

drc_windows_portolan_pra_l8_eco2:
	$(call drc_windows,portolan_pra_l8_eco2,signoff/portolan_pra_l8_eco2.toml,$(L8ECO2_PNR)/final.gds,$(L8ECO2_PNR)/final.def,--partial)

eco2_points = python3 scripts/eco2_points.py --before $(1)/final.def --after $(2)/final.def --nets $(2)/eco2_nets.txt \
    --mapping $(2)/eco2_mapping.tsv --spares $(1)/spares.tsv --out $(2)/eco2_points.txt
.PHONY: drc_eco2_seeds
drc_eco2_seeds:
	$(call eco2_points,$(SP_PNR),$(ECO2_PNR))
	python3 scripts/drc_pick_seeds.py --points $(ECO2_PNR)/eco2_points.txt --squares runs/drc_windows_portolan_pra_sp.csv \
	    --seeds runs/drc_runs_portolan_pra_sp.csv
	$(call eco2_points,$(L8SP_PNR),$(L8ECO2_PNR))
	python3 scripts/drc_pick_seeds.py --points $(L8ECO2_PNR)/eco2_points.txt \
	    --squares runs/drc_windows_portolan_pra_l8_sp.csv --seeds runs/drc_runs_portolan_pra_l8_sp.csv

drc_eco2_windows:
	$(call eco2_points,$(SP_PNR),$(ECO2_PNR))
	python3 scripts/drc_spare_windows.py --before runs/drc_windows_portolan_pra_sp.csv \
	    --after runs/drc_windows_portolan_pra_eco2.csv --points $(ECO2_PNR)/eco2_points.txt
	$(call eco2_points,$(L8SP_PNR),$(L8ECO2_PNR))
	python3 scripts/drc_spare_windows.py --before runs/drc_windows_portolan_pra_l8_sp.csv \
	    --after runs/drc_windows_portolan_pra_l8_eco2.csv --points $(L8ECO2_PNR)/eco2_points.txt

# The points must be refused on release 2.4's DEF, whose stages are still RVT
.PHONY: vt_points_fails
vt_points_fails:
	@mkdir -p build/tests
	python3 scripts/vt_points.py --def $(G876_SP_PNR)/final.def --swaps $(G876VT_DIR)/vt_swap.tsv \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --out build/tests/vt_points_rvt.txt \
	    > build/tests/vt_points_rvt.log 2>&1; status=$$?; cat build/tests/vt_points_rvt.log; test $$status -ne 0
	grep -q 'vt_points: FAIL, .* is a SDFHx[12]_ASAP7_75t_R, not SDFHx[12]_ASAP7_75t_SL' build/tests/vt_points_rvt.log
	@echo "vt_points_fails: the stages still on RVT were refused"
