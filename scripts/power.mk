# Supply feed for sign-off

POWER_SOURCES := signoff/power_sources.toml
BUMP_RULE := doc/bump_placement.rst
POWER_SOURCES_DEF ?= $(PNR_DIR)/final.def
POWER_OPENROAD := openroad -no_splash -exit -threads 4
POWER_SOURCES_TARGET ?= power_sources

.PHONY: power_sources power_sources_fails

# Write each rail's feed points under the bump pads, and the chip's rule for that phase
power_sources: $(POWER_SOURCES) $(BUMP_RULE)

$(POWER_SOURCES) $(BUMP_RULE) &: $(POWER_SOURCES_DEF) scripts/power_sources.tcl
	SOURCES_DEF=$< SOURCES_TOML=$(POWER_SOURCES) SOURCES_RULE=$(BUMP_RULE) SOURCES_TARGET=$(POWER_SOURCES_TARGET) \
	    $(POWER_OPENROAD) scripts/power_sources.tcl

# The generator must refuse the floorplan, which has no supply grid yet
POWER_SOURCES_BAD_DEF ?= $(PNR_DIR)/1_floorplan.def
power_sources_fails: $(POWER_SOURCES_BAD_DEF)
	@mkdir -p build/tests
	SOURCES_DEF=$< SOURCES_TOML=build/tests/power_sources_bad.toml SOURCES_RULE=build/tests/bump_placement_bad.rst \
	    SOURCES_TARGET=power_sources_fails \
	    $(POWER_OPENROAD) scripts/power_sources.tcl > build/tests/power_sources_bad.log 2>&1; \
	    status=$$?; grep 'power_sources' build/tests/power_sources_bad.log; test $$status -ne 0
	grep -q 'the layout has no net VDD' build/tests/power_sources_bad.log
	test ! -e build/tests/power_sources_bad.toml
	test ! -e build/tests/bump_placement_bad.rst
	@echo "power_sources_fails: the layout without a grid was rejected"
