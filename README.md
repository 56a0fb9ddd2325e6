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

Release 1.1 is commit 5a2f766. It is **not signed off**: the two partitions
give SIGNOFF PASS, and the two tops stop on one open item each, a `tool:` row
of the pending list. The verdicts and figures below come from one `make
signoff` on a fresh clone of 5a2f766 with an empty build folder (record
`runs/r15_release.rst`), which gave the same verdicts as the `signoff run
--record` of each configuration that wrote `runs/signoff.csv`.

| level | revision | verdict |
|---|---|---|
| `lpm_pipe` | base | SIGNOFF PASS |
| `lpm_top` | base | SIGNOFF OPEN, mutants 25 of 30 (bar 26), pending `tool:` row |
| `lpm_pipe` | final | SIGNOFF PASS |
| `lpm_top` | final | SIGNOFF OPEN, mutants 25 of 30 (bar 26), pending `tool:` row |

The open item is the same at both tops. The top's mutant draw holds a mutant of
the short table's length compare that is equivalent (the compare is
`length > 3`, which reads bits 3 and 2, and the mutant inverts bit 0). The
sign-off command gives each survivor a second proof step under a CPU limit of
20 s, and on the whole top this mutant's step reaches the limit and is ended by
it, so the mutant counts as a survivor. The same step run by hand without the
limit proved it equivalent after 31 s of CPU (38 s in the final top), and the
command's `patience` setting does not raise the limit
(`runs/r14_top_mutant_proofs.rst`). In its place `make checks` proves
`lpm_short_table` with this mutation equal to the original module with the
machine's equivalence tool, on both revisions (`tools/mutant_proof.sh`). The
other four survivors change no port by the state arguments in the verification
document, which are not proved.

### Releases

| release | commit | record | outcome |
|---|---|---|---|
| 1.0 | a63d81d | `runs/r13_release.rst`, a clean run of 5327a38 | partitions PASS, tops OPEN on the `tool:` row; not reproduced by a clean `make signoff` of a63d81d, see below |
| 1.1 | 5a2f766 | `runs/r15_release.rst`, a clean run of 5a2f766 | partitions PASS, tops OPEN on the `tool:` row; own checks 17 of 17; `--release` PASS at the partitions and FAIL at the tops on the same row; `make handoff` 59 files a revision |

Release 1.0 is commit a63d81d. Its README gave the verdicts of a clean run of
an earlier commit, 5327a38. One `make signoff` on a fresh clone of a63d81d
with an empty build folder gave this instead:

    pass  signoff-pipe         SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  signoff-top          SIGNOFF OPEN lpm_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    FAIL  signoff-pipe-final
    FAIL  signoff-top-final    SIGNOFF FAIL lpm_top_final (not signed off): 28 passed; failed: levels, record; open: mutants; not applicable: antenna, rebuilt, faults
    pass  checks               checks: 15 passed, 0 failed

The two sign-off chains reached the base partition's stage rules at the same
time, one make removed the other's scratch file, and the final partition was
never signed off, so the final top failed `levels` and `record`. Its pending
rows also put the mutant's empty proof log down to a step that never ran,
which was wrong (see the correction under the record).

### RTL freeze

The base RTL was frozen at commit aca641d. One change was made after it: the
top's scan ports grew from 28 to 32 bits (commit b843e78), so that the top's
`clk` flip-flops sit on seven chains of at most 643 instead of three of 1,500,
because the longest chain sets the tester's shift time. The final revision
keeps these pins. The final revision's RTL and bench are patches in `eco/`,
which make applies to a copy under `build/final/src`, so the base's RTL,
scripts and databases rebuild unchanged.

The constraints changed after the freeze for one reason: every mode held
`scan_en` constant, so its tree was timed in no mode. The shift mode now
leaves it free, and each level's flow puts a driver and hold buffers at the
pin ahead of the tree, so both revisions were laid out again. Outline, pins
and partition places are unchanged.

