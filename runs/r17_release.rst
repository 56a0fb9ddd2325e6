Release 1.2: make signoff of both revisions and the rehearsal from a clean checkout
===================================================================================

``make signoff`` ran on a fresh clone of commit cd627fb with an empty build folder and an empty HOME, in
61 minutes. It built the base, the final revision and the rehearsal, each as a step of its own, signed off
the three side by side, each partition before its top, at ``-j 4`` each, and then ran the own checks::

    pass  build-base
    pass  build-final
    pass  build-eco1
    pass  signoff-run-pipe        SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  signoff-run-top         SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass  signoff-run-pipe-final  SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass  signoff-run-top-final   SIGNOFF OPEN lpm_top_final (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    pass  signoff-run-pipe-eco1   SIGNOFF PASS lpm_pipe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass  signoff-run-top-eco1    SIGNOFF OPEN lpm_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    pass  checks                  checks: 21 passed, 0 failed
    signoff: 0 steps failed

These are the verdicts of the record runs in ``runs/r16_spares_eco.rst``, and the record check of every
configuration passed (17 of 17 items each): every figure came back to the last digit. The base top passed
again because the prover decided the short table's equivalent mutant within its 20 s CPU limit (26 of 30).
The final and rehearsal tops stop on the ``tool:`` row with 25 of 30. The own checks now include the
rehearsal's scan chains, its flat timing, the identity of its top with the final top and the ECO stage's
refusal of a patch that asks for more XNOR2 spares than the partition holds.

Release bars
------------

``signoff run --release`` then ran on each configuration in the same clone, with an ``--out`` of its own,
the three side by side, each partition before its top::

    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_final (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_eco1 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The release bars allow nothing open, so every top fails there on the mutant row. In this run the prover
did not decide the short table's mutant at the base top either, so the base top, which passed the
``make signoff`` run above, fails its release bar with 25 of 30. Release 1.2 goes on from these routed
databases with the tops marked not signed off.

Hand-off
--------

``make handoff`` wrote both shipping revisions in the same clone, 59 files each with their manifest::

    handoff: base revision in build/handoff/base, 59 files
    handoff: final revision in build/handoff/final, 59 files

The rehearsal is not a shipping revision and is not in the hand-off. Its databases stay in
``build/eco1``. The scan-enable reports of the hand-off no longer count the spares' tied SE pins as loads
of ``scan_en``. Their figures, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - hold FF
     - slew SS
     - slew FF
   * - base partition, 4,363 loads
     - +5,039
     - +131.8
     - +56.9
     - 251.2
     - 121.1
   * - base top, 4,821 loads
     - +4,003
     - +117.7
     - +43.5
     - 164.2
     - 86.1
   * - final partition, 4,993 loads
     - +5,204
     - +127.6
     - +49.6
     - 254.9
     - 133.9
   * - final top, 4,827 loads
     - +3,972
     - +99.8
     - +29.3
     - 149.6
     - 71.4

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base partition
     - base top
     - final partition
     - final top
     - rehearsal partition
     - rehearsal top
   * - setup slack, SS (ps)
     - +59.8
     - +60.9 (flat +42.4)
     - +69.9
     - +87.0 (flat +66.4)
     - +69.9
     - +87.0 (flat +66.4)
   * - hold slack, SS / FF (ps)
     - +38.8 / +10.7
     - +32.0 / +11.8 (flat FF +10.8)
     - +21.0 / +10.2
     - +30.0 / +11.0 (flat FF +11.0)
     - +21.0 / +10.3
     - +30.0 / +11.0 (flat FF +11.0)
   * - IR drop VDD / VSS
     - 0.56% / 0.52%
     - 0.52% / 0.51%
     - 0.63% / 0.58%
     - 0.53% / 0.51%
     - 0.63% / 0.58%
     - 0.53% / 0.51%
   * - power, workload at TT (mW)
     - 40.3
     - 177.0 in all
     - 41.1
     - 180.2 in all
     - 41.1
     - 180.2 in all
   * - mutants, all / control
     - 27 / 19
     - 26 / 18
     - 29 / 19
     - 25 / 18
     - 29 / 19
     - 25 / 18

CI (``.ci/run`` on a clean clone of cd627fb with an empty HOME) passed 13 of 13 steps, with the bench,
coverage and mutants of both rehearsal configurations.

Not run or not judged: the DRC deck samples windows; the SRAMs' views are typical only, so timing through
them, power and IR are estimates; LVS traces metal and vias to the cells' pins, since the kit has no LVS
deck; the scan-enable figures come from the flow's own extraction; the member select's sign-off slack
(``runs/r16_spares_eco.rst``).
