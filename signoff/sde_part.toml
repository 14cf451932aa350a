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

# Bits 127:126 of a plane or bank word are zero (Specification, section 3.1),
# so the write data drives them low and the read data is never used there.
[[allow]]
what = "constant_output"
names = ["xb_wdata[126]", "xb_wdata[127]"]
reason = "bits 127:126 of every bank word are zero by the word format"

[[allow]]
what = "unread_input"
names = ["xb_rdata[126]", "xb_rdata[127]"]
reason = "bits 127:126 of every bank word are zero by the word format, so they are not read"

# The command word carries a lane mask of eight bits for up to eight lanes,
# and this build has five.
[[allow]]
what = "unread_input"
names = ["cmd_word[22]", "cmd_word[23]", "cmd_word[24]"]
reason = "mask bits of lanes 5 to 7, which a build of five lanes does not have"

# The clock gates take scan_en as their test enable and the partition has
# no reset bypass, so test_mode is only read at the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates are held open by scan_en, and only the top reads test_mode"
