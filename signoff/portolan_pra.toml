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
