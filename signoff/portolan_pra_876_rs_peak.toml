# Power and drop of release 2.6's seven-lane layout at the 876.56 MHz grade, at the bench's busiest stretch of bank
# reads
# The locked limits and the supply feed are the grade's.
include = ["signoff/portolan_pra_876.limits.toml", "signoff/power_sources.toml"]
name = "portolan_pra_876_rs_peak"
design = "g876/design_rs.json"

[files]
synth = "build/g876_rs/syn/portolan_pra.v"
def = "build/g876_rs/sp/final.def"
gds = "build/g876_rs/sp/final.gds"

# Busiest 1,000 cycles of the bench's runs at 1.1408 ns (make g876rs_peak_window): cycles 20634 to 21633 of the
# limits run, 4.483 bank reads a cycle against the sustained workload's 1.123, between the falling edges that
# bound them
[power]
workload = "test=limits"
from_ns = 23543.123
to_ns = 24684.123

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
sdc = ["constraints/portolan_pra_876.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/portolan_pra_876.sdc"]
