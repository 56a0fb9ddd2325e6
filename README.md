# Alderamin-LPM

Alderamin-LPM is the DPU's tenant route lookup engine: longest-prefix match
for IPv4 and IPv6 routes of 256 tenants, one lookup pipe for each of the four
packet-processing clusters, and an update engine that takes route commands
over AXI4-Lite and broadcasts row writes to every pipe. It is built in ASAP7
at 1.0 GHz as four hardened `lpm_pipe` partitions in a row, placed by the top
`lpm_top`. It ships in three revisions with the same outline, partition places
and pins: the base, the final revision, which adds ECMP (a route may name one
of 16 next-hop groups, and the request's flow hash picks the member), and a
1.1 GHz speed grade of the final revision. A two-row derivative of the final
revision places the same hardened partition in two rows of two under a top of
its own outline, for a chip whose clusters sit north and south of the engine.

![lpm_top routed](doc/lpm_top.png)

The top, routed: the west column with the AXI4-Lite slave, command buffer,
shadows and update engine, the four partitions with 6 um channels, and the
update bus in the south strip. The partition is shown in `doc/lpm_pipe.png`.
These pictures and those of the spares, the rehearsal, the speed grade and the
derivative below are made by `make doc-pictures` from the final DEFs.

## Status

Release 1.4 is commit 944c222. It adds the two-row derivative of the final revision (configuration
`lpm_top_2x2`): the final revision's RTL and its signed-off partition as it
stands, with a top floorplan of two rows of two, the south row mirrored. It
misses one target. The channel between the two rows is 18.9 um against the
12 um asked for, because the update bus, whose stages the interface ties to the
pipe order, cannot cross from the west pair of partitions to the east pair in
less (record `runs/r22_two_row.rst`). It is **not signed off** at the tops.
The verdicts below come from `signoff run --record` of each configuration
(records `runs/r16_spares_eco.rst`, `runs/r18_eco_held_nets.rst`,
`runs/r20_speed_grade.rst` and `runs/r22_two_row.rst`), which wrote
`runs/signoff.csv`; a top's figures are recorded only after its partition's
run has passed (`make record`). One `make signoff` on a fresh clone of 944c222
with an empty build folder gave these verdicts, the base top OPEN on its
`tool:` row, with `record` passing at every level and the own checks 33 of 33
(record `runs/r23_release.rst`). In the `--release` runs in that clone the four
partitions passed and the five tops failed on the mutant row alone, 25 of 30
against a bar of 26, which `--release` does not let a pending row hold open.

After release 1.4 the top's AXI slave and command buffer changed in every
revision (see RTL freeze), and the top's ECO stage now also mends hold with
`test_mode` at 1, so every top was laid out again and signed off again with
`--record` in the working build, after its partition's run had passed (records
`runs/r25_axi_reset.rst` and, the latest, `runs/r26_status_busy.rst`). The
verdicts and figures below are those of r26; the own checks passed 47 of 47 in
that build. No clean `make signoff` has been made of the changed tops.

| configuration | level | revision | verdict |
|---|---|---|---|
| `lpm_pipe` | partition | base | SIGNOFF PASS |
| `lpm_top` | top | base | SIGNOFF OPEN, mutants 25 of 30 (bar 26), pending `tool:` row: the prover ran out of time on the equivalent mutant (see below); SIGNOFF PASS with 26 of 30 in runs where it decides it |
| `lpm_pipe_final` | partition | final | SIGNOFF PASS |
| `lpm_top_final` | top | final | SIGNOFF OPEN, mutants 25 of 30 (bar 26), pending `tool:` row |
| `lpm_pipe_fast` | partition | speed grade | SIGNOFF PASS at 909 ps, with `frozen` (pins, pin order, outline of the final partition) |
| `lpm_top_fast` | top | speed grade | SIGNOFF OPEN, mutants 25 of 30 (bar 26), pending `tool:` row |
| `lpm_pipe_eco1` | partition | rehearsal | SIGNOFF PASS, with `frozen` (base layers, pins, pin order, outline, V5 and every layer above), `equiv` and `rtl` against the changed RTL |
| `lpm_top_eco1` | top | rehearsal | SIGNOFF OPEN, mutants 25 of 30 (bar 26), pending `tool:` row |
| `lpm_top_2x2` | top | two-row derivative | SIGNOFF OPEN, mutants 25 of 30 (bar 26), pending `tool:` row; the partition is `lpm_pipe_final`'s; own floorplan check open on the channel between the rows |
| `lpm_pipe_lp` | partition | low-power | SIGNOFF PASS at 25.7 mW (goal 37.0 mW), record run of `runs/r26_status_busy.rst`, working build |
| `lpm_top_lp` | top | low-power | SIGNOFF OPEN at 118.4 mW (goal 162.0 mW), mutants 25 of 30 (bar 26), pending `tool:` row; record run of `runs/r26_status_busy.rst`, working build |

