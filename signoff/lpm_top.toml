include = "signoff/lpm_top.limits.toml"
design = "designs/lpm_top.json"

[files]
synth = "build/lpm_top/1_synth.v"
def = "build/lpm_top/6_final.def"
gds = "build/lpm_top/6_final.gds"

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
lef = "build/lpm_pipe/views/lpm_pipe.lef"
gds = "build/lpm_pipe/6_final.gds"
lib = { slow = "build/lpm_pipe/views/lpm_pipe_slow.lib", typical = "build/lpm_pipe/views/lpm_pipe_typical.lib", fast = "build/lpm_pipe/views/lpm_pipe_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lpm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lpm_top/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

[[allow]]
what = "unread_input"
names = ["c0_req_hash", "c1_req_hash", "c2_req_hash", "c3_req_hash", "c0_req_addr[63:32]", "c1_req_addr[63:32]", "c2_req_addr[63:32]", "c3_req_addr[63:32]"]
reason = "the flow hash is read only by the final revision's member select; address bits 63 to 32 are read by neither family"
