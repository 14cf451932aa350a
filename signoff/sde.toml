include = "signoff/sde.limits.toml"
design = "designs/sde.json"
patience = 4

[files]
synth = "build/sde/synth.v"
odb = "build/sde/final.odb"
gds = "build/sde/final.gds"

# The stages after the ECO's route lift clock trunks to M6 and M7, swap
# cell flavours and put hold buffers in front of flops that the flat view
# finds short. None of them moves a cell or changes the logic beyond that.
[frozen]
start = "build/sde/eco_fix.odb"
keep = ["ports", "logic", "placement", "pins", "outline"]
reason = "the top's layout is frozen at its ECO route; later stages change wires, flavours and hold buffers only"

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

# The four partitions decode one broadcast command stream from the same reset,
# and a partition's request goes to bank 2p plus a term that all four share,
# so no input makes two of them meet on a bank.
[[coverage.exclude]]
module = "sde_regfile"
text = ["if (collision_q) begin"]
reason = "COLLISION is only set by a bank clash, which the lockstep partitions never produce"

# Chain 9 changes clock tree twice, and a lockup latch holds the shifted bit
# for half a cycle at each change.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from one clock tree to another"

# Every writable register field lies in bits 15:0, and bits that a write does
# not define are ignored (Interface, section 6.1).
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 15, and undefined bits of a write are ignored"

# CLOCK-DOMAIN CROSSINGS (Specification, sections 7 and 8)
# The register handshake and the done handshake pass one level each way,
# and each FIFO a Gray pointer each way; the top bit of a FIFO's binary read
# count equals its Gray bit, and synthesis keeps one register for both.
[[crossing]]
scheme = "synchroniser"
from = ["req_level_reg", "ack_level_reg"]
reason = "register handshake levels, synchronised into the core and back into clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_done.req_reg", "u_done.ack_reg"]
reason = "done handshake levels: the request from clk_stream into clk_reg, and the acknowledge back into clk_stream"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.rd_gray[*]_reg", "u_in_fifo.rd_bin[3]_reg", "u_in_fifo.u_wr_ptr_sync.d[*]_reg", "u_out_fifo.rd_gray[*]_reg", "u_out_fifo.rd_bin[3]_reg", "u_out_fifo.u_wr_ptr_sync.d[*]_reg"]
reason = "Gray read and write pointers of the input and output FIFOs"

[[crossing]]
scheme = "reset"
from = ["rst_stream_n"]
to = ["u_stream_abort_sync.meta_reg", "u_stream_abort_sync.stable_reg", "u_stream_rst_sync.meta_reg", "u_stream_rst_sync.stable_reg"]
reason = "stream reset, asynchronous assertion, synchronous release"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_rst_core_sync.meta_reg", "u_reg_rst_core_sync.stable_reg", "u_reg_rst_stream_sync.meta_reg", "u_reg_rst_stream_sync.stable_reg", "u_reg_rst_sync.meta_reg", "u_reg_rst_sync.stable_reg"]
reason = "register reset, asynchronous assertion, synchronous release in each domain it clears"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_rst_stream_sync.meta_reg", "u_core_rst_stream_sync.stable_reg", "u_core_rst_sync.meta_reg", "u_core_rst_sync.stable_reg"]
reason = "core reset, asynchronous assertion, synchronous release in each domain it clears"

[[crossing]]
scheme = "qualified"
from = ["hold_write_reg", "hold_addr[*]_reg", "hold_wdata[*]_reg"]
to = ["u_regfile.access_write_reg", "u_regfile.access_addr[*]_reg", "u_regfile.access_wdata[*]_reg"]
reason = "request fields held in clk_reg while req_level is high; the core takes them behind its synchronised req_level"

[[crossing]]
scheme = "qualified"
from = ["core_rdata[*]_reg"]
to = ["port_rdata[*]_reg"]
reason = "read data held in the core until the acknowledge; clk_reg takes it behind its synchronised ack_level"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.storage[*][*]_reg", "u_out_fifo.storage[*][*]_reg"]
to = ["beat_data[*]_reg", "beat_first_reg", "out_word[*]_reg"]
reason = "FIFO words, read only behind the synchronised Gray write pointer"

# The last flop of chain 9 is a clk_reg register, and its scan output is timed
# against clk_core in the functional mode (below), where nothing samples it.
# Which register ends the chain follows the placement's scan order: a
# hold_wdata register in T14, hold_addr[8] from T15 on. Sign-off requires
# every name listed here to match a crossing, so the entry names the
# register of the current order only.
[[crossing]]
scheme = "other"
from = ["hold_addr[*]_reg"]
to = ["scan_out"]
reason = "scan output: only the tester samples it, in shift mode"