The low-power revision's rows come from its record runs in the working build
(`runs/r26_status_busy.rst`), not yet from a clean `make signoff`. Release 1.5, which adds it, has not
been made.

The open item is the same at every top. The top's mutant draw holds a mutant
of the short table's length compare that is equivalent (the compare is
`length > 3`, which reads bits 3 and 2, and the mutant inverts bit 0). The
sign-off command gives each survivor a second proof step under a CPU limit of
20 s. On the whole top this mutant's step often reaches the limit, so the
mutant counts as a survivor. The same step run by hand without the limit
proved it equivalent after 31 s of CPU (38 s in the final top), and the
command's `patience` setting does not raise the limit
(`runs/r14_top_mutant_proofs.rst`). In the base top's record run of release
1.2 the step finished in time, so that top gave 26 of 30 and SIGNOFF PASS with
the row unused. The final, speed-grade, rehearsal and derivative tops did not. In its
place `make checks` proves `lpm_short_table` with this mutation equal to the
original module with the machine's equivalence tool, on both RTL revisions
(`tools/mutant_proof.sh`). The other four survivors change no port by the
state arguments in the verification document, which are not proved.

### Speed grade

![speed grade top](doc/lpm_top_fast.png)

The speed grade's top, routed (the partition is in `doc/lpm_pipe_fast.png`).
It keeps every place and pin of the final revision. Synthesis maps both levels
again at 909 ps, and the grade's own flow settings (`flow/grade_fast.tcl`) let
repair resize the scan flip-flops and take them in LVT and SLVT, make the clock
gates LVT, keep 20 ps of setup margin on global routes and mend hold to 8 ps on
the routed levels. The first layout, with the final revision's settings,
missed by 4.8 ps on the reset into clock-gate enables, whose clock pins sit
about 130 ps up the tree; the plan, budgets and review are in the
specification (Speed grade) and the design review (V1 to V11), the closure in
`runs/r20_speed_grade.rst`. Its figures are in the targets table below.

### Two-row derivative

![two-row derivative top](doc/lpm_top_2x2.png)

The derivative's top, routed: the west column with the command buffer and a
shadow at its north end, the other shadow at its south end and the engine
between them, pipes 0 and 1 in the north row, pipes 2 and 3 mirrored in the
south row, and the update bus in the 18.9 um channel between the rows, where
all four partitions' update, read-back, clock, reset and scan pins face it.
The cluster pins of pipes 2 and 3 are on the south edge. `make derivative`
builds only the top; `make checks` shows that every partition view it read is
the final revision's file. The plan, the pin plan for the chip, the mirrored
partition, the bus channel's count and the budgets are in the specification
(Two-row derivative), the review in the design review (W1 to W8).

### Low-power revision

![low-power partition](doc/lpm_pipe_lp.png)

