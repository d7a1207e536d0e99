kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# An active SRAM takes 3 mW at 1.1 GHz, scaled here with its access rate (3.0 mW x 1.2 / 1.1)
[power]
macro_mw = { fakeram_256x64 = 3.273, fakeram7_128x64 = 3.273, fakeregfile_128x64 = 3.273 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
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

[[goal]]
figure = "die_area_um2"
max = 37001.2

# The 1.2 GHz grade keeps the energy per cycle of the 1.1 GHz budget (150 mW x 1.2 / 1.1)
[[goal]]
figure = "power_mw"
max = 163.6
