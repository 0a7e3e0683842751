# Power and drop of the eight-lane derivative at the 876.56 MHz grade, at the bench's busiest stretch of bank reads
# The locked limits are the grade's, and the supply feed and its bump phase are release 2.3's eight-lane ones.
include = ["signoff/portolan_pra_l8_876.limits.toml", "signoff/portolan_pra_l8_power_sources.toml"]
name = "portolan_pra_l8_876_peak"
design = "g876/design_l8.json"

[files]
synth = "build/l8_876/syn/portolan_pra_l8.v"
def = "build/l8_876/sp/final.def"
gds = "build/l8_876/sp/final.gds"

# Busiest 1,000 cycles of the bench's runs at 1.1408 ns (make l8g_peak_window): cycles 21440 to 22439 of the
# limits run, 5.123 bank reads a cycle against the sustained workload's 1.227, between the falling edges that
# bound them
[power]
workload = "test=limits"
from_ns = 24462.769
to_ns = 25603.769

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
