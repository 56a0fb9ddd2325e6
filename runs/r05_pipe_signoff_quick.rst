Partition sign-off of timing: slew on the scan enable tree
==========================================================

The first ``signoff-pipe-quick`` (slack, electrical and clocks, 4.5 minutes) on the routed partition with
24 short-prefix entries passed slack (54 items) and clocks (15 items) and failed electrical::

    FAIL  electrical   16 of 19 items passed, 102 s
        fail slew/func/SS: 17 pins over; worst u_short_table.g_entry[6].u_clock_gate.u_icg/SE 0.3378 ns
        (at most 0.32), u_short_table.g_entry[10].u_clock_gate.u_icg/SE 0.3372 ns (at most 0.32)

The 17 pins hang on one net of the ``scan_en`` tree, a BUFx2 that setup repair had put in, driving 43 fF
over 100 um. Every mode holds ``scan_en`` constant by case analysis, and the flow's timer keeps no slew
on a constant net, so neither ``repair_design`` nor the flow's own electrical report saw it; sign-off
does. The flow now lifts the case analysis on ``scan_en`` and ``test_mode`` while it repairs slew and
load and while it writes the electrical report, and the ECO stage counts slew and load misses with them
lifted. With the case analysis lifted the flow read the same net at 342.8 ps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - before
     - after
   * - electrical
     - 16 of 19
     - 19 of 19
   * - setup slack, func SS (ps)
     - 28.4
     - 33.4
   * - hold slack, FF (ps)
     - 6.5
     - 5.9
   * - clock skew (ps)
     - 22.7
     - 17.2
   * - clock latency (ps)
     - 210.3
     - 210.9
   * - largest clock pin slew, TT (ps)
     - 28.9
     - 28.7
   * - port registers from the mean (ps)
     - 7.9
     - 7.4
