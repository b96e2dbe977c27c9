# Sign-off configuration of the affine motion compensation unit (one flat level)
include = "signoff/affine_mc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# the kit's register file, with the project's model of its real ports and a
# run-time Liberty view without power figures (each macro counts 3 mW from the limits)
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { typical = "build/flow/lib/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# streaming misses at 128 cycles of fabric latency, from the miss stream (specification,
# Throughput and latency)
[[goal]]
figure = "bench_miss_subblock_cycles"
max = 8.0

[[goal]]
figure = "bench_miss_wide_unit_subblock_cycles"
max = 8.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, within each clock-gate group"

# AXI4 read requests are always INCR bursts of 32-byte beats and at most two beats
[[allow]]
what = "constant_output"
names = ["mem_arsize", "mem_arburst", "mem_arlen[1]", "mem_arlen[2]", "mem_arlen[3]", "mem_arlen[4]", "mem_arlen[5]", "mem_arlen[6]", "mem_arlen[7]"]
reason = "every read is an INCR burst (ARBURST 1) of 32-byte beats (ARSIZE 5) with one or two beats, so ARLEN is 0 or 1"

[[allow]]
what = "constant_output"
names = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]"]
reason = "every read starts on a 32-byte beat, so the five low address bits are 0"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is 0"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_csr_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and reaches only its synchronizer, whose output passes one more flop before the AXI4-Lite front end reads it and two before any register uses it"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_csr_n"]
modes = ["shift"]
reason = "in scan shift test_mode takes both resets around their synchronizers, and the tester holds them steady while it shifts"

# inputs that carry nothing the unit needs
[[allow]]
what = "unread_input"
names = ["cmd_x[0]", "cmd_x[1]", "cmd_y[0]", "cmd_y[1]"]
reason = "a coded unit's position is a multiple of 4 luma samples, so its two low bits are always 0"

[[allow]]
what = "unread_input"
names = ["mem_rdata[10]", "mem_rdata[11]", "mem_rdata[12]", "mem_rdata[13]", "mem_rdata[14]", "mem_rdata[15]", "mem_rdata[26]", "mem_rdata[27]", "mem_rdata[28]", "mem_rdata[29]", "mem_rdata[30]", "mem_rdata[31]", "mem_rdata[42]", "mem_rdata[43]", "mem_rdata[44]", "mem_rdata[45]", "mem_rdata[46]", "mem_rdata[47]", "mem_rdata[58]", "mem_rdata[59]", "mem_rdata[60]", "mem_rdata[61]", "mem_rdata[62]", "mem_rdata[63]", "mem_rdata[74]", "mem_rdata[75]", "mem_rdata[76]", "mem_rdata[77]", "mem_rdata[78]", "mem_rdata[79]", "mem_rdata[90]", "mem_rdata[91]", "mem_rdata[92]", "mem_rdata[93]", "mem_rdata[94]", "mem_rdata[95]", "mem_rdata[106]", "mem_rdata[107]", "mem_rdata[108]", "mem_rdata[109]", "mem_rdata[110]", "mem_rdata[111]", "mem_rdata[122]", "mem_rdata[123]", "mem_rdata[124]", "mem_rdata[125]", "mem_rdata[126]", "mem_rdata[127]", "mem_rdata[138]", "mem_rdata[139]", "mem_rdata[140]", "mem_rdata[141]", "mem_rdata[142]", "mem_rdata[143]", "mem_rdata[154]", "mem_rdata[155]", "mem_rdata[156]", "mem_rdata[157]", "mem_rdata[158]", "mem_rdata[159]", "mem_rdata[170]", "mem_rdata[171]", "mem_rdata[172]", "mem_rdata[173]", "mem_rdata[174]", "mem_rdata[175]", "mem_rdata[186]", "mem_rdata[187]", "mem_rdata[188]", "mem_rdata[189]", "mem_rdata[190]", "mem_rdata[191]", "mem_rdata[202]", "mem_rdata[203]", "mem_rdata[204]", "mem_rdata[205]", "mem_rdata[206]", "mem_rdata[207]", "mem_rdata[218]", "mem_rdata[219]", "mem_rdata[220]", "mem_rdata[221]", "mem_rdata[222]", "mem_rdata[223]", "mem_rdata[234]", "mem_rdata[235]", "mem_rdata[236]", "mem_rdata[237]", "mem_rdata[238]", "mem_rdata[239]", "mem_rdata[250]", "mem_rdata[251]", "mem_rdata[252]", "mem_rdata[253]", "mem_rdata[254]", "mem_rdata[255]"]
reason = "the frame buffer holds each sample in a 16-bit container with the value in bits 9:0, so bits 15:10 of each container carry nothing"

# coverage
[[coverage.exclude]]
module = "luma_compressor"
text = ["sum[c] = height[c] > 0", "carry[c] = height[c] > 1"]
reason = "column heights follow from the PRESENT parameter alone and every instance ends each column with at least two rows, so the arms for shorter columns are taken by no input"
