Partition outline from the synthesis with 32 short-prefix entries
=================================================================

The short-prefix table grew from 24 to 32 entries in the RTL. Its synthesis gave 10,987 cells, 4,321
flip-flops and 1,940.4 um2 of standard cells, against 9,710 cells, 3,933 flip-flops and 1,717.5 um2
with 24 entries; the floorplan had been sized from 1,620.2 um2. ``flow/lpm_pipe/floorplan.tcl`` now
takes 1,940.4 um2, once, and the strips are derived from it at 50%. The partition grew from 74.25 to
77.92 um wide, and the die is now 382.0 um wide.

After placement the left strip held 1,239 um2 in 2,034 um2 (61%) and the right strip 1,047 um2 in
1,794 um2 (58%), so the 53 to 47 split of the strips' width stays. The project's floorplan check reads the starting
utilization as 49.4% (52.1% with 24 entries and the old outline) and 65.3% once placed, routed and
repaired.

.. list-table::
   :header-rows: 1

   * - figure
     - 24 entries
     - 32 entries
   * - synthesized cells
     - 9,710
     - 10,987
   * - flip-flops
     - 3,933
     - 4,321
   * - standard-cell area (um2)
     - 1,717.5
     - 1,940.4
   * - partition outline (um)
     - 74.25 x 174.96
     - 77.92 x 174.96
   * - global route overflow after repair
     - 6 tracks on 5 edges
     - 1 track on 1 edge
   * - setup worst, slow, ECO (ps)
     - 30.4
     - 51.2
   * - hold worst, fast, ECO (ps)
     - 6.4
     - 11.2

With 4,321 flip-flops on the six chains that the pins allow, each chain holds 720, over the 600 that
the plan sets; that is a matter for the pin count, which the final revision keeps, and is listed as
pending.
