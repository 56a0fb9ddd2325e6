Release 1.3: make signoff of three revisions and the rehearsal from a clean checkout
====================================================================================

``make signoff`` ran on a fresh clone of commit cd289fd with an empty build folder, in 93 minutes. It
built the base, the final revision, the rehearsal and the 1.1 GHz speed grade, each as a step of its
own, signed off the four side by side, each partition before its top, at ``-j 4`` each, and then ran the
own checks::

    pass  build-base
    pass  build-final
    pass  build-eco1
    pass  build-fast
    pass  signoff-run-pipe        SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  signoff-run-top         SIGNOFF OPEN lpm_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    pass  signoff-run-pipe-final  SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass  signoff-run-top-final   SIGNOFF OPEN lpm_top_final (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    pass  signoff-run-pipe-eco1   SIGNOFF PASS lpm_pipe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass  signoff-run-top-eco1    SIGNOFF OPEN lpm_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    pass  signoff-run-pipe-fast   SIGNOFF PASS lpm_pipe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL  signoff-run-top-fast    SIGNOFF FAIL lpm_top_fast (not signed off): 29 passed; failed: record; open: mutants; not applicable: antenna, rebuilt, faults
    pass  checks                  checks: 28 passed, 0 failed
    signoff: 1 steps failed

Every routed DEF of the clean build (both levels of the base, the final revision and the speed grade,
and the rehearsal partition) is byte for byte the one that the record runs signed off. The base top's
prover did not decide the short table's equivalent mutant this time, so the base top is OPEN on its
``tool:`` row with 25 of 30, as in release 1.1.

The speed grade's top failed one item of ``record``::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 197.12, recorded as 17.329 (within 0.347)

Its record run (``runs/r20_speed_grade.rst``) began while the partition's own record run was still
going, so its ``levels`` check found no judged partition GDS and its power left the four partitions out:
17.3 mW is the top's own. Here the partition had been signed off first, and the power takes them in.
Commit 4c2bf77 renews that one figure with ``signoff run --record --only power,levels`` on the same
layouts, which wrote 197.124 mW. It changes nothing but that row of ``runs/signoff.csv``. On a clone of
4c2bf77 with this run's build folder, ``signoff run --only power,levels,record`` of ``lpm_top_fast``
gave::

    PASS  power        4 of 4 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       2 of 2 items passed, 0 s

so at 4c2bf77 the speed grade's top stops on the mutant row alone, SIGNOFF OPEN, as every other top.
Release 1.3 is therefore commit 4c2bf77, with this run's databases and verdicts.

Release bars
------------

``signoff run --release`` then ran on each configuration in the same clone of cd289fd, with an ``--out``
of its own, the four revisions side by side, each partition before its top::

    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_final (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_eco1 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_fast (not signed off): 29 passed; failed: mutants, record; not applicable: antenna, rebuilt, faults

The release bars allow nothing open, so every top fails on the mutant row. The speed grade's top also
fails ``record`` here, on the power figure that 4c2bf77 renews; its release bar was not run again at
4c2bf77. Release 1.3 goes on from these routed databases with the tops marked not signed off.

Hand-off
--------

``make handoff`` wrote the three shipping revisions in the same clone, 59 files each with their
manifest, in 46 s::

    handoff: base revision in build/handoff/base, 59 files
    handoff: final revision in build/handoff/final, 59 files
    handoff: fast revision in build/handoff/fast, 59 files

The speed grade's functional constraints in the hand-off give ``clk`` at 909 ps and ``axi_clk`` as
``clk`` divided by two. Its top LEF has the final revision's pins and outline
(``check-identity-fast``), and every top LEF now obstructs M7 only between the reserved fabric strips.
The grade partition's scan-enable tree in shift mode has +6,173 ps of setup and +41.7 ps of hold at
FF, and +5,365 and +105.7 ps at SS, at its SE pins (hand-off reports).

Not run
-------

- The clean ``make signoff`` and the release bars were of cd289fd, not of 4c2bf77; the speed grade's top
  was judged again at 4c2bf77 only in its power, levels and record.
