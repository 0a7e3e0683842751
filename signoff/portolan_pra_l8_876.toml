# Eight-lane derivative portolan_pra_l8 at the 876.56 MHz grade, release 2.6: the port registers take the core's
# reset one clk edge ahead of the logic behind them, and every synchronizer stage is SLVT
# The derivative keeps release 2.3's outline, grid and bump phase, so its supply feed stands.
include = ["signoff/portolan_pra_l8_876.limits.toml", "signoff/portolan_pra_l8_power_sources.toml"]
name = "portolan_pra_l8_876"
design = "g876/design_l8.json"

[files]
synth = "build/l8_876/syn/portolan_pra_l8.v"
def = "build/l8_876/sp/final.def"
gds = "build/l8_876/sp/final.gds"

# The grade's eight-lane slice takes release 2.3's place in the chip
[frozen]
start = "build/l8_eco2/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's eight-lane slice takes release 2.3's place in the chip, so its outline, ports, pin shapes and pin order stay as they are"

# Release 2.3's 43.75 mW on the sustained workload, scaled with the clock, so that the recovery of release 2.1 is kept
[[goal]]
figure = "power_mw"
max = 47.60

# The clock's mean arrival at the registers stays within 20 ps of release 2.3's 0.202 ns at SS, so that a chip that
# clocks its slices for release 2.3 keeps its port timing
[[goal]]
figure = "clock_latency_ns"
max = 0.222

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan is stitched during layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# One SDC serves both modes and holds the test pins by case analysis
[[mode]]
name = "func"
sdc = ["constraints/portolan_pra_876.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/portolan_pra_876.sdc"]

# Every crossing and reset pin is bounded to one core period
[timing]
max_delay_ns = 1.1408

# Handshake returns that the locked patterns leave without a budget
[[timing.port]]
name = ["agg_ready", "upd_ready"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "fill_ready"
input_ns = [0.0, 0.520]

# Scan ports at 40% of their chain's clock
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# Functional ports keep their budgets in scan shift
[[timing.port]]
name = "agg_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Register crossing between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.xfer_req", "u_regs.xfer_ack", "u_regs.core_reset"]
reason = "the handshake's request and acknowledge and the core's reset state, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.xfer_addr", "u_apb_slave.xfer_write", "u_apb_slave.xfer_wdata", "u_regs.xfer_rdata"]
reason = "held while the request or the acknowledge is high, and loaded only on the synchronized request or acknowledge"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin meets a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester holds both resets steady while the chains shift"

# Byte lanes of the APB address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the interface ignores the address's two low bits"

# Reserved fields of the input words
[[allow]]
what = "unread_input"
names = [
  "agg_data[75]", "agg_data[76]", "agg_data[77]", "agg_data[78]", "agg_data[79]", "agg_data[80]",
  "agg_data[81]", "agg_data[82]", "agg_data[83]", "agg_data[84]", "agg_data[85]", "agg_data[86]",
  "agg_data[87]", "agg_data[88]", "agg_data[89]", "agg_data[90]", "agg_data[91]", "agg_data[92]",
  "agg_data[93]", "agg_data[94]", "agg_data[95]", "agg_data[96]", "agg_data[97]", "agg_data[98]",
  "agg_data[99]", "agg_data[100]", "agg_data[101]", "agg_data[102]", "agg_data[103]",
  "agg_data[104]", "agg_data[105]", "agg_data[106]", "agg_data[107]", "agg_data[108]",
  "agg_data[109]", "agg_data[110]", "agg_data[111]", "agg_data[112]", "agg_data[113]",
  "agg_data[114]", "agg_data[115]", "agg_data[116]", "agg_data[117]", "agg_data[118]",
  "agg_data[119]", "agg_data[120]", "agg_data[121]", "agg_data[122]", "agg_data[123]",
  "agg_data[124]", "agg_data[125]", "agg_data[126]", "agg_data[127]", "upd_data[1]", "upd_data[2]",
  "upd_data[3]", "upd_data[4]", "upd_data[5]", "upd_data[6]", "upd_data[7]", "upd_data[15]",
  "upd_data[17]", "upd_data[18]", "upd_data[19]", "upd_data[20]", "upd_data[21]", "upd_data[22]",
  "upd_data[23]", "upd_data[24]", "upd_data[25]", "upd_data[26]", "upd_data[27]", "upd_data[28]",
  "upd_data[29]", "upd_data[30]", "upd_data[31]", "upd_data[64]", "upd_data[65]", "upd_data[66]",
  "upd_data[67]", "upd_data[68]", "upd_data[69]", "upd_data[70]", "upd_data[71]", "upd_data[72]",
  "upd_data[73]", "upd_data[74]", "upd_data[75]", "upd_data[76]", "upd_data[77]", "upd_data[78]",
  "upd_data[79]", "upd_data[80]", "upd_data[81]", "upd_data[82]", "upd_data[83]", "upd_data[84]",
  "upd_data[85]", "upd_data[86]", "upd_data[87]", "upd_data[88]", "upd_data[89]", "upd_data[90]",
  "upd_data[91]", "upd_data[92]", "upd_data[93]", "upd_data[94]", "upd_data[95]"
]
reason = "the interface leaves these bits of agg_data and upd_data unused and says that they are ignored"
