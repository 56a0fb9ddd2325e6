Top global route: the south strip
=================================

The first global route of ``lpm_top`` failed with 23,977 tracks of overflow, all horizontal, on M2,
M4 and M6 along the south strip from x 40 to 200 um::

    [ERROR GRT-0116] Global routing finished with congestion.
    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (63.3, 192.2) um:
        610 nets must cross its edge

The partitions' abstracts block M1 to M6 over their whole outline, so every east-west wire runs in the
strips. Past pipe 0 the routed design has 415 nets crossing a line under pipe 1: the update bus, the
read-back bus returning west, and each partition's scan, reset and test pins. The 12 um strip held
about half the tracks they need, so it is now 20 um. With 32 short-prefix entries the die is 382.0 by 200.3 um (1.91 to 1).

The next runs brought out three further causes, each mended in turn:

* The engine's logic spilled from the column into the strip, next to the stage registers. The strip now
  has a 30% density cap, which stands during global placement only, since the check of the placement
  counts a fixed tap under a partial blockage as a fault. A fence on the column's registers was tried
  first and failed badly (setup -805 ps): a fence holds registers only, and their logic was left outside.
* Hold repair padded every endpoint that met hold narrowly, 1,171 buffers in the strip for 53 real
  misses; the tree and global route stages now repair hold to -0.5 ps.
* With pipe 0 abutting the column, every wire from the column turned south at pipe 0's south-west
  corner. A 6 um channel now parts them, as between the partitions.

Detailed routing at first found no access to any partition pin (``DRT-0073``, 2,116 pins): the
partitions' origins lay off the M5 track pitch. They are now placed on it.

.. list-table::
   :header-rows: 1

   * - run
     - south strip
     - overflow after repair
     - detailed route
   * - first
     - 12 um
     - 23,977 tracks, route failed
     - not run
   * - taller strip
     - 20 um
     - 98 tracks on 96 edges
     - not run
   * - hold to -0.5 ps, full route after repair
     - 20 um
     - 17 tracks on 17 edges
     - no pin access
   * - origins on the M5 pitch, strip cap 30%
     - 20 um
     - 37 tracks on 35 edges
     - 0 violations
   * - reserve 20% on M2 to M6
     - 20 um
     - 6 tracks on 6 edges
     - 0 violations
   * - channel at the column
     - 20 um
     - 10 tracks on 10 edges
     - 0 violations

The reserve on M2 to M6 was lowered from 25% to 20% because the strip is capped at 30% of cells and the
column holds no dense logic; each run that routed left its detailed route with no violation. The last
10 edges lie under the partitions' south pins (x 51 to 88 um, y 18 to 24 um), one track over the
reserve each, with free tracks on every one. They are not mended and are listed in the table of runs.
