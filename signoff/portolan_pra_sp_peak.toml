# Power and drop of the seven-lane 1.1 layout with spare cells, at the bench's busiest stretch of bank reads
# The locked limits and the supply feed are those of the 1.1 layout, whose grid the spares keep.
include = ["signoff/portolan_pra.limits.toml", "signoff/power_sources.toml"]
name = "portolan_pra_sp_peak"
design = "eco/design.json"

[files]
synth = "build/eco/syn/portolan_pra.v"
def = "build/sp/pnr/final.def"
gds = "build/sp/pnr/final.gds"

# Busiest 1,000 cycles of the bench's runs (make peak_window): cycles 20094 to 21093 of the limits run,
# 4.483 bank reads a cycle against the sustained workload's 1.124, between the falling edges that bound them
[power]
workload = "test=limits"
from_ns = 24936.334
to_ns = 26177.334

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
