# Sign-off configuration of lex_engine; the specification's limits are in the included file
include = "signoff/lex_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lex_engine/synth.v"
odb = "build/lex_engine/final.odb"
gds = "build/lex_engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "domain_off"
sdc = ["constraints/domain_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Macros: the kit's views, our behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.v"]

# Power from the workload's fault window
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Scan is stitched into the netlist after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"