The low-power partition with its clock gates highlighted, beside the eight
SRAMs (the top is in `doc/lpm_top_lp.png`). The final revision's SRAMs drew
their Liberty clock power on every edge, enabled or not, 21.5 mW of the
partition's 41.1 mW. A clock gate ahead of each macro, enabled by its chip
enable and with `scan_en` as test enable, brings the partition to 25.7 mW and
the top to 118.4 mW, with the final revision's function, latency, outline,
places and pins (`eco/lp_rtl.patch`, `make lp`). The partition's update-bus and
read-back budgets are 420 and 640 ps outside, from the top's measured share,
its clock gates are LVT, and its abstract states `SYMMETRY X`; the top keeps
the final revision's RVT clock gates and its abstract states no symmetry, which
`scripts/check_identity` checks. The breakdown,
plan and budgets are in the specification (Low-power revision), the review in
the design review (L1 to L10).

| power (mW) | final | low-power |
|---|---|---|
| partition SRAMs by Liberty | 22.64 | 7.39 |
| partition SRAMs, fixed share | 13.00 | 13.00 |
| partition clock tree and gates | 1.64 | 1.45 |
| partition other cells | 3.82 | 3.80 |
| partition | 41.11 | 25.64 |
| top, four partitions | 164.42 | 102.55 |
| top, its own | 15.76 | 15.78 |
| top | 180.18 | 118.33 |

The breakdown is that of the record runs of `runs/r24_low_power.rst`
(`scripts/power_breakdown`). In the record runs of `runs/r26_status_busy.rst`
the partitions draw 41.10 and 25.67 mW, and the tops 180.24 and 118.39 mW.

### Spare cells and the rehearsal

![spares of the final partition](doc/lpm_pipe_spares.png)

The final partition with its spares highlighted: 16 small clusters in the two
logic strips and the dense cluster beside the member select in the right strip.
The plan is in the specification, Spare cells.

| figure | partition | top |
|---|---|---|
| spares | 317 in 16 small clusters and 1 dense | 286 in 14 small clusters and 1 dense |
| share of the level's cells | 2.6% (final), 2.9% (base) | 1.6% |
| area with their 60 and 54 ties | 41.2 um2 | 36.8 um2 |
| starting utilization without, with spares | 55.5%, 56.5% (final); 49.4%, 50.4% (base) | no target |
| placed utilization without, with spares | 73.6%, 74.6% (final); 65.2%, 66.2% (base) | 19.6%, 19.8% (final) |

The rehearsal folds the hash's low byte into its high byte ahead of the
multiply. The ECO stage (`make eco`) made it on the final partition's routed
database in metal only:

