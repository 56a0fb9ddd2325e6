First whole sign-off of the partition
=====================================

The first whole ``signoff run signoff/lpm_pipe.toml -j 4`` (7 minutes) ran on the partition with 24
short-prefix entries. The layout checks passed (placement, grid, routing, LVS by trace, macros, slack,
electrical, clocks, corners, parasitics, SDC), and so did equivalence and structure. It failed on these:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause and action
   * - bench, power, ir, gatesim, coverage, mutants
     - ``%Error-MODMISSING: rtl/lib/lpm_regfile_128x64.sv:13:3: Cannot find file containing module:
       'fakeregfile_128x64'``
     - the partition's bench is the top's, whose command buffer needs the register file's model; the
       configuration now names it as a macro
   * - rtl
     - ``30 of 3933 registers' next states differ from the RTL: u_short_table.found, ...``
     - the RTL had moved to 32 short-prefix entries while the layout still had 24; rebuilt
   * - drc
     - ``rule/M4.S.2: 108 of 'Min. horizontal spacing between M4 : 40nm' at (29.35, 124.04) ...``
     - every marker sat at an SRAM's signal pin, 24 nm from the supply bar of the macro's own LEF. The
       kit has no layout for the fakeram macros, and the GDS merge had kept their LEF pins; their cells
       are now left empty, as the kit has them
   * - drc
     - ``rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (22.98, 120.02)``
     - a via on the output of an XNOR2x2_ASAP7_75t_R widens M1 over one of the cell's own V0; the
       cell is now barred in synthesis and layout (246 of them were in the partition)
   * - record
     - ``runs/signoff.csv has no row for lpm_pipe``
     - written by the integrator with ``--record`` once the run passes; not done here

The DRC deck ran on 36 of the die's 144 windows, so other markers of the same rules may lie in the
windows it left out.
