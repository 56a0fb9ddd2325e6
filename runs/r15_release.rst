Release 1.1: make signoff of both revisions from a clean checkout
=================================================================

``make signoff`` ran on a fresh clone of commit 5a2f766 with an empty build folder and an empty HOME, in
67 minutes. It built the base and then the final revision, each as a step of its own, signed off the two
revisions side by side, each partition before its top, at ``-j 4`` each, and then ran the own checks::

    pass  build-base
    pass  build-final
    pass  signoff-run-pipe        SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  signoff-run-top         SIGNOFF OPEN lpm_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    pass  signoff-run-pipe-final  SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass  signoff-run-top-final   SIGNOFF OPEN lpm_top_final (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    pass  checks                  checks: 17 passed, 0 failed
    signoff: 0 steps failed

These are the verdicts of the README, which came from ``signoff run --record`` of each configuration in a
working checkout of the same flow. Every figure of all four levels came back within 2% of
``runs/signoff.csv`` (the record check), to the last digit for the slacks, power and IR drop. The two
sign-off chains no longer collide, because they run only the ``signoff-run`` targets, which have no
prerequisites, and the stage hashes write scratch files of their own.

Both tops stop on the mutant row alone, 25 of 30 against a bar of 26. The short table's equivalent mutant
is ended by the prover's CPU limit of 20 s, as ``runs/r14_top_mutant_proofs.rst`` shows. In its place
``check-mutant-proof`` and ``check-mutant-proof-final`` passed, and ``scripts/self_test`` in CI sees the
same check fail on the compare with bit 2 inverted.

Release bars
------------

``signoff run --release`` then ran on each configuration in the same clone, with an ``--out`` of its own,
the two revisions side by side, each partition before its top::

    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_final (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The release bars allow nothing open, so the tops fail there on the same ``tool:`` row, and release 1.1
goes on from these routed databases, marked not signed off.

Hand-off
--------

``make handoff`` then wrote both revisions in the same clone, 59 files each with their manifest::

    handoff: base revision in build/handoff/base, 59 files
    handoff: final revision in build/handoff/final, 59 files

Each revision's ``timing`` folder now holds the scan-enable reports of both levels at SS and FF, whose
figures are those below.

Scan enable
-----------

The shift mode leaves ``scan_en`` free. The sign-off timing of each level in shift has its worst setup path
on the scan-enable tree (at the base partition ``scan_en`` to ``u_table_row_clock_gate.u_icg/SE``, +5.05 ns at
SS; at the top ``scan_en`` to ``u_pipe3/scan_en``, +3.98 ns), and its worst hold path elsewhere.
``flow/scan_enable.tcl`` on the routed levels, and flat timing, give the tree's own figures in ps:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - hold FF
     - slew SS
     - slew FF
   * - base partition
     - +5,026
     - +168.4
     - +68.0
     - 267.0
     - 127.9
   * - base top
     - +3,968
     - +158.7
     - +52.0
     - 163.1
     - 79.4
   * - base flat, 22,269 SE pins
     - +3,967
     - +159.4
     - +56.6
     - 267.0
     - 127.9
   * - final partition
     - +5,156
     - +118.3
     - +40.5
     - 255.8
     - 127.3
   * - final top
     - +4,155
     - +154.1
     - +63.4
     - 156.3
     - 85.3
   * - final flat, 24,795 SE pins
     - +4,160
     - +147.5
     - +67.6
     - 255.8
     - 127.3

Before the driver and hold buffers at the pin, the base partition's SE pins nearest the port met hold in
shift by as little as -51 ps at SS and -37 ps at FF, and nine were below 15 ps. The slew limit of the cells'
Liberty is 320 ps; the worst SE slews are at clock gates at the ends of the tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base partition
     - base top
     - final partition
     - final top
   * - setup slack, SS (ps)
     - +69.1
     - +104.2 (flat +100.8)
     - +36.4
     - +104.7 (flat +87.1)
   * - hold slack, FF (ps)
     - +5.4
     - +11.8 (flat +5.9)
     - +6.4
     - +8.9 (flat +8.2)
   * - IR drop VDD / VSS
     - 0.46% / 0.42%
     - 0.52% / 0.51%
     - 0.58% / 0.48%
     - 0.52% / 0.51%
   * - power, workload at TT (mW)
     - 40.2
     - 176.4 in all
     - 40.9
     - 179.3 in all
   * - cells as synthesized
     - 10,987
     - 17,680
     - 12,379
     - 17,859
   * - longest scan chain
     - 721
     - 643
     - 822
     - 644
   * - latency, throughput
     - 8, 4.000
     - 8, 4.000
     - 10, 4.000
     - 10, 4.000
   * - mutants, all / control
     - 27 / 19
     - 25 / 18
     - 29 / 18
     - 25 / 18

Flat timing puts the partition registers 24.8 ps (SS) and 24.4 ps (FF) behind the top's mean in the base,
and 20.2 ps ahead (SS) and 15.2 ps behind (FF) in the final revision. The final partition's control
mutants came to 18 of 20 here against 19 in the record run: the analysis that sets aside mutant 98 (the reset
term of a clock gate's enable) finished within its limit there and not here, which leaves
the count above its bar of 14 either way.

Not run or not judged: the DRC deck samples windows; the SRAMs' views are typical only, so timing through
them, power and IR are estimates; LVS traces metal and vias to the cells' pins, since the kit has no LVS
deck. The scan-enable figures come from the flow's own extraction, not the sign-off command's.
