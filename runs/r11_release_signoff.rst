First make signoff from a clean checkout
========================================

``make signoff`` ran on a fresh clone of commit cf20f79 with an empty build folder and an empty
HOME, at four threads and ``-j 4``, in 50 minutes. It rebuilt the partition, its views and the top to
GDS, then ran the sign-off command on each level::

    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    FAIL  mutants      1 of 2 items passed, 2004 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Every figure of both levels came back within 2% of ``runs/signoff.csv`` (the record check), so the
layout flow repeats from committed files. The top failed on mutants alone, and make stopped there, so
``make checks`` was run by hand in the same clone afterwards::

    pass  check-floorplan-pipe
    pass  check-floorplan-top
    pass  check-scan-pipe
    pass  check-scan-top
    pass  check-four-state-rtl
    pass  check-four-state-netlist
    pass  check-flat-timing
    checks: 7 passed, 0 failed

The floorplan checks are OPEN on their pending scan-chain rows, which count as passed.

The mutant that made the difference is a short-table length bit (``lpm_short_table.sv`` line 99,
mutant 26). In the first whole run of the top and in four mutants runs after it, the command's prover
showed it equivalent and drew another. In the record run before this one, in this run, and in three
``--only mutants`` runs after it, the prover left it undecided: its ``pdr`` step spent its 29 CPU seconds
in every run, and the ``dprove`` step that then proved it in 19 seconds did not run at all (an empty
log written in the same instant as its command). One of those three runs had the bench of a run that
had proved it, and another had the tools' time-outs doubled (``patience = 2``), which changed nothing,
so the setting was taken out again. The cause was not found; the top's mutant row is back in the
pending list with the count of 25.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, mutants 25 of 30 (bar 26)
   * - setup slack, SS (ps)
     - +51.6
     - +100.0 (flat +63.7)
   * - hold slack, FF (ps)
     - +10.2
     - +4.2 (flat +5.0)
   * - IR drop, VDD and VSS
     - 0.48%, 0.43%
     - 0.52%, 0.51%
   * - power, workload at TT (mW)
     - 40.3
     - 176.7
   * - die (um)
     - 77.92 x 174.96
     - 383.08 x 200.34
