# Simulator command of ECO 1's upset run

UPSET_PERIOD ?= 1.2412

# Run the bench's upset run on the patched RTL, built with the bank access that the sign-off bench leaves out:
# $(1) file list of the patched RTL, $(2) folder holding the patched bench as tb/, $(3) log
sim_upset = $(SIM) --timescale 1ns/1ps +define+BANK_ACCESS +incdir+$(2)/tb -f $(1) $(SIM_MACROS) $(SIM_CELLS) \
    $(2)/tb/portolan_pra_tb.sv --top portolan_pra_tb +test=upset +period_ns=$(UPSET_PERIOD) 2>&1 | tee $(3)
