include = "signoff/qrd_engine_eco.limits.toml"
name = "qrd_engine_eco"
design = "eco/design.json"

# base: the release 1.4 build that the ECO starts from; eco: the ECO's own build
[vars]
base = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/qrd_engine.v"
def = "$eco/final/qrd_engine.def"
gds = "$eco/final/qrd_engine.gds"

[frozen]
start = "$base/final/qrd_engine.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.5 rewires spare cells that release 1.4 placed, on its routed and filled database, and routes only the touched nets with every other wire held: every cell, fill and tap keeps its place and master, so the base layers are those of release 1.4; the clock tree keeps its cells, places, sinks and wires, because the flag register is a spare flop that already hung on a leaf of the ungated clock; only the wires of the nets that lost or gained a pin differ from the start, and they are routed on M2 to M4, so that V5 and every layer above it hold their wires, vias and fill"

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
reason = "the scan chains are stitched by location after the first global placement, and the flag register joins chain 12 in the ECO"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and passes the two-stage synchronizer u_reset_sync"

# ECO TARGETS
# No cell is added, removed or moved. The ECO plan touches 18 nets: eight new ones, five that
# gain a pin and five that lose one (bit 9 of the merged beat, the chain link that the flag
# register takes over, and the three tie nets). Every other wire is held fixed while they are
# routed and while the router mends the joints, so no other net can change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18
