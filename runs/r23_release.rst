Release 1.4: make signoff of three revisions, the rehearsal and the derivative from a clean checkout
====================================================================================================

``make signoff`` ran on a fresh clone of commit 944c222 with an empty build folder, on a machine whose
build folder had started empty that day. It built the base, the final revision, the rehearsal, the speed
grade and the two-row derivative, each as a step of its own (00:37 to 01:10), then signed off the five
chains side by side, each partition before its tops, the derivative's top in a chain of its own that
waited for the final partition's run (01:10 to 03:50, slowed by the release runs below, which shared the
machine until 02:40), and then ran the own checks:

    pass  build-base
    pass  build-final
    pass  build-eco1
    pass  build-fast
    pass  build-2x2
    pass  signoff-run-pipe        SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  signoff-run-top         SIGNOFF OPEN lpm_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    pass  signoff-run-pipe-final  SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass  signoff-run-top-final   SIGNOFF OPEN lpm_top_final (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    pass  signoff-run-top-2x2     SIGNOFF OPEN lpm_top_2x2 (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    pass  signoff-run-pipe-eco1   SIGNOFF PASS lpm_pipe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass  signoff-run-top-eco1    SIGNOFF OPEN lpm_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    pass  signoff-run-pipe-fast   SIGNOFF PASS lpm_pipe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass  signoff-run-top-fast    SIGNOFF OPEN lpm_top_fast (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    pass  checks                  checks: 33 passed, 0 failed
    signoff: 0 steps failed

Every top stops on its mutant ``tool:`` row alone, the base top too: its prover left the short table's
equivalent mutant undecided in this run, as in release 1.3's clean run. The ``record`` check passed at
every level, so no recorded figure moved: ``runs/signoff.csv`` needs no renewal, and the derivative's
figures recorded in ``runs/r22_two_row.rst`` (its top recorded after ``lpm_pipe_final`` had passed,
``make record``) hold. The routed DEFs of both levels of the base and the final revision and the
derivative's top are byte for byte those of the working build that the record runs judged.

Release 1.3's clean run was of an earlier commit than the one named as the release, because the speed
grade's top had recorded its power before its partition was judged. ``make record`` now records a
partition first and its tops only once its run says SIGNOFF PASS, and this clean run is of the very
commit that the README names as release 1.4.

Release bars
------------

``signoff run --release`` ran in the same clone, each with an ``--out`` of its own, beside the chains
above once the builds were done::

    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The five tops' release runs were not made in that session. The base top's was stopped at 02:20, after its
equivalence step, so that the machine could finish the clean run within the session, the derivative's
(started at 04:14) ended with the session, and the others had not started. They were made in a later
session, in the same clone with its build untouched, each with ``-j 4`` and an ``--out`` of its own, three
side by side from 05:35 to 06:51, then the grade's and the rehearsal's tops until 07:56::

    SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_final (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_2x2 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_eco1 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_fast (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Every top fails on its mutant row alone, 25 of 30 caught against a bar of 26, which ``--release`` does not
let a pending row hold open. The base top's prover left the short table's equivalent mutant (26) undecided
within its limit again, so in this run the base top is at 25 of 30 too. Every other check of every top
passed, ``record`` with them (17 of 17 items each), so the figures are those of the record runs: the derivative's setup +118.1 ps and hold +9.4 ps, die
76,708 um2, power 180.3 mW.

Hand-off
--------

``make handoff`` in the same clone wrote four view sets, 59 files each, with their manifests::

    handoff: base in build/handoff/base, 59 files
    handoff: final in build/handoff/final, 59 files
    handoff: fast in build/handoff/fast, 59 files
    handoff: 2x2 in build/handoff/2x2, 59 files

The derivative's set holds its top's GDS, its LEF (202.932 x 378 um, M7 obstructed only between the
reserved strips), netlist, SPEF and constraints, with the final revision's partition netlist, SPEF, LEF
and Liberty, and the sign-off timing reports of ``lpm_top_2x2`` and ``lpm_pipe_final``.

CI (``.ci/run`` with an empty HOME) passed 18 of 18 steps on a clean clone of 944c222 in 40 minutes,
beside the two builds of this run.
