# Alderamin-LPM

Alderamin-LPM is the DPU's tenant route lookup engine: longest-prefix match
for IPv4 and IPv6 routes of 256 tenants, one lookup pipe for each of the four
packet-processing clusters, and an update engine that takes route commands
over AXI4-Lite and broadcasts row writes to every pipe. It is built in ASAP7
at 1.0 GHz as four hardened `lpm_pipe` partitions in a row, placed by the top
`lpm_top`.

![lpm_top routed](doc/lpm_top.png)

The top, routed: the west column with the AXI4-Lite slave, command buffer,
shadows and update engine, the four partitions with 6 um channels, and the
update bus in the south strip. The partition is shown in `doc/lpm_pipe.png`.
Both pictures are made by `make doc-pictures` from the final DEFs.

## Status

The partition `lpm_pipe` is signed off: the first `make signoff` from a
clean checkout (commit cf20f79, record `runs/r11_release_signoff.rst`) gave
SIGNOFF PASS for it, with every figure within 2% of `runs/signoff.csv`. The
top `lpm_top` is **not signed off**, and so neither is the block as a whole.
In the same run the top passed 29 checks, its routing, DRC, LVS by trace,
timing in every mode at both corners, IR, bench, coverage and record among
them, and failed on mutants alone: 25 of 30 caught against a bar of 26. A
mutant of the short table that the command's prover had proved equivalent in
five runs was left undecided in that run and four others, and so counted as a
survivor. The project's own checks (`make checks`) passed in the same clone,
flat timing across the hierarchy included.

Three rows stand in `signoff/pending`. The top's mutant count is one. The
other two come from the project's own floorplan check: the scan chains are
longer than the plan's 600 flip-flops (721 in the partition, 1,500 at the
top), because each level has more flip-flops than the plan estimated and the
28 scan pins, which the final revision keeps, fix the number of chains.

### RTL freeze

The RTL is frozen at commit aca641d, the last commit that changed `rtl/`.
From here on an RTL change needs a reason from a report, a review or a
failing test, and CI runs coverage and mutants on every landing.

## Targets and results

Sign-off figures come from the whole runs recorded in `runs/signoff.csv`
(partition at commit 9203364; top at cf20f79), which the release run of
`make signoff` at cf20f79 repeated within 2%. Flat timing is
`scripts/flat_timing` on the final netlists of that run.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +51.6 ps (partition), +100.0 ps (top), +63.7 ps flat | sign-off; flat timing |
| hold, SS and FF | 8 ps uncertainty | hold slack +10.2 ps (partition), +4.2 ps (top), +5.0 ps flat | sign-off; flat timing |
| partition clock against the top's | within 30 ps | 21.4 ps early at SS, 9.6 ps late at FF | flat timing |
| throughput | 4 lookups per cycle (goal at least 3.99) | 4.000 | bench `workload` |
| latency | at most 10 cycles | 8 cycles | bench `workload` |
| lookups lost per row written | 1 per pipe, 4 per engine | 4.004 | bench `updates` |
| static IR drop | 2.0% per rail in a partition, 1.0% at the top | partition 0.48% VDD, 0.43% VSS; top 0.52% VDD, 0.51% VSS | sign-off |
| power | no target | 40.3 mW a partition, 176.7 mW in all | sign-off, workload at TT |
| SLVT share | at most 32% of cells | 3.0% partition, 6.5% top | `scripts/check_floorplan` on the final DEFs |
| top M7 use | at most two thirds of the tracks | 553 of 5,986 tracks (9.2%), 2,010 kept free | `scripts/check_floorplan` |
| partition starting utilization | 50% | 49.4% | `scripts/check_floorplan` |
| partition outline | 50% start, height from the tallest column | 77.92 x 174.96 um | floorplan |
| die | near 2:1, channels at most 12 um | 383.08 x 200.34 um (1.91:1), channels 6.03 to 6.08 um | `scripts/check_floorplan` |
| cells | about 23,000 per partition (estimate) | 10,987 per partition, 17,627 of the top's own | synthesis |
| coverage | 90% of lines and branches | 99.4% / 98.8% (partition), 99.7% / 97.8% (top) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 / 19 (partition); top 25 / 18 in the release run, pending (26 / 18 where the prover settles mutant 26) | sign-off mutants |
| scan chains | at most about 600 flip-flops | 721 (partition), 1,500 (top), both pending | `scripts/check_floorplan`; `scripts/scan_shift` shifts every chain |

The SRAMs' timing and power views are typical only, so figures through them
are estimates, as the sign-off reports note.

## Building

The test command, which CI runs through `.ci/run`:

    make ci

`make` rebuilds both levels from the RTL to GDS; `make signoff` rebuilds
every level to GDS, runs the sign-off command on the partition and then on
the top, and runs the project's own checks (`make checks`: the floorplan
check on both final DEFs, scan shift through every chain of both levels,
the four-state simulation on the RTL and the netlists, and flat timing).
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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
