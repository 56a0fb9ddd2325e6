Runs
====

Each row is a run that decided something; its record beside this file gives the
report lines, the cause and the fix. Figures are at SS for setup and FF for
hold, from the flow's own timing unless the stage is a sign-off run.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - outcome
   * - r01_pipe_clock_tree
     - lpm_pipe
     - clock tree
     - tree built on M5 with the SRAMs on the register tree
   * - r02_pipe_global_route
     - lpm_pipe
     - global route
     - 277 tracks of overflow at the foot of the middle column, then 13 after the fix
   * - r03_pipe_detailed_route
     - lpm_pipe
     - detailed route
     - 3 M4 spacing violations, then none
   * - r04_top_global_route
     - lpm_top
     - global route
     - 23,977 tracks of horizontal overflow, cured by the floorplan fix in the record
   * - r05_pipe_signoff_quick
     - lpm_pipe
     - sign-off, slack, clocks, electrical
     - slack and clocks pass, electrical failed and was repaired
   * - r06_pipe_signoff_first
     - lpm_pipe
     - whole sign-off
     - DRC at SRAM pins and one via rule, RTL mismatch after the short-table change
   * - r07_short_entries_32
     - lpm_pipe
     - partition outline from 32 short entries
     - 77.92 x 174.96 um, starting utilization 49.4%
   * - r08_pipe_drc_vias
     - lpm_pipe
     - whole sign-off
     - last DRC marker removed; SIGNOFF PASS recorded in signoff.csv
