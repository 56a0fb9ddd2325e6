Partition global route: the middle column and the south edge
============================================================

The first global route of ``lpm_pipe`` left 277 tracks of overflow on 249 gcell edges after 50 rounds,
232 of them on M6. The congestion report placed the edges along both sides of the middle macro column,
at y 0 to 20 um and again at y 70 to 95 um::

    violation type: Horizontal congestion
        srcs: net:_00073_ net:net1742 ... net:upd_bm_data[12] net:upd_bm_data[14] ...
        comment: capacity:22 usage:26 congestion:4
        bbox = (29.0700, 0.5700) - (29.6400, 1.1400) on Layer -

The SRAMs block M1 to M4, so a wire that crosses a macro column has M6 alone for its horizontal run, and
the platform's 25% reserve on M6 left about six tracks a gcell over the column. M6 carries no pins, so
the reserve for pin access there is not needed: the flow keeps 10% on the top layer. That took the
overflow to 13 tracks, all at the foot of the middle column. There the update and read-back pins (372
on the south edge, 0.144 um apart over 53 um) sit under the columns and must reach the strips with no
M2 or M4 under the macros, so the floorplan now leaves a channel of eight rows (2.16 um) under the
columns. A cap on a region's capacity can only cut capacity further, which made things worse (1,626
tracks) and was dropped.

.. list-table::
   :header-rows: 1

   * - run
     - M6 reserve
     - south channel
     - overflow after repair
   * - first
     - 25%
     - none
     - 277 tracks on 249 edges
   * - region cut over the macros
     - 25%, 5% more over macros
     - none
     - 1,626 tracks on 906 edges
   * - top layer 10%
     - 10%
     - none
     - 13 tracks on 13 edges
   * - with the channel
     - 10%
     - 2.16 um
     - 5 tracks on 4 edges

With 32 short-prefix entries and the wider outline the route ends with 1 track over on one edge after
the repair, at (31.9, 77.5) um on the middle column's west side, where every edge keeps free tracks;
the detailed route finished with no violation. That edge is left open and is listed in the table of runs.
