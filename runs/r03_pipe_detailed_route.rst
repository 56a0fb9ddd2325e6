Partition detailed route: stacked SRAMs and routed timing
=========================================================

The first detailed route of ``lpm_pipe`` stopped with 3 violations after 11 rounds, all M4 spacing at
the ends of stacked SRAMs::

    violation type: Metal Spacing
        srcs: net:_04638_ inst:u_level24.u_bitmap.u_ram
        bbox = (29.4100, 108.9120) - (29.4340, 108.9600) on Layer M4

Net ``_04638_`` is ``rd_out[0]`` of the level-32 bitmap, whose pin lies at the macro's lower end, and
the level-24 bitmap abutted it below. The floorplan now keeps 0.48 um (ten M4 tracks) between stacked
SRAMs, and a shorter column leaves its spare height to the channel under it instead of spreading it
between its macros, so that no row is cut into slivers inside a keep-out. The next route had no
violation, and none since.

The routed report then read hold at FF as -30.1 ps (TNS -5,481 ps) where global route had +10 ps, and
the registers' mean clock arrival as 145 ps against 214 ps at the tree. The ECO stage saw no hold miss,
repaired nothing, and its own report said +5.5 ps. The cause was the reports, not the layout: the
router's extraction reaches the timer only through a SPEF (``LPN-0014``), so the routed stage had timed
bare wires while the ECO's repairs ran on placement estimates. Every routed stage now writes the SPEF and
reads it back. On the same database the hold then read +10.0 ps, the mean arrival 213 ps, and repair
found nothing to mend.

.. list-table::
   :header-rows: 1

   * - routed report
     - setup worst, slow (ps)
     - hold worst, fast (ps)
     - mean clock arrival, slow (ps)
   * - extraction not read
     - 79.2
     - -30.1
     - 145.2
   * - SPEF read back
     - 55.3
     - 10.0
     - 213.4
   * - sign-off, same database
     - 28.4
     - 6.5
     - 210.3

Sign-off's setup on the same layout came out 27 ps below the flow's, and hold 3.5 ps below, so the ECO
keeps its 5 ps hold margin and the flow's setup figures are read with that gap in mind. The same round
also removed the non-default rule from the clock trunk, which had been a guess at the cause; it changed
nothing in the figures.
