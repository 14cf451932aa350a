include = "signoff/sde.limits.toml"
design = "designs/sde.json"
patience = 4

[files]
synth = "build/sde/synth.v"
odb = "build/sde/final.odb"
gds = "build/sde/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sde.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sde.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "sde_part"
lef = "build/sde_part/sde_part.lef"
gds = "build/sde_part/final.gds"
lib = { slow = "build/sde_part/sde_part_SS.lib", fast = "build/sde_part/sde_part_FF.lib", typical = "build/sde_part/sde_part_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's own chain outputs low"