## Targets and results

Sign-off figures are from the release 1.1 run; flat timing is
`scripts/flat_timing` on the same final netlists, and the scan-enable figures
are `flow/scan_enable.tcl` on each routed level (part of `make handoff`).
Figures through the SRAMs rest on their typical-only views and are estimates.

| target | specification | base | final |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +69.1 ps (partition), +104.2 ps (top), +100.8 ps flat | +36.4 ps (partition), +104.7 ps (top), +87.1 ps flat |
| hold, SS and FF | 8 ps uncertainty | +5.4 ps (partition), +11.8 ps (top), +5.9 ps flat | +6.4 ps (partition), +8.9 ps (top), +8.2 ps flat |
| scan enable in shift | timed into every SE pin at 10 ns | partition setup +5,026 ps, hold +168.4 / +68.0 ps (SS / FF), slew 267.0 ps; top +3,968 ps, +158.7 / +52.0 ps, 163.1 ps; flat hold +159.4 / +56.6 ps | partition +5,156 ps, +118.3 / +40.5 ps, 255.8 ps; top +4,155 ps, +154.1 / +63.4 ps, 156.3 ps; flat hold +147.5 / +67.6 ps |
| partition clock against the top's | within 30 ps | 24.8 ps late (SS), 24.4 ps late (FF) | 20.2 ps early (SS), 15.2 ps late (FF) |
| throughput | 4 lookups per cycle (goal at least 3.99) | 4.000 | 4.000 |
| latency | at most 10 cycles | 8 | 10 |
| lookups lost per row written | 1 per pipe, 4 per engine | 4.002 | 4.008 |
| static IR drop | 2.0% per rail in a partition, 1.0% at the top | partition 0.46% VDD, 0.42% VSS; top 0.52%, 0.51% | partition 0.58%, 0.48%; top 0.52%, 0.51% |
| power (no target) | workload at TT | 176.4 mW in all, 40.2 mW a partition | 179.3 mW in all, 40.9 mW a partition |
| SLVT share | at most 32% of cells | 3.3% partition, 4.0% top | 3.8% partition, 4.9% top |
| top M7 use | at most two thirds of the tracks, a third kept free | 580 of 5,986 tracks | 561 of 5,986 tracks |
| partition starting utilization | 50% base, about 54% final | 49.4% | 55.5% |
| outline | near 2:1, channels at most 12 um; goals 13,640 and 76,750 um2 | die 383.08 x 200.34 um (1.91:1), 76,745 um2; partition 77.92 x 174.96 um, 13,633 um2; channels 6.03 to 6.08 um | identical, by `scripts/check_identity` |
| scan chains | at most 850 flip-flops, top no longer than partition | 721 (partition), 643 (top) | 822 (partition), 644 (top) |
| cells | about 23,000 per partition (estimate) | 10,987 per partition, 17,680 of the top's own | 12,379 per partition, 17,859 of the top's own |
| coverage | 90% of lines and branches | 99.4% / 98.8% (partition), 99.7% / 97.8% (top) | 99.5% / 99.0% (partition), 99.7% / 97.9% (top) |
| mutants | 26 of 30, 14 of 20 in control | 27 / 19 (partition); 25 / 18 (top), open | 29 / 18 (partition, 19 in the record run); 25 / 18 (top), open |

## Building

The test command, which CI runs through `.ci/run`:

    make ci

`make` rebuilds both levels of both revisions from the RTL to GDS, with the
top's LEF and Liberty. `make signoff` builds both revisions, signs off the
base and the final revision side by side (each partition before its top),
and runs the project's own checks (`make checks`: the floorplan check on
every final DEF, scan shift through every chain, the four-state simulation
on the RTL and the netlists, flat timing, the proof of the short table's
equivalent mutant, and `scripts/check_identity` between the revisions); it
prints every verdict, each build as a step of its own, and fails at the end
if any step failed. `make handoff` then writes both revisions' deliverables (see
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
