kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 3.0, fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["sb_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "problem_cycles_over_target"
value = "bench_problem_cycles - (15000 + (8 - bench_lanes) * 1750)"
max = 0

# the outline that 63% gives for the eight-lane netlist, 256.068 x 171.450 um
[[goal]]
figure = "die_area_um2"
max = 43903.0

# 112.6 mW of memories at either lane count, and the four-lane budget's 37.4 mW of standard cells
# at the same energy per problem (21,159 to 13,787 cycles)
[[goal]]
figure = "power_mw"
max = 170.0