# Outside shift nothing samples the scan outputs, but the last scan flops
# still drive them. In functional mode they get the share of the core period
# that every partition port leaves outside, 40% (364 ps), so that they stay
# timed like the other ports.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
# Feed points at the bump sites, written by make power-sources-sde
sources.VDD = [["M9", 21.875, 19.000], ["M9", 21.875, 25.000], ["M9", 21.875, 31.000], ["M9", 34.375, 19.000], ["M9", 34.375, 25.000], ["M9", 34.375, 31.000], ["M9", 71.875, 19.000], ["M9", 71.875, 25.000], ["M9", 71.875, 31.000], ["M9", 84.375, 19.000], ["M9", 84.375, 25.000], ["M9", 84.375, 31.000], ["M9", 121.875, 19.000], ["M9", 121.875, 25.000], ["M9", 121.875, 31.000], ["M9", 134.375, 19.000], ["M9", 134.375, 25.000], ["M9", 134.375, 31.000], ["M9", 171.875, 19.000], ["M9", 171.875, 25.000], ["M9", 171.875, 31.000], ["M9", 184.375, 19.000], ["M9", 184.375, 25.000], ["M9", 184.375, 31.000], ["M9", 221.875, 19.000], ["M9", 221.875, 25.000], ["M9", 221.875, 31.000], ["M9", 234.375, 19.000], ["M9", 234.375, 25.000], ["M9", 234.375, 31.000], ["M9", 271.875, 19.000], ["M9", 271.875, 25.000], ["M9", 271.875, 31.000], ["M9", 284.375, 19.000], ["M9", 284.375, 25.000], ["M9", 284.375, 31.000], ["M9", 321.875, 19.000], ["M9", 321.875, 25.000], ["M9", 321.875, 31.000], ["M9", 334.375, 19.000], ["M9", 334.375, 25.000], ["M9", 334.375, 31.000], ["M9", 371.875, 19.000], ["M9", 371.875, 25.000], ["M9", 371.875, 31.000], ["M9", 384.375, 19.000], ["M9", 384.375, 25.000], ["M9", 384.375, 31.000], ["M9", 421.875, 19.000], ["M9", 421.875, 25.000], ["M9", 421.875, 31.000], ["M9", 434.375, 19.000], ["M9", 434.375, 25.000], ["M9", 434.375, 31.000], ["M9", 471.875, 19.000], ["M9", 471.875, 25.000], ["M9", 471.875, 31.000], ["M9", 484.375, 19.000], ["M9", 484.375, 25.000], ["M9", 484.375, 31.000], ["M9", 21.875, 69.000], ["M9", 21.875, 75.000], ["M9", 21.875, 81.000], ["M9", 34.375, 69.000], ["M9", 34.375, 75.000], ["M9", 34.375, 81.000], ["M9", 71.875, 69.000], ["M9", 71.875, 75.000], ["M9", 71.875, 81.000], ["M9", 84.375, 69.000], ["M9", 84.375, 75.000], ["M9", 84.375, 81.000], ["M9", 121.875, 69.000], ["M9", 121.875, 75.000], ["M9", 121.875, 81.000], ["M9", 134.375, 69.000], ["M9", 134.375, 75.000], ["M9", 134.375, 81.000], ["M9", 171.875, 69.000], ["M9", 171.875, 75.000], ["M9", 171.875, 81.000], ["M9", 184.375, 69.000], ["M9", 184.375, 75.000], ["M9", 184.375, 81.000], ["M9", 221.875, 69.000], ["M9", 221.875, 75.000], ["M9", 221.875, 81.000], ["M9", 234.375, 69.000], ["M9", 234.375, 75.000], ["M9", 234.375, 81.000], ["M9", 271.875, 69.000], ["M9", 271.875, 75.000], ["M9", 271.875, 81.000], ["M9", 284.375, 69.000], ["M9", 284.375, 75.000], ["M9", 284.375, 81.000], ["M9", 321.875, 69.000], ["M9", 321.875, 75.000], ["M9", 321.875, 81.000], ["M9", 334.375, 69.000], ["M9", 334.375, 75.000], ["M9", 334.375, 81.000], ["M9", 371.875, 69.000], ["M9", 371.875, 75.000], ["M9", 371.875, 81.000], ["M9", 384.375, 69.000], ["M9", 384.375, 75.000], ["M9", 384.375, 81.000], ["M9", 421.875, 69.000], ["M9", 421.875, 75.000], ["M9", 421.875, 81.000], ["M9", 434.375, 69.000], ["M9", 434.375, 75.000], ["M9", 434.375, 81.000], ["M9", 471.875, 69.000], ["M9", 471.875, 75.000], ["M9", 471.875, 81.000], ["M9", 484.375, 69.000], ["M9", 484.375, 75.000], ["M9", 484.375, 81.000], ["M9", 21.875, 119.000], ["M9", 21.875, 125.000], ["M9", 21.875, 131.000], ["M9", 34.375, 119.000], ["M9", 34.375, 125.000], ["M9", 34.375, 131.000], ["M9", 71.875, 119.000], ["M9", 71.875, 125.000], ["M9", 71.875, 131.000], ["M9", 84.375, 119.000], ["M9", 84.375, 125.000], ["M9", 84.375, 131.000], ["M9", 121.875, 119.000], ["M9", 121.875, 125.000], ["M9", 121.875, 131.000], ["M9", 134.375, 119.000], ["M9", 134.375, 125.000], ["M9", 134.375, 131.000], ["M9", 171.875, 119.000], ["M9", 171.875, 125.000], ["M9", 171.875, 131.000], ["M9", 184.375, 119.000], ["M9", 184.375, 125.000], ["M9", 184.375, 131.000], ["M9", 221.875, 119.000], ["M9", 221.875, 125.000], ["M9", 221.875, 131.000], ["M9", 234.375, 119.000], ["M9", 234.375, 125.000], ["M9", 234.375, 131.000], ["M9", 271.875, 119.000], ["M9", 271.875, 125.000], ["M9", 271.875, 131.000], ["M9", 284.375, 119.000], ["M9", 284.375, 125.000], ["M9", 284.375, 131.000], ["M9", 321.875, 119.000], ["M9", 321.875, 125.000], ["M9", 321.875, 131.000], ["M9", 334.375, 119.000], ["M9", 334.375, 125.000], ["M9", 334.375, 131.000], ["M9", 371.875, 119.000], ["M9", 371.875, 125.000], ["M9", 371.875, 131.000], ["M9", 384.375, 119.000], ["M9", 384.375, 125.000], ["M9", 384.375, 131.000], ["M9", 421.875, 119.000], ["M9", 421.875, 125.000], ["M9", 421.875, 131.000], ["M9", 434.375, 119.000], ["M9", 434.375, 125.000], ["M9", 434.375, 131.000], ["M9", 471.875, 119.000], ["M9", 471.875, 125.000], ["M9", 471.875, 131.000], ["M9", 484.375, 119.000], ["M9", 484.375, 125.000], ["M9", 484.375, 131.000], ["M9", 21.875, 169.000], ["M9", 21.875, 175.000], ["M9", 21.875, 181.000], ["M9", 34.375, 169.000], ["M9", 34.375, 175.000], ["M9", 34.375, 181.000], ["M9", 71.875, 169.000], ["M9", 71.875, 175.000], ["M9", 71.875, 181.000], ["M9", 84.375, 169.000], ["M9", 84.375, 175.000], ["M9", 84.375, 181.000], ["M9", 121.875, 169.000], ["M9", 121.875, 175.000], ["M9", 121.875, 181.000], ["M9", 134.375, 169.000], ["M9", 134.375, 175.000], ["M9", 134.375, 181.000], ["M9", 171.875, 169.000], ["M9", 171.875, 175.000], ["M9", 171.875, 181.000], ["M9", 184.375, 169.000], ["M9", 184.375, 175.000], ["M9", 184.375, 181.000], ["M9", 221.875, 169.000], ["M9", 221.875, 175.000], ["M9", 221.875, 181.000], ["M9", 234.375, 169.000], ["M9", 234.375, 175.000], ["M9", 234.375, 181.000], ["M9", 271.875, 169.000], ["M9", 271.875, 175.000], ["M9", 271.875, 181.000], ["M9", 284.375, 169.000], ["M9", 284.375, 175.000], ["M9", 284.375, 181.000], ["M9", 21.875, 219.000], ["M9", 21.875, 225.000], ["M9", 21.875, 231.000], ["M9", 34.375, 219.000], ["M9", 34.375, 225.000], ["M9", 34.375, 231.000], ["M9", 71.875, 219.000], ["M9", 71.875, 225.000], ["M9", 71.875, 231.000], ["M9", 84.375, 219.000], ["M9", 84.375, 225.000], ["M9", 84.375, 231.000], ["M9", 121.875, 219.000], ["M9", 121.875, 225.000], ["M9", 121.875, 231.000], ["M9", 134.375, 219.000], ["M9", 134.375, 225.000], ["M9", 134.375, 231.000], ["M9", 171.875, 219.000], ["M9", 171.875, 225.000], ["M9", 171.875, 231.000], ["M9", 184.375, 219.000], ["M9", 184.375, 225.000], ["M9", 184.375, 231.000], ["M9", 221.875, 219.000], ["M9", 221.875, 225.000], ["M9", 221.875, 231.000], ["M9", 234.375, 219.000], ["M9", 234.375, 225.000], ["M9", 234.375, 231.000], ["M9", 271.875, 219.000], ["M9", 271.875, 225.000], ["M9", 271.875, 231.000], ["M9", 284.375, 219.000], ["M9", 284.375, 225.000], ["M9", 284.375, 231.000], ["M9", 21.875, 269.000], ["M9", 21.875, 275.000], ["M9", 21.875, 281.000], ["M9", 34.375, 269.000], ["M9", 34.375, 275.000], ["M9", 34.375, 281.000], ["M9", 71.875, 269.000], ["M9", 71.875, 275.000], ["M9", 71.875, 281.000], ["M9", 84.375, 269.000], ["M9", 84.375, 275.000], ["M9", 84.375, 281.000], ["M9", 121.875, 269.000], ["M9", 121.875, 275.000], ["M9", 121.875, 281.000], ["M9", 134.375, 269.000], ["M9", 134.375, 275.000], ["M9", 134.375, 281.000], ["M9", 171.875, 269.000], ["M9", 171.875, 275.000], ["M9", 171.875, 281.000], ["M9", 184.375, 269.000], ["M9", 184.375, 275.000], ["M9", 184.375, 281.000], ["M9", 221.875, 269.000], ["M9", 221.875, 275.000], ["M9", 221.875, 281.000], ["M9", 234.375, 269.000], ["M9", 234.375, 275.000], ["M9", 234.375, 281.000], ["M9", 271.875, 269.000], ["M9", 271.875, 275.000], ["M9", 271.875, 281.000], ["M9", 284.375, 269.000], ["M9", 284.375, 275.000], ["M9", 284.375, 281.000]]
sources.VSS = [["M9", 40.625, 19.000], ["M9", 40.625, 25.000], ["M9", 40.625, 31.000], ["M9", 53.125, 19.000], ["M9", 53.125, 25.000], ["M9", 53.125, 31.000], ["M9", 90.625, 19.000], ["M9", 90.625, 25.000], ["M9", 90.625, 31.000], ["M9", 103.125, 19.000], ["M9", 103.125, 25.000], ["M9", 103.125, 31.000], ["M9", 140.625, 19.000], ["M9", 140.625, 25.000], ["M9", 140.625, 31.000], ["M9", 153.125, 19.000], ["M9", 153.125, 25.000], ["M9", 153.125, 31.000], ["M9", 190.625, 19.000], ["M9", 190.625, 25.000], ["M9", 190.625, 31.000], ["M9", 203.125, 19.000], ["M9", 203.125, 25.000], ["M9", 203.125, 31.000], ["M9", 240.625, 19.000], ["M9", 240.625, 25.000], ["M9", 240.625, 31.000], ["M9", 253.125, 19.000], ["M9", 253.125, 25.000], ["M9", 253.125, 31.000], ["M9", 290.625, 19.000], ["M9", 290.625, 25.000], ["M9", 290.625, 31.000], ["M9", 303.125, 19.000], ["M9", 303.125, 25.000], ["M9", 303.125, 31.000], ["M9", 340.625, 19.000], ["M9", 340.625, 25.000], ["M9", 340.625, 31.000], ["M9", 353.125, 19.000], ["M9", 353.125, 25.000], ["M9", 353.125, 31.000], ["M9", 390.625, 19.000], ["M9", 390.625, 25.000], ["M9", 390.625, 31.000], ["M9", 403.125, 19.000], ["M9", 403.125, 25.000], ["M9", 403.125, 31.000], ["M9", 440.625, 19.000], ["M9", 440.625, 25.000], ["M9", 440.625, 31.000], ["M9", 453.125, 19.000], ["M9", 453.125, 25.000], ["M9", 453.125, 31.000], ["M9", 490.625, 19.000], ["M9", 490.625, 25.000], ["M9", 490.625, 31.000], ["M9", 503.125, 19.000], ["M9", 503.125, 25.000], ["M9", 503.125, 31.000], ["M9", 40.625, 69.000], ["M9", 40.625, 75.000], ["M9", 40.625, 81.000], ["M9", 53.125, 69.000], ["M9", 53.125, 75.000], ["M9", 53.125, 81.000], ["M9", 90.625, 69.000], ["M9", 90.625, 75.000], ["M9", 90.625, 81.000], ["M9", 103.125, 69.000], ["M9", 103.125, 75.000], ["M9", 103.125, 81.000], ["M9", 140.625, 69.000], ["M9", 140.625, 75.000], ["M9", 140.625, 81.000], ["M9", 153.125, 69.000], ["M9", 153.125, 75.000], ["M9", 153.125, 81.000], ["M9", 190.625, 69.000], ["M9", 190.625, 75.000], ["M9", 190.625, 81.000], ["M9", 203.125, 69.000], ["M9", 203.125, 75.000], ["M9", 203.125, 81.000], ["M9", 240.625, 69.000], ["M9", 240.625, 75.000], ["M9", 240.625, 81.000], ["M9", 253.125, 69.000], ["M9", 253.125, 75.000], ["M9", 253.125, 81.000], ["M9", 290.625, 69.000], ["M9", 290.625, 75.000], ["M9", 290.625, 81.000], ["M9", 303.125, 69.000], ["M9", 303.125, 75.000], ["M9", 303.125, 81.000], ["M9", 340.625, 69.000], ["M9", 340.625, 75.000], ["M9", 340.625, 81.000], ["M9", 353.125, 69.000], ["M9", 353.125, 75.000], ["M9", 353.125, 81.000], ["M9", 390.625, 69.000], ["M9", 390.625, 75.000], ["M9", 390.625, 81.000], ["M9", 403.125, 69.000], ["M9", 403.125, 75.000], ["M9", 403.125, 81.000], ["M9", 440.625, 69.000], ["M9", 440.625, 75.000], ["M9", 440.625, 81.000], ["M9", 453.125, 69.000], ["M9", 453.125, 75.000], ["M9", 453.125, 81.000], ["M9", 490.625, 69.000], ["M9", 490.625, 75.000], ["M9", 490.625, 81.000], ["M9", 503.125, 69.000], ["M9", 503.125, 75.000], ["M9", 503.125, 81.000], ["M9", 40.625, 119.000], ["M9", 40.625, 125.000], ["M9", 40.625, 131.000], ["M9", 53.125, 119.000], ["M9", 53.125, 125.000], ["M9", 53.125, 131.000], ["M9", 90.625, 119.000], ["M9", 90.625, 125.000], ["M9", 90.625, 131.000], ["M9", 103.125, 119.000], ["M9", 103.125, 125.000], ["M9", 103.125, 131.000], ["M9", 140.625, 119.000], ["M9", 140.625, 125.000], ["M9", 140.625, 131.000], ["M9", 153.125, 119.000], ["M9", 153.125, 125.000], ["M9", 153.125, 131.000], ["M9", 190.625, 119.000], ["M9", 190.625, 125.000], ["M9", 190.625, 131.000], ["M9", 203.125, 119.000], ["M9", 203.125, 125.000], ["M9", 203.125, 131.000], ["M9", 240.625, 119.000], ["M9", 240.625, 125.000], ["M9", 240.625, 131.000], ["M9", 253.125, 119.000], ["M9", 253.125, 125.000], ["M9", 253.125, 131.000], ["M9", 290.625, 119.000], ["M9", 290.625, 125.000], ["M9", 290.625, 131.000], ["M9", 303.125, 119.000], ["M9", 303.125, 125.000], ["M9", 303.125, 131.000], ["M9", 340.625, 119.000], ["M9", 340.625, 125.000], ["M9", 340.625, 131.000], ["M9", 353.125, 119.000], ["M9", 353.125, 125.000], ["M9", 353.125, 131.000], ["M9", 390.625, 119.000], ["M9", 390.625, 125.000], ["M9", 390.625, 131.000], ["M9", 403.125, 119.000], ["M9", 403.125, 125.000], ["M9", 403.125, 131.000], ["M9", 440.625, 119.000], ["M9", 440.625, 125.000], ["M9", 440.625, 131.000], ["M9", 453.125, 119.000], ["M9", 453.125, 125.000], ["M9", 453.125, 131.000], ["M9", 490.625, 119.000], ["M9", 490.625, 125.000], ["M9", 490.625, 131.000], ["M9", 503.125, 119.000], ["M9", 503.125, 125.000], ["M9", 503.125, 131.000], ["M9", 40.625, 169.000], ["M9", 40.625, 175.000], ["M9", 40.625, 181.000], ["M9", 53.125, 169.000], ["M9", 53.125, 175.000], ["M9", 53.125, 181.000], ["M9", 90.625, 169.000], ["M9", 90.625, 175.000], ["M9", 90.625, 181.000], ["M9", 103.125, 169.000], ["M9", 103.125, 175.000], ["M9", 103.125, 181.000], ["M9", 140.625, 169.000], ["M9", 140.625, 175.000], ["M9", 140.625, 181.000], ["M9", 153.125, 169.000], ["M9", 153.125, 175.000], ["M9", 153.125, 181.000], ["M9", 190.625, 169.000], ["M9", 190.625, 175.000], ["M9", 190.625, 181.000], ["M9", 203.125, 169.000], ["M9", 203.125, 175.000], ["M9", 203.125, 181.000], ["M9", 240.625, 169.000], ["M9", 240.625, 175.000], ["M9", 240.625, 181.000], ["M9", 253.125, 169.000], ["M9", 253.125, 175.000], ["M9", 253.125, 181.000], ["M9", 290.625, 169.000], ["M9", 290.625, 175.000], ["M9", 290.625, 181.000], ["M9", 303.125, 169.000], ["M9", 303.125, 175.000], ["M9", 303.125, 181.000], ["M9", 40.625, 219.000], ["M9", 40.625, 225.000], ["M9", 40.625, 231.000], ["M9", 53.125, 219.000], ["M9", 53.125, 225.000], ["M9", 53.125, 231.000], ["M9", 90.625, 219.000], ["M9", 90.625, 225.000], ["M9", 90.625, 231.000], ["M9", 103.125, 219.000], ["M9", 103.125, 225.000], ["M9", 103.125, 231.000], ["M9", 140.625, 219.000], ["M9", 140.625, 225.000], ["M9", 140.625, 231.000], ["M9", 153.125, 219.000], ["M9", 153.125, 225.000], ["M9", 153.125, 231.000], ["M9", 190.625, 219.000], ["M9", 190.625, 225.000], ["M9", 190.625, 231.000], ["M9", 203.125, 219.000], ["M9", 203.125, 225.000], ["M9", 203.125, 231.000], ["M9", 240.625, 219.000], ["M9", 240.625, 225.000], ["M9", 240.625, 231.000], ["M9", 253.125, 219.000], ["M9", 253.125, 225.000], ["M9", 253.125, 231.000], ["M9", 290.625, 219.000], ["M9", 290.625, 225.000], ["M9", 290.625, 231.000], ["M9", 303.125, 219.000], ["M9", 303.125, 225.000], ["M9", 303.125, 231.000], ["M9", 40.625, 269.000], ["M9", 40.625, 275.000], ["M9", 40.625, 281.000], ["M9", 53.125, 269.000], ["M9", 53.125, 275.000], ["M9", 53.125, 281.000], ["M9", 90.625, 269.000], ["M9", 90.625, 275.000], ["M9", 90.625, 281.000], ["M9", 103.125, 269.000], ["M9", 103.125, 275.000], ["M9", 103.125, 281.000], ["M9", 140.625, 269.000], ["M9", 140.625, 275.000], ["M9", 140.625, 281.000], ["M9", 153.125, 269.000], ["M9", 153.125, 275.000], ["M9", 153.125, 281.000], ["M9", 190.625, 269.000], ["M9", 190.625, 275.000], ["M9", 190.625, 281.000], ["M9", 203.125, 269.000], ["M9", 203.125, 275.000], ["M9", 203.125, 281.000], ["M9", 240.625, 269.000], ["M9", 240.625, 275.000], ["M9", 240.625, 281.000], ["M9", 253.125, 269.000], ["M9", 253.125, 275.000], ["M9", 253.125, 281.000], ["M9", 290.625, 269.000], ["M9", 290.625, 275.000], ["M9", 290.625, 281.000], ["M9", 303.125, 269.000], ["M9", 303.125, 275.000], ["M9", 303.125, 281.000]]

