include = "signoff/portolan_pra.limits.toml"
design = "design.json"

[files]
synth = "build/syn/portolan_pra.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Own simulation models of the kit macros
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
sdc = ["constraints/portolan_pra.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/portolan_pra.sdc"]

# Every crossing and reset pin is bounded to one core period
[timing]
max_delay_ns = 1.2412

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
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester holds both resets steady while the chains shift"

# Byte lanes of the APB address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the interface ignores the address's two low bits"

# Supply bumps on M9 at a pitch of 24 um per rail, VSS offset by half a pitch
# The integration notes derive the pitch from the 2% drop budget and state it as a requirement on the chip.
[power]
sources.VDD = [["M9", 12.16, 12.0], ["M9", 12.16, 36.0], ["M9", 12.16, 60.0], ["M9", 12.16, 84.0], ["M9", 12.16, 108.0], ["M9", 37.76, 12.0], ["M9", 37.76, 36.0], ["M9", 37.76, 60.0], ["M9", 37.76, 84.0], ["M9", 37.76, 108.0], ["M9", 56.96, 12.0], ["M9", 56.96, 36.0], ["M9", 56.96, 60.0], ["M9", 56.96, 84.0], ["M9", 56.96, 108.0], ["M9", 82.56, 12.0], ["M9", 82.56, 36.0], ["M9", 82.56, 60.0], ["M9", 82.56, 84.0], ["M9", 82.56, 108.0], ["M9", 108.16, 12.0], ["M9", 108.16, 36.0], ["M9", 108.16, 60.0], ["M9", 108.16, 84.0], ["M9", 108.16, 108.0], ["M9", 133.76, 12.0], ["M9", 133.76, 36.0], ["M9", 133.76, 60.0], ["M9", 152.96, 12.0], ["M9", 152.96, 36.0], ["M9", 152.96, 60.0], ["M9", 178.56, 12.0], ["M9", 178.56, 36.0], ["M9", 178.56, 60.0]]
sources.VSS = [["M9", 22.36, 24.0], ["M9", 22.36, 48.0], ["M9", 22.36, 72.0], ["M9", 22.36, 96.0], ["M9", 47.96, 24.0], ["M9", 47.96, 48.0], ["M9", 47.96, 72.0], ["M9", 47.96, 96.0], ["M9", 73.56, 24.0], ["M9", 73.56, 48.0], ["M9", 73.56, 72.0], ["M9", 73.56, 96.0], ["M9", 99.16, 24.0], ["M9", 99.16, 48.0], ["M9", 99.16, 72.0], ["M9", 99.16, 96.0], ["M9", 118.36, 24.0], ["M9", 118.36, 48.0], ["M9", 143.96, 24.0], ["M9", 143.96, 48.0], ["M9", 169.56, 24.0], ["M9", 169.56, 48.0]]
