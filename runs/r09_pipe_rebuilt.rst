Partition rebuilt from an empty build folder
============================================

``make pipe-gds views`` rebuilt ``lpm_pipe`` from the committed files into an empty build folder, at
four threads, in under a minute of wall time, and ``make signoff-pipe`` then ran the whole sign-off
(``signoff run signoff/lpm_pipe.toml -j 4``, 10.7 minutes) on it. The run passed every check, the
record among them, so the figures in ``runs/signoff.csv`` came back within 2%; setup, hold, power
and wire length came back equal::

    PASS  slack        54 of 54 items passed, 297 s
    PASS  ir           2 of 2 items passed, 417 s
            drop/VDD 0.48243 % (at most 2), 3.38 mV at hold4757 (18.63, 170.91)
            drop/VSS 0.42771 % (at most 2), 2.99 mV at clkbuf_leaf_68_clk (29.592, 169.56)
    PASS  drc          3 of 3 items passed, 566 s
            note: the deck ran on 36 of the die's 144 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The flow's own figures along the way:

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst, SS (ps)
     - hold worst, FF (ps)
     - other
   * - placement
     - 75.4
     - 18.5
     -
   * - clock tree
     - 48.3
     - 5.6
     - 4,321 registers at 211.1 to 223.6 ps (SS)
   * - global route
     - 28.6
     - -0.5, repaired to that margin on purpose
     - 1 track of overflow on 1 edge
   * - ECO
     - 51.6
     - 11.4
     - 0 antenna violations
   * - sign-off
     - 51.6
     - 10.2
     - power 40.26 mW, IR 0.48% (VDD), 0.43% (VSS)

The survivors of the mutant run are listed in the verification document. The DRC deck samples windows,
so 108 of the 144 were not run here.
