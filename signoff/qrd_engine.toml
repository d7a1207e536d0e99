include = "signoff/qrd_engine.limits.toml"
design = "design.json"

# The layout folder can point at another build of the flow while working: -D layout=build/...
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/qrd_engine.v"
def = "$layout/final/qrd_engine.def"
gds = "$layout/final/qrd_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrd_engine.func.sdc"]
vars = { PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/qrd_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and passes the two-stage synchronizer u_reset_sync"
