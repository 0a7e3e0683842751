# Equivalence of one module alone, with gatesyn and eqcheck

UNIT_THREADS := 4
UNIT_BUDGET := 240

# Write a module's RTL as the reference: $(1) module, $(2) parameters as NAME=VALUE, $(3) sources, $(4) folder
unit_reference = $(SYNTH) ref --top $(1) $(addprefix -G ,$(2)) --findings $(4)/findings.txt -o $(4)/$(1).v $(3) \
    > $(4)/ref.log 2>&1

# Synthesize a module alone with the block's register and clock-gate settings:
# $(1) module, $(2) parameters, $(3) sources, $(4) constraints, $(5) folder
unit_synth = THREADS=$(UNIT_THREADS) UNIT_TOP=$(1) UNIT_PARAMETERS="$(2)" UNIT_SOURCES="$(abspath $(3))" \
    UNIT_SDC=$(abspath $(4)) UNIT_DIR=$(abspath $(5)) $(SYNTH) tools/synth_unit.tcl > $(5)/synth.log 2>&1

# Prove the netlist in $(2)/net equal to the reference in $(2)/ref in every cycle after a reset, with the clock
# gates taken as enables, and print one line that ends in equal, differ or no answer:
# $(1) module, $(2) folder, $(3) clocks, $(4) reset input, held high for one cycle, $(5) inputs held low
# eqcheck refuses a path through the build link, so it runs in the real folder.
unit_prove = (rm -rf $(2)/hints && cp -r $(2)/net/hints $(2)/hints \
    && THREADS=$(UNIT_THREADS) UNIT_BUDGET=$(UNIT_BUDGET) UNIT_TOP=$(1) UNIT_DIR=$(2) UNIT_CLOCKS="$(3)" UNIT_RESET=$(4) \
       UNIT_HELD="$(5)" tclsh tools/eqcheck_unit_job.tcl > $(2)/job.yaml \
    && cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -a -o -E 'Found difference for PO: .*|diagnosis: points that differ.*|Verdict: .*' run.log; \
    case $$status in 0) echo "proof: $(1): equal";; 1) echo "proof: $(1): differ";; \
        *) echo "proof: $(1): no answer (status $$status)";; esac; test $$status -eq 0)
