# Release 2.2: spare cells in the fill of release 2.1's routed layouts, each block in a folder of its own

SP_PNR := build/sp/pnr
L8SP_PNR := build/l8_sp/pnr
SPARE_OUTPUTS := final.odb final.def final.v spares.tsv spare_clusters.tsv spare_fill.txt

.PHONY: sp_layout l8sp_layout
sp_layout: $(SP_PNR)/final.gds
l8sp_layout: l8pr_layout
	$(MAKE) $(L8SP_PNR)/final.gds

# Add the spares and their ties to the seven-lane block's 1.1 layout, and M6 straps over its north macro row
$(addprefix $(SP_PNR)/,$(SPARE_OUTPUTS)) &: $(ECO_PNR)/final.odb flow/spares.tcl $(FLOW_LIBRARY)
	@mkdir -p $(SP_PNR)
	PNR_DIR=$(SP_PNR) SPARE_START=$(ECO_PNR)/final.odb MACRO_M6_NORTH=1 $(PNR) flow/spares.tcl 2>&1 | tee $(SP_PNR)/spares.log

# Add them to the recovered derivative
$(addprefix $(L8SP_PNR)/,$(SPARE_OUTPUTS)) &: $(L8PR_PNR)/final.odb flow/spares.tcl $(FLOW_LIBRARY)
	@mkdir -p $(L8SP_PNR)
	DESIGN=$(L8_DESIGN) PNR_DIR=$(L8SP_PNR) SPARE_START=$(L8PR_PNR)/final.odb $(PNR) flow/spares.tcl 2>&1 \
	    | tee $(L8SP_PNR)/spares.log

# Stream each GDS under its block's cell name
$(SP_PNR)/final.gds: $(SP_PNR)/final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py

$(L8SP_PNR)/final.gds: $(L8SP_PNR)/final.def flow/stream_gds.py
	DESIGN=$(L8_DESIGN) STREAM_DEF=$< STREAM_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py
