include = "signoff/qrd_engine_eco.limits.toml"
name = "qrd_engine_eco"
design = "eco/design.json"

# base: the 1.0 build that the ECO starts from; eco: the ECO's own build
[vars]
base = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/qrd_engine.v"
def = "$eco/final/qrd_engine.def"
gds = "$eco/final/qrd_engine.gds"

[frozen]
start = "$base/eco/qrd_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds the egress data gates and the valid fanout to the routed 1.0 database after its hold repair; every start cell stays where it was; the touched nets' wires, a few neighbouring wires that the detailed router moves, and the fill, laid afresh on the ECO layout, differ from the start"

[[mode]]
name = "func"
sdc = ["constraints/qrd_engine.func.sdc"]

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

# ECO TARGETS
# One AND gate for each of the 128 data bits, an inverter at the valid register and eight group
# buffers, and no start cell moved or removed. The ECO touches 266 nets: the 128 data nets that
# lose their port buffer, the 128 gate outputs, the valid register's output, the root's net and
# the eight group nets. The detailed router may also move a few neighbouring wires, which the
# bound allows for with 5%.
[[goal]]
figure = "cells_added"
max = 137

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 280
