# Power and drop of the recovered eight-lane derivative with spare cells, at the bench's busiest stretch of bank reads
# The supply feed and its bump phase are release 2.0's, as for the recovered layout.
include = ["signoff/portolan_pra_l8.limits.toml", "signoff/portolan_pra_l8_power_sources.toml"]
name = "portolan_pra_l8_sp_peak"
design = "l8/design_pr.json"

[files]
synth = "build/l8_pr/syn/portolan_pra_l8.v"
def = "build/l8_sp/pnr/final.def"
gds = "build/l8_sp/pnr/final.gds"

# Busiest 1,000 cycles of the bench's runs (make peak_window): cycles 20900 to 21899 of the limits run,
# 5.123 bank reads a cycle against the sustained workload's 1.231, between the falling edges that bound them
[power]
workload = "test=limits"
from_ns = 25936.580
to_ns = 27177.580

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
