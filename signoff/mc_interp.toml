include = "signoff/mc_interp.limits.toml"
design = "designs/mc_interp.json"

[files]
synth = "build/mc_interp/synth/mc_interp.v"
def = "build/mc_interp/final/mc_interp.def"
gds = "build/mc_interp/final/mc_interp.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mc_interp.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mc_interp.scan_shift.sdc"]

# Port budgets, derived from the top's in the constraints notes
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Memories of the rest of the RTL, which the bench runs around the partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# More benches for the mutant and coverage checks
# The L1 hit bench sends every block twice on the partition alone and fails
# if the repeat sends a request to the L2 or gives other beats: the workload
# bench checks the samples, not whether the L1 kept its lines. One more seed
# of the random test follows the head rule's timing further.
[[extra_bench]]
top = "tb_l1_hits"
files = ["tests/l1_hits/tb_l1_hits.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "tb_tullow_mc"
files = ["rtl/top/mc_axi_fabric_ctrl.sv", "rtl/top/mc_axi_fill_fifo.sv", "rtl/top/mc_axi_rd.sv", "rtl/top/mc_axi_req_fifo.sv", "rtl/top/mc_axi_reset_delay.sv", "rtl/top/mc_dispatch.sv", "rtl/top/mc_front.sv", "rtl/top/mc_front_fifo.sv", "rtl/top/mc_l2.sv", "rtl/top/mc_l2_arb.sv", "rtl/top/mc_l2_ctrl.sv", "rtl/top/mc_l2_miss.sv", "rtl/top/mc_l2_xbar.sv", "rtl/top/mc_merge.sv", "rtl/top/mc_parser.sv", "rtl/top/tullow_mc.sv", "tb/tb_pkg.sv", "tb/tb_axi_slave.sv", "tb/tb_protocol.sv", "tb/tb_tullow_mc.sv"]
plusargs = ["+test=random +seed=5"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# Coverage exclusions
[[coverage.exclude]]
module = "mc_l1_ctrl"
text = ["default: begin"]
reason = "walk_state takes only the five codes of its type, from reset and from every state, so no input reaches the three unused codes"

[[coverage.exclude]]
module = "mc_rotator"
text = ["default: begin"]
reason = "read_state takes only the six codes of its type, from reset and from every state, so no input reaches the two unused codes"

[[coverage.exclude]]
module = "mc_rotator"
text = ["row_ways <= tile_row < 3'd4"]
reason = "the 15 rows of a window and the row after its last span at most five tile rows, so a row crosses into a new tile row at most four times and tile_row is at most 3 at each crossing"
