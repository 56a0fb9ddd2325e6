# low-power revision of the final revision: its RTL with the SRAM clock gates in build/lp/src, laid out again
# in its floorplan
include = "signoff/lpm_pipe_lp.limits.toml"
design = "designs/lpm_pipe_lp.json"

[files]
synth = "build/lp/lpm_pipe/1_synth.v"
def = "build/lp/lpm_pipe/6_final.def"
gds = "build/lp/lpm_pipe/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# the bench runs the whole top, whose command buffer is the one macro outside the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lpm_pipe/lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_pipe/lp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lpm_pipe/lp/capture.sdc"]

# Port budgets of the partition: the cluster ports keep 550 ps outside, and the
# update bus and read-back ports take the top's measured share of their cycle
# with margin (specification, Low-power revision). The first entry that matches
# a port binds it, so the named entries stand ahead of "*".
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rbk_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode has no reset synchronizer to bypass inside the partition"

# The low-power revision starts from the final revision's floorplan and keeps its outline, pins and pin order.
[frozen]
start = "build/final/lpm_pipe/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power revision drops into the chip in place of the final revision, with its outline, partition placements and every pin"

# the final revision's own goals, which the limits state only for the top
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.99
