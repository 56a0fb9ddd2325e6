# member-select rehearsal: the final revision's routed partition changed in metal only (build/eco1)
include = "signoff/lpm_pipe.limits.toml"
design = "designs/lpm_pipe_eco1.json"

[files]
synth = "build/eco1/lpm_pipe/1_synth.v"
def = "build/eco1/lpm_pipe/6_final.def"
gds = "build/eco1/lpm_pipe/6_final.gds"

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

# The change is metal only: every cell of the final partition stays where it was, and the patch uses spares.
# Its nets are routed on M1 to M4 with every other wire held. Four of them lose a short hop on M5, which
# changes M5 and V4 by the removal alone, so the layers from V5 up keep the final partition's shapes.
[frozen]
start = "build/final/lpm_pipe/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a late change to the member select must reach the final partition through its spare cells and the masks of M1 to M5 and V1 to V4 alone"

# the final revision's own goals, which the limits state only for the top
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.99
