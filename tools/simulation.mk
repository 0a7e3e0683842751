# Four-state simulation with Poppy

SIM_THREADS := 4
SIM := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1
SIM_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SIM_CELLS = $(addprefix -v $(SIM_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
            OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) -v $(SIM_CELL_DIR)/empty.v
SIM_MACROS := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_128x64.sv
SCAN_BENCH ?= tests/scan/scan_shift_tb.sv
XCHECK_BENCH ?= tb/xcheck_tb.sv

# Shift every chain of a netlist: $(1) netlist on RVT models, $(2) chain arguments, $(3) log
sim_scan_shift = $(SIM) -nospecify --timescale 1ns/1ps $(SIM_CELLS) $(SIM_MACROS) $(1) \
    $(SCAN_BENCH) -f $(2) --top scan_shift_tb 2>&1 | tee $(3)

# Run the reset check on the RTL: $(1) file list, $(2) log
sim_xcheck = $(SIM) -f $(1) $(SIM_MACROS) $(SIM_CELLS) $(XCHECK_BENCH) --top xcheck_tb 2>&1 | tee $(2)

# Build the bench with a trace module bound into its top, as a program that takes a run's plusargs and starts every
# register at 0: $(1) file list, $(2) folder holding the bench as tb/, $(3) trace module, $(4) build folder
sim_trace_build = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-ZERODLY -Wno-SPECIFYIGN -j $(SIM_THREADS) \
    --x-initial 0 --x-assign 0 --Mdir $(4) -o bench +incdir+$(2)/tb -f $(1) $(SIM_MACROS) \
    $(2)/tb/portolan_pra_tb.sv $(3) $(SIM_CELLS) --top-module portolan_pra_tb

# The same bench built with the order banks open to it, as ECO 1's upset run needs: arguments as sim_trace_build
sim_trace_build_upset = $(call sim_trace_build,$(1),$(2),$(3),$(4)) +define+BANK_ACCESS

# The program that sim_trace_build leaves in its build folder $(1)
sim_trace_program = $(1)/bench

# Run a bench of single modules on the kit's cell models: $(1) sources in compile order, $(2) top, $(3) log
sim_unit_bench = $(SIM) --timescale 1ns/1ps $(SIM_CELLS) $(1) --top $(2) 2>&1 | tee $(3)

# Record the toggles of the bench's sustained workload on the RTL as SAIF: $(1) file list, $(2) bench folder,
# $(3) SAIF, $(4) log
sim_activity = $(SIM) --timescale 1ns/1ps $(SIM_CELLS) $(SIM_MACROS) -f $(1) -I $(2) $(2)/pra_model.sv \
    $(2)/portolan_pra_tb.sv --top portolan_pra_tb +test=workload +period_ns=1.2412 +vcd_arrays \
    --activity $(3) --activity-scope portolan_pra_tb.dut 2>&1 | tee $(4)

# The define that opens the units' reset to the bench, as the reset offer run needs
SIM_RESET_ACCESS := +define+RESET_ACCESS

# Run the bench with one line of plusargs: $(1) file list, $(2) folder holding the bench as tb/, $(3) plusargs, $(4) log
sim_bench = $(SIM) --timescale 1ns/1ps +incdir+$(2)/tb -f $(1) $(SIM_MACROS) $(SIM_CELLS) $(2)/tb/portolan_pra_tb.sv \
    --top portolan_pra_tb $(3) > $(4) 2>&1 < /dev/null

# Run the four-state check with traffic on a netlist: $(1) netlist on RVT models, $(2) its top module, $(3) clk period
# in ns, $(4) log
XCHECK_TRAFFIC_BENCH ?= tests/xcheck/xcheck_traffic_tb.sv
sim_xcheck_traffic = $(SIM) --timescale 1ns/1ps $(SIM_CELLS) $(SIM_MACROS) +define+XCHECK_DUT=$(2) $(1) \
    $(XCHECK_TRAFFIC_BENCH) --top xcheck_traffic_tb +period_ns=$(3) 2>&1 | tee $(4)