| figure | rehearsal |
|---|---|
| spares used | 8 XNOR2 (the hash registers have QN alone): 7 of the dense cluster, 1 of cluster `c05` |
| nets changed by the patch | 27 (16 hash nets, 8 fold outputs, 3 tie nets), 45 loads moved |
| nets whose wires changed | 27, the patch's own (562 in release 1.2) |
| layers changed | M1 to M5, V1 to V4; frozen and unchanged: V5, M6, V6, M7, V7, M8, V8, M9 |
| cells added, removed, moved or resized | 0 (`frozen`, `base_layers` 0 changes) |
| member select, setup at SS into the member registers | +85.3 ps before, +83.7 ps after (the stage's timing) |
| member select, setup at SS from the hash registers | +328.5 ps before, +266.5 ps after |
| partition setup SS / hold SS / hold FF | +69.9 / +21.0 / +10.3 ps (final: +69.9 / +21.0 / +10.2) |
| top setup SS / hold FF, timed through the rehearsal partition's views | +87.0 / +11.0 ps, as the final top |
| flat timing, final top with the rehearsal partition | setup +66.4 ps, hold +11.0 ps (FF), as the final revision |

![the rehearsal's changed nets](doc/lpm_pipe_eco1.png)

The rehearsal's changed nets (yellow) around the dense spare cluster (green).
Left to itself the router changed the wires of 562 nets for this patch. The
ECO stage now holds every other net as fixed wire while it routes the changed
nets on M1 to M4, so only the patch's 27 nets change (record `runs/r18_eco_held_nets.rst`).
Four of them lose a short hop on M5 with the loads that moved, so M5 and V4
change by that removal, and V5 and every layer above stay frozen. The rehearsal
top is the final top's layout byte for byte.
The command refuses a frozen start equal to the final layout, so its `frozen`
judges ports, netlist and clock tree from the final top's netlist, and `make
checks` compares the two DEFs (`check-identity-eco1`). The integration notes
give the steps for the approved mapping.

### Releases

| release | commit | record | outcome |
|---|---|---|---|
| 1.0 | a63d81d | `runs/r13_release.rst`, a clean run of 5327a38 | partitions PASS, tops OPEN on the `tool:` row; not reproduced by a clean `make signoff` of a63d81d, see below |
| 1.1 | 5a2f766 | `runs/r15_release.rst`, a clean run of 5a2f766 | partitions PASS, tops OPEN on the `tool:` row; own checks 17 of 17; `--release` PASS at the partitions and FAIL at the tops on the same row; `make handoff` 59 files a revision |
| 1.2 | cd627fb | `runs/r17_release.rst`, a clean run of cd627fb | partitions and rehearsal partition PASS; base top PASS, final and rehearsal tops OPEN on the `tool:` row; own checks 21 of 21; `--release` PASS at the partitions and FAIL at every top on the same row; `make handoff` 59 files a revision |
| 1.3 | 4c2bf77 | `runs/r21_release.rst`, a clean run of cd289fd, which differs in one recorded figure | four partitions PASS; every top OPEN on the `tool:` row (the grade's top after the renewed figure); own checks 28 of 28; `--release` PASS at the partitions and FAIL at every top on the same row; `make handoff` 59 files for each of three revisions |
| 1.4 | 944c222 | `runs/r23_release.rst`, a clean run of 944c222 | four partitions PASS; all five tops OPEN on the `tool:` row; own checks 33 of 33; `--release` PASS at the four partitions and FAIL at the five tops on the same row; `make handoff` 59 files for each of four view sets |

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

Releases 1.2 to 1.4 change no RTL of either revision: the spares are placed by
the layout flow, the rehearsal's RTL and bench are patches on the final
revision in `eco/`, applied to a copy under `build/eco1/src`, and the speed
grade and the two-row derivative take the final revision's RTL and bench as
they are. After release 1.4 the top's AXI slave and command buffer changed in
every revision: one register takes the write handshake, so that a master reset
inside an edge's setup window cannot leave half a push in the command buffer,
and the response valids are masked by `axi_rst_n` itself, so that they are low
from its fall on. The partition's RTL is unchanged, and every top was laid out
again (record `runs/r25_axi_reset.rst`). Then the STATUS word's busy bit took
the free rows and the slave's clearing term as well as the engine's busy, so
that a read taken after a push's response, or one that reads clearing 1, reads
busy 1; every top was laid out again once more (record
`runs/r26_status_busy.rst`).

The constraints changed after the freeze for one reason: every mode held
`scan_en` constant, so its tree was timed in no mode. The shift mode now
leaves it free, and each level's flow puts a driver and hold buffers at the
pin ahead of the tree, so both revisions were laid out again. Outline, pins
and partition places are unchanged.

## Targets and results

Sign-off figures of the partitions are from the record runs of release 1.2
(`runs/r16_spares_eco.rst`) for the base and final revisions, from those of
`runs/r20_speed_grade.rst` for the speed grade and of `runs/r24_low_power.rst`
for the low-power revision; the derivative's partition figures are the final
revision's. The partitions' record runs of `runs/r26_status_busy.rst` gave the
same figures but for power, which moved by 0.03 mW at most. Those of every top are from the record runs of
`runs/r26_status_busy.rst`, and flat timing and the floorplan check's figures are
`make checks` on the same netlists and DEFs in that working build. Figures through the SRAMs rest on their typical-only views and are estimates. The
rehearsal's figures are in the table above.

| target | specification | base | final | speed grade | two-row derivative | low-power |
|---|---|---|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C; 1.1 GHz for the speed grade | setup slack +59.8 ps (partition), +103.2 ps (top), +88.2 ps flat | +69.9 ps (partition), +99.7 ps (top), +85.3 ps flat | +10.8 ps (partition), +77.2 ps (top), +48.1 ps flat, at 909 ps | +126.7 ps (top), +85.3 ps flat | +16.4 ps (partition), +70.6 ps (top), +69.8 ps flat |
| hold, SS and FF | 8 ps uncertainty, at least +4 ps asked for the grade | +10.7 ps (partition), +7.5 ps (top), +7.5 ps flat | +10.2 ps (partition), +12.0 ps (top), +11.0 ps flat | SS +30.4 / FF +7.4 ps (partition), +30.5 / +9.2 ps (top), +30.7 / +10.3 ps flat | SS +26.5 / FF +9.8 ps (top), +26.7 / +9.8 ps flat | SS +34.6 / FF +10.4 ps (partition), +26.1 / +9.4 ps (top), +27.1 / +10.5 ps flat |
| scan enable in shift | timed into every SE pin at 10 ns | flat: setup +3,858 ps, hold +115.4 / +47.8 ps (SS / FF), slew 251.2 ps at 22,270 SE pins | flat: setup +3,998 ps, hold +144.5 / +63.5 ps, slew 254.9 ps at 24,796 SE pins | flat: setup +3,976 ps, hold +128.8 / +46.2 ps, slew 287.4 ps at 24,796 SE pins | flat: setup +4,336 ps, hold +94.7 / +39.5 ps, slew 254.9 ps at 24,796 SE pins | flat: setup +3,765 ps, hold +137.4 / +54.9 ps, slew 272.9 ps at 24,828 SE pins |
| partition clock against the top's | within 30 ps | 23.9 ps early (SS), 12.6 ps late (FF), flat | 21.9 ps late (SS), 17.8 ps late (FF), flat | 14.1 ps early (SS), 11.8 ps late (FF), flat | 18.8 ps early (SS), 12.5 ps late (FF), flat | 18.1 ps early (SS), 14.2 ps late (FF), flat |
| throughput | 4 lookups per cycle (goal at least 3.99) | 4.000 | 4.000 | 4.000, 4.4 G lookups/s | 4.000 | 4.000 |
| latency | at most 10 cycles | 8 | 10 | 10 | 10 | 10 |
| lookups lost per row written | 1 per pipe, 4 per engine | 4.002, missed: one lookup more for each partial row changed under full load | 4.008, missed as in the base | 4.008, missed | 4.008, missed | 4.008, missed |
| static IR drop | 2.0% per rail in a partition, 1.0% at the top | partition 0.56% VDD, 0.52% VSS; top 0.52%, 0.51% | partition 0.63%, 0.58%; top 0.53%, 0.51% | partition 0.73%, top 0.58% (worst rail), SRAMs at 2.2 and 1.1 mW | top 0.52% VDD, 0.79% VSS (at the command buffer) | partition 0.51%, top 0.52% (worst rail) |
| power (no target) | workload at TT | 176.9 mW in all, 40.3 mW a partition | 180.2 mW in all, 41.1 mW a partition | 197.0 mW in all, 44.9 mW a partition | 180.2 mW in all | 118.4 mW in all, 25.7 mW a partition (goals 162.0 and 37.0) |
| SLVT share | at most 32% of cells | 4.4% partition, 4.3% top | 4.5% partition, 4.1% top | 5.5% partition, 6.4% top | 5.7% top | 3.1% partition, 8.9% top |
| top M7 use | at most two thirds of the tracks, a third kept free | 608 of 5,986 tracks | 598 of 5,986 tracks | 617 of 5,986 tracks | 517 of 3,171 tracks | 603 of 5,986 tracks |
| partition starting utilization | 50% base, about 54% final | 49.4%, 50.4% with the spares | 55.5%, 56.5% with the spares | 55.5%, 56.5% with the spares; 74.8% placed | the final partition | 55.5% with the spares and the eight gates |
| outline | near 2:1 (the row), channels at most 12 um; goals 13,640 and 76,750 um2 | die 383.08 x 200.34 um (1.91:1), 76,745 um2; partition 77.92 x 174.96 um, 13,633 um2; channels 6.03 to 6.08 um | identical, by `scripts/check_identity` | identical to the final revision, by `scripts/check_identity` | die 202.93 x 378.00 um (1:1.86), 76,708 um2; channels 18.90 um between the rows (over the 12 um limit, open) and 11.98 um within them | identical to the final revision, by `scripts/check_identity` |
| scan chains | at most 850 flip-flops, top no longer than partition | 721 (partition), 643 (top) | 822 (partition), 644 (top) | 822 (partition), 644 (top) | 822 (partition), 644 (top) | 822 (partition), 644 (top) |
| cells | about 23,000 per partition (estimate) | 10,987 per partition, 17,555 of the top's own, as synthesized; 317 and 286 spares | 12,379 per partition, 17,712 of the top's own; the same spares | 12,336 per partition, 17,809 of the top's own; the same spares | the final partition; 17,712 of the top's own; 462 spares at the top | 12,407 per partition, 17,712 of the top's own; the same spares |
| coverage | 90% of lines and branches | 99.4% / 98.8% (partition), 99.7% / 98.0% (top) | 99.5% / 99.0% (partition), 99.7% / 98.1% (top) | as the final revision | as the final revision | 99.5% / 99.0% (partition), 99.7% / 98.1% (top) |
| mutants | 26 of 30, 14 of 20 in control | 27 / 19 (partition); 25 / 18 (top), open, 26 when the prover decides the equivalent mutant in time | 29 / 19 (partition); 25 / 18 (top), open | 29 / 19 (partition); 25 / 18 (top), open | the final partition's; 25 / 18 (top), open | 29 / 18 (partition); 25 / 18 (top), open |

### Open items

- The tops stop on the mutant row whenever the command's prover runs out of
  time on the short table's equivalent mutant (`tool:` row, above). The other
  four survivors of each top are argued, not proved.
- The rehearsal changes M5 and V4, not only the layers below: four of its nets
  lose a short M5 hop with the loads that moved. Keeping the hops as unused
  metal failed sign-off's `frozen` and `routing` (record r18). No change has
  been rehearsed on the speed grade's spares.
- The rehearsal top's `frozen` judges ports, netlist and clock tree only; the
  layout's identity rests on `check-identity-eco1`.
- The two-row derivative's channel between the rows is 18.9 um against the
  12 um limit (pending row `floorplan.lpm_top_2x2.channels`). At least 714 bus
  nets cross from the west pair of partitions to the east pair, because the
  interface fixes each pipe's slot cycle and so the stage order, and at 12 um
  the channel's rows cannot hold the 1,430 stage and merge flip-flops with
  their wiring and those nets. Three layouts at 12 um (the stages free, the
  shadows moved off the channel's mouth, the flip-flops fixed in front of the
  pins) overflowed by 46,000 to 78,000 tracks, and two bus probes that halve
  the crossing failed too (record r22). 18.9 um is the narrowest width that
  routes; the die still meets its 76,750 um2.
- The top's paths exceed the partition's update-bus (200 ps) and read-back
  (250 ps) budgets in both floorplans, up to 376 and 579 ps in the row and 359
  and 602 ps in the derivative. Both tops meet timing because the partition's
  own paths from those pins are short, so they are closed on the partition's
  timing views and flat timing, not on these budgets (review W2). The low-power
  partition is closed to 420 and 640 ps outside instead, the top's measured
  share with margin.
- The partition's abstract has no SYMMETRY statement in the base, final,
  speed-grade and derivative views; the derivative places its south row MX by
  hand. The low-power revision's abstract states `SYMMETRY X`.
- The low-power partition keeps +16.4 ps of setup at SS against +69.9 ps in
  the final revision: its registers' clock arrives 35 ps later, and the reset
  port's path into a group-table clock gate's enable counts from that mean
  (record r24). Its top's mutant draw has a survivor in the new logic (an SRAM
  gate's test enable inverted, which changes power only), listed in the
  pending row. Its gated SRAMs are judged by the typical-only fakeram Liberty.
- Release 1.5 (a clean `make signoff` with the low-power revision, the
  `--release` runs and `make handoff` with five view sets) has not been made.
- The top's spare grid leaves the derivative's channel and the row's south
  strip without a small cluster, so some bus cells lie up to 139 um (292 um in
  the row) from a spare (review W5).
- `make handoff` ships the base, final, speed-grade, derivative and low-power view sets (the last not yet made);
  it takes no change from `build/ECO`.
- The base top's setup moves by tens of picoseconds between layouts with the
  same settings (+104.2 ps at release 1.1, +60.9 at release 1.4, +55.0 in r25,
  +103.2 in r26): the repair on global routes sizes the update engine's cone
  only toward its 10 ps margin (record r19). The base and final revisions keep
  that setting, which meets every limit; the speed grade keeps 20 ps.
- The top's ECO stage mends test-mode hold only on paths from the reset pins
  (`test_mode` at 1 with the functional clocks, which at hold match the scan
  modes' edges and uncertainty). A test-mode-only hold miss of another form
  would pass the flow and show first in flat timing and sign-off; none did in
  r26.
- The top's worst `axi_clk` path at the speed grade runs through a copy of the
  reset's test bypass that the false path does not name (review V5); it is
  timed though false, so that figure is pessimistic.
- The AXI slave's `write_taken_q` samples the master's valids, which an
  asynchronous AXI reset may move inside its setup window. It has one
  `axi_clk` cycle to settle before the registers behind it sample it, with no
  second stage; no failure rate for it has been computed.
- The slave's write-decode and read-channel registers also take the master's
  pins, several at one edge, and can disagree at an AXI reset. They are argued
  harmless, not proved: nothing outside the slave takes them
  (`scripts/reset_cones`), and the synchronized reset clears them before a
  handshake could follow, given the interface's four-cycle reset.
- Lookups lost per row written miss the requirement's one cycle in every pipe:
  a partial row changed while every pipe is busy costs one lookup more in one
  pipe (the specification, Slots), 4.002 per row in the base and 4.008 in the
  final revision against 4.
- The bench sweeps all 65,536 hashes only for sizes 3 and 7, and sets the
  group commands' reserved bits all at once.
- The DRC deck samples windows; the SRAMs' views are typical only, so timing
  through them, power and IR are estimates; the scan-enable figures come from
  the flow's own extraction.

## Building

The test command, which CI runs through `.ci/run`:

    make ci

`make` rebuilds both levels of the three revisions from the RTL to GDS, with
the top's LEF and Liberty, and the derivative's top; `make fast` builds the
speed grade alone, `make derivative` the two-row derivative's top on the final
partition, `make lp` the low-power revision, and `make eco` the rehearsal on the final revision. `make signoff`
builds the three revisions, the rehearsal, the derivative and the low-power revision, signs them off
side by side (each partition before its tops), and runs the project's own
checks (`make checks`: the
floorplan check on every final DEF and the top's LEF, with the SLVT share and
the M7 tracks kept free, scan shift through every chain, the four-state
simulation on the RTL and the netlists, flat timing with the partition clock
against the top's, the proof of the short table's equivalent mutant,
`scripts/check_identity` between the revisions, between the final revision
and the speed grade and between the final and the rehearsal top, the check
that the derivative read the final partition's views, and the ECO stage's
refusal of a patch that the spares can't serve, the low-power partition
compared with the final one cycle by cycle, and the check that the AXI
master's pins reach the slave's registers alone); it prints every
verdict, each build as a step of its own, and fails at the end if any step
failed. `make handoff` then writes the five view sets (see the integration
notes). `make record` renews `runs/signoff.csv`, each partition before its
tops, and records a top only once its partition's run has passed.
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
| `eco/` | the final revision's RTL and bench, as patches on the base; the rehearsal's RTL and bench patches on the final revision and its netlist patch script; the low-power revision's RTL patch on the final revision |
| `model/` | the reference model, its vector generator and the Murphi models |
| `constraints/` | SDC by level and mode, the speed grade's in `LEVEL/fast` and the low-power revision's in `LEVEL/lp`, and the table of each grade's period and budgets |
| `flow/` | the layout scripts, one per stage; the derivative's top in `flow/lpm_top_2x2` |
| `tools/` | the make include, synthesis script and notes on the tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
