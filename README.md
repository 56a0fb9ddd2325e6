# Alderamin-LPM

Alderamin-LPM is the DPU's tenant route lookup engine: longest-prefix match
for IPv4 and IPv6 routes of 256 tenants, one lookup pipe for each of the four
packet-processing clusters, and an update engine that takes route commands
over AXI4-Lite and broadcasts row writes to every pipe. It is built in ASAP7
at 1.0 GHz as four hardened `lpm_pipe` partitions in a row, placed by the top
`lpm_top`. It ships in two revisions with the same outline, partition places
and pins: the base, and the final revision, which adds ECMP (a route may name
one of 16 next-hop groups, and the request's flow hash picks the member).

![lpm_top routed](doc/lpm_top.png)

The top, routed: the west column with the AXI4-Lite slave, command buffer,
shadows and update engine, the four partitions with 6 um channels, and the
update bus in the south strip. The partition is shown in `doc/lpm_pipe.png`.
Both pictures are made by `make doc-pictures` from the final DEFs.

## Status

Release 1.0 is the commit tagged `v1.0`. It is **not signed off**: the
two partitions give SIGNOFF PASS, and the two tops stop on one open item each,
a `tool:` row of the pending list. The figures below come from one `make
signoff` from a clean checkout with an empty build folder (commit
5327a38, record `runs/r13_release.rst`), which built both revisions and
signed off all four levels.

| level | revision | verdict |
|---|---|---|
| `lpm_pipe` | base | SIGNOFF PASS |
| `lpm_top` | base | SIGNOFF OPEN, mutants 25 of 30 (bar 26), pending `tool:` row |
| `lpm_pipe` | final | SIGNOFF PASS |
| `lpm_top` | final | SIGNOFF OPEN, mutants 25 of 30 (bar 26), pending `tool:` row |

The project's own checks (`make checks`, 15 steps on both revisions and the
identity check between them) all passed in the same run.

The open item is the same at both tops. The top's mutant draw holds a mutant of
the short table's length compare that is equivalent (the compare is
`length > 3`, which reads bits 3 and 2, and the mutant inverts bit 0). The
sign-off command's prover proved it in five runs of the first pass, and the top
then reached 26 of 30. In every run since, the release run included, its proof
step wrote an empty log, printing nothing at all, not even the command line
that each of its other proof steps prints first, so the mutant counts as a
survivor. The row stands in `signoff/pending` as a fault of the command, with
those log lines. What stands in for the proof is our own reading: the
compare's argument above, and for the other four survivors the state argument
in the verification document, by which none changes a port in any cycle. A
port-by-port comparison of each mutated netlist with the RTL under every bench
run found no difference; it was run by hand, is not kept in the repository and
is not a proof.

### RTL freeze

The base RTL was frozen at commit aca641d. One change was made after it: the
top's scan ports grew from 28 to 32 bits (commit b843e78), so that the top's
`clk` flip-flops sit on seven chains of at most 643 instead of three of 1,500,
because the longest chain sets the tester's shift time. The final revision
keeps these pins. The final revision's RTL and bench are patches in `eco/`,
which make applies to a copy under `build/final/src`, so the base's RTL,
scripts and databases rebuild unchanged.

## Targets and results

Sign-off figures are from the release run (commit 5327a38); flat timing is
`scripts/flat_timing` on the final netlists of the same run. Figures through the
SRAMs rest on their typical-only views and are estimates.

| target | specification | base | final |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +51.6 ps (partition), +72.1 ps (top), +58.3 ps flat | +36.7 ps (partition), +68.9 ps (top), +33.3 ps flat |
| hold, SS and FF | 8 ps uncertainty | +10.2 ps (partition), +7.8 ps (top), +8.6 ps flat | +4.8 ps (partition), +7.2 ps (top), +5.8 ps flat |
| partition clock against the top's | within 30 ps | 21.6 ps early (SS), 17.2 ps late (FF) | 20.6 ps early (SS), 16.4 ps early (FF) |
| throughput | 4 lookups per cycle (goal at least 3.99) | 4.000 | 4.000 |
| latency | at most 10 cycles | 8 | 10 |
| lookups lost per row written | 1 per pipe, 4 per engine | 4.002 | 4.008 |
| static IR drop | 2.0% per rail in a partition, 1.0% at the top | partition 0.49% VDD, 0.43% VSS; top 0.52%, 0.51% | partition 0.66%, 0.59%; top 0.52%, 0.51% |
| power (no target) | workload at TT | 176.4 mW in all, 40.2 mW a partition | 179.3 mW in all, 40.9 mW a partition |
| SLVT share | at most 32% of cells | 3.0% partition, 3.5% top | 3.6% partition, 4.0% top |
| top M7 use | at most two thirds of the tracks, a third kept free | 614 of 5,986 tracks | 565 of 5,986 tracks |
| partition starting utilization | 50% base, about 54% final | 49.4% | 55.5% |
| outline | near 2:1, channels at most 12 um; goals 13,640 and 76,750 um2 | die 383.08 x 200.34 um (1.91:1), 76,745 um2; partition 77.92 x 174.96 um, 13,633 um2; channels 6.03 to 6.08 um | identical, by `scripts/check_identity` |
| scan chains | at most 850 flip-flops, top no longer than partition | 721 (partition), 643 (top) | 822 (partition), 644 (top) |
| cells | about 23,000 per partition (estimate) | 10,987 per partition, 17,680 of the top's own | 12,379 per partition, 17,859 of the top's own |
| coverage | 90% of lines and branches | 99.4% / 98.8% (partition), 99.7% / 97.8% (top) | 99.5% / 99.0% (partition), 99.7% / 97.9% (top) |
| mutants | 26 of 30, 14 of 20 in control | 27 / 19 (partition); 25 / 18 (top), open | 29 / 19 (partition); 25 / 18 (top), open |

## Building

The test command, which CI runs through `.ci/run`:

    make ci

`make` rebuilds both levels of both revisions from the RTL to GDS, with the
top's LEF and Liberty. `make signoff` builds both revisions, signs off the
base and the final revision side by side (each partition before its top),
and runs the project's own checks (`make checks`: the floorplan check on
every final DEF, scan shift through every chain, the four-state simulation
on the RTL and the netlists, flat timing, and `scripts/check_identity`
between the revisions); it prints every verdict and fails at the end if any
step failed. `make handoff` then writes both revisions' deliverables (see
the integration notes).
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
| `eco/` | the final revision's RTL and bench, as patches on the base |
| `model/` | the reference model, its vector generator and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one per stage |
| `tools/` | the make include, synthesis script and notes on the tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
