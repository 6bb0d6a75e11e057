# Interpolation partition, placed four times in the top
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[power]
macro_mw.fakeram_256x64 = 4.0

# Outline at RTL freeze: 3:2 core at 54% of the partition's cells (flops as
# scan flops) and L1 banks, 1.08 um margin each side; 53.5% to 54.5% admitted
[[goal]]
figure = "die_area_um2"
min = 18200
max = 18550
