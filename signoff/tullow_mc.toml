include = "signoff/tullow_mc.limits.toml"
design = "designs/tullow_mc.json"
patience = 3

[files]
synth = "build/tullow_mc/synth/tullow_mc.v"
def = "build/tullow_mc/final/tullow_mc.def"
gds = "build/tullow_mc/final/tullow_mc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tullow_mc.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tullow_mc.scan_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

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

# Partition, placed four times
[[macro]]
name = "mc_interp"
lef = "build/mc_interp/abstract/mc_interp.lef"
gds = "build/mc_interp/final/mc_interp.gds"
lib = { slow = "build/mc_interp/abstract/mc_interp_slow.lib", typical = "build/mc_interp/abstract/mc_interp_typical.lib", fast = "build/mc_interp/abstract/mc_interp_fast.lib" }

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"
