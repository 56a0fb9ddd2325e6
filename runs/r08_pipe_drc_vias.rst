Partition sign-off with 32 short-prefix entries: vias on cell pins
==================================================================

The second whole sign-off of ``lpm_pipe`` ran on the outline re-derived for 32 short-prefix entries,
with the fakeram cells empty in the GDS, XNOR2x2 barred and the register file's model named. Every
check but DRC and the record passed (26 checks), the bench, coverage, mutants and gate simulation
included. The M4 spacing markers at the SRAM pins were gone. One marker was left::

    FAIL  drc          3 of 4 items passed, 715 s
        fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
        perpendicular to the M1 length' at (54.91, 28.75) in lpm_pipe; stock blocks have none

At (54.91, 28.75) a VIA12 of the router lands on an OR2x2_ASAP7_75t_R, so the cause is not one cell
type but the via pad: where the router drops a VIA12 onto a cell's M1 pin beside one of the cell's own
V0 cuts, its M1 enclosure widens the M1 there. Barring XNOR2x2 had only moved the marker. The detailed
router now keeps vias inside the M1 pins (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``) at
both levels. The deck samples 36 of the partition's 144 windows on each run, so one clean run does not
show that no such via is left.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first run, 24 entries
     - second run, 32 entries
   * - checks passed
     - 19
     - 26
   * - DRC markers outside the stock classes
     - 109
     - 1
   * - setup slack, SS (ps)
     - 33.4
     - 53.9
   * - hold slack, FF (ps)
     - 5.9
     - 10.8
   * - standard-cell area (um2)
     - 2,274.7
     - 2,589.4
   * - power (mW)
     - not run
     - 40.26
   * - bench lookups per cycle, worst latency
     - not run
     - 4, 8 cycles
