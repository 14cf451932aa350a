include = "signoff/sde_part.limits.toml"
design = "designs/sde_part.json"

[files]
synth = "build/sde_part/synth.v"
odb = "build/sde_part/final.odb"
gds = "build/sde_part/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sde_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sde_part.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The decimator's column-sum memory sits in the top's RTL that the bench runs.
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the chain outputs low"

# Every port is registered inside the partition, and the top keeps 40% of
# the period on each side for its wires.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
