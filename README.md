# Alderamin-LPM

Alderamin-LPM is the DPU's tenant route lookup engine: longest-prefix match
for IPv4 and IPv6 routes of 256 tenants, one lookup pipe for each of the four
packet-processing clusters, and an update engine that takes route commands
over AXI4-Lite and broadcasts row writes to every pipe. It is built in ASAP7
at 1.0 GHz as four hardened `lpm_pipe` partitions in a row, placed by the top
`lpm_top`.

![lpm_top placed](doc/lpm_top.png)

The partition `lpm_pipe` is signed off: a whole `signoff run
signoff/lpm_pipe.toml` gave SIGNOFF PASS (its figures are recorded in
`runs/signoff.csv`). The top `lpm_top` is routed to GDS with the routed
partition's views, but its whole sign-off run has not been made yet, so the
block as a whole is **not signed off**. Open items stand in `signoff/pending`:
the partition's scan chains are 721 flip-flops long against the plan's 600, and
the top's bench catches 23 of 30 drawn mutants against a bar of 26.

## Targets and results

Figures from the partition's sign-off run (`signoff run signoff/lpm_pipe.toml
--record`, RTL of commit 5cf09d2) and from the bench; the top's figures are
from its layout flow only.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | partition setup slack +51.6 ps | partition sign-off |
| hold, SS and FF | 8 ps uncertainty | partition hold slack +10.2 ps | partition sign-off |
| throughput | 4 lookups per cycle (goal at least 3.99) | 4.000 | bench `workload` |
| latency | at most 10 cycles | 8 cycles | bench `workload` |
| lookups lost per row written | 1 per pipe, 4 per engine | 4.004 | bench `updates` |
| static IR drop, partition | at most 2.0% | 0.48% | partition sign-off |
| SLVT share | at most 32% of cells | 0.3% partition, 3.1% top | synthesis |
| partition starting utilization | 50% | 49.4% | `scripts/check_floorplan` |
| partition outline | 50% start, height from the tallest column | 77.92 x 174.96 um | floorplan |
| die | near 2:1, channels at most 12 um | 383.1 x 200.3 um (1.91:1), 6 um channels | top floorplan |
| cells | about 23,000 per partition (estimate) | 10,987 per partition, 17,627 of the top's own | synthesis |
| coverage | 90% of lines and branches | 99.4% / 98.8% (partition), 99.7% / 97.8% (top) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 / 19 (partition), 23 / 18 (top, open) | sign-off mutants |
| scan chains | at most about 600 flip-flops | 721 (partition, open) | `scripts/check_floorplan` |

## Building

The test command, which CI runs through `.ci/run`:

    make ci

`make` rebuilds both levels from the RTL; `make signoff` rebuilds every
level to GDS and runs the sign-off command and the project's own checks.
`make model` runs the Murphi models of the update protocol (outside CI).
Results go to `build/`, which may be a link to a cache folder.

The project needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD and
KLayout for pictures and the GDS merge, Verilator, Python 3 with pytest, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers and the shared package, `pipe/` the partition, `top/` the top, `models/` behavioural models of the macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, its vector generator and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one per stage |
| `tools/` | the make include, synthesis script and notes on the tools |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
