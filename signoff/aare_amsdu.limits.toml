kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "sec_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2

[[goal]]
figure = "bench_rate_all_min_pct"
min = 85.0

[[goal]]
figure = "bench_rate_alone_min_pct"
min = 100.0

# Outline frozen at RTL freeze: die 306.612 x 270.000 um (46% utilization,
# aspect 1.136)
[[goal]]
figure = "die_area_um2"
min = 82780.0
max = 82790.0
