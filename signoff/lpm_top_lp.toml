# low-power revision of the final revision: its RTL with the SRAM clock gates in build/lp/src, laid out again
# in its floorplan
include = "signoff/lpm_top_lp.limits.toml"
design = "designs/lpm_top_lp.json"
# In every mode the two clocks come from the chip with their common edges aligned (axi_clk is clk divided
# by two in functional mode, and both run at 10 ns in the scan modes).
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/lp/lpm_top/1_synth.v"
def = "build/lp/lpm_top/6_final.def"
gds = "build/lp/lpm_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lpm_pipe"
lef = "build/lp/lpm_pipe/views/lpm_pipe.lef"
gds = "build/lp/lpm_pipe/6_final.gds"
lib = { slow = "build/lp/lpm_pipe/views/lpm_pipe_slow.lib", typical = "build/lp/lpm_pipe/views/lpm_pipe_typical.lib", fast = "build/lp/lpm_pipe/views/lpm_pipe_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lpm_top/lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top/lp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lpm_top/lp/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

[[allow]]
what = "unread_input"
names = ["c*_req_addr[32]", "c*_req_addr[33]", "c*_req_addr[34]", "c*_req_addr[35]", "c*_req_addr[36]", "c*_req_addr[37]", "c*_req_addr[38]", "c*_req_addr[39]", "c*_req_addr[40]", "c*_req_addr[41]", "c*_req_addr[42]", "c*_req_addr[43]", "c*_req_addr[44]", "c*_req_addr[45]", "c*_req_addr[46]", "c*_req_addr[47]", "c*_req_addr[48]", "c*_req_addr[49]", "c*_req_addr[50]", "c*_req_addr[51]", "c*_req_addr[52]", "c*_req_addr[53]", "c*_req_addr[54]", "c*_req_addr[55]", "c*_req_addr[56]", "c*_req_addr[57]", "c*_req_addr[58]", "c*_req_addr[59]", "c*_req_addr[60]", "c*_req_addr[61]", "c*_req_addr[62]", "c*_req_addr[63]"]
reason = "address bits 63 to 32 are read by neither family; the partitions take bits 31 to 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR, so the low bit of each response is 0"

# The low-power revision starts from the final revision's floorplan and keeps its outline, pins and pin order.
[frozen]
start = "build/final/lpm_top/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power revision drops into the chip in place of the final revision, with its outline, partition placements and every pin"
