# final revision (ECMP): the patched RTL in build/final/src, laid out from the base's floorplan
include = "signoff/lpm_pipe.limits.toml"
design = "designs/lpm_pipe_final.json"

[files]
synth = "build/final/lpm_pipe/1_synth.v"
def = "build/final/lpm_pipe/6_final.def"
gds = "build/final/lpm_pipe/6_final.gds"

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
sdc = ["constraints/lpm_pipe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_pipe/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lpm_pipe/capture.sdc"]

# Port budgets of the partition, derived in the specification's budget table:
# the cluster ports keep 550 ps outside, the update bus and read-back ports
# face the top's stage register under the partition's south edge. The first
# entry that matches a port binds it, so the cluster entries stand ahead of "*".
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

# The final revision starts from the base's floorplan and keeps its outline, pins and pin order.
[frozen]
start = "build/lpm_pipe/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final RTL drop keeps the base revision's outline, partition placements and every pin"

# the final revision's own goals, which the limits state only for the top
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.99
