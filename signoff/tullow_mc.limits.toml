# Top level: parser, shared L2, AXI read master, merge and four interpolation partitions
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: interpolated samples per thousand core_clk cycles (4 a cycle)
[[goal]]
figure = "bench_interp_samples_per_kcycle"
min = 4000

# Outline at RTL freeze: 2:1 core at 52% of every level's cells and macros
# (flops as scan flops), 1.08 um margin each side; from 52.5% of the content
# frozen with the two-way L1 to 52% of that content grown by 2%
[[goal]]
figure = "die_area_um2"
min = 110800
max = 114200

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
