The two-row derivative
======================

The derivative places the final revision's signed-off partition in two rows of two under a top floorplan
of its own (``make derivative``, ``flow/lpm_top_2x2``), with the final revision's top RTL and
constraints. Every layout below started from the same synthesis of the top, 17,859 cells, the final top's
netlist byte for byte. Each was judged at global routing, by the router's overflow and its place, and by
two counts on the placed layout: the nets with pins on both sides of the column's east edge (the channel's
mouth) and those on both sides of the middle of the channel (``x`` = 117 to 121 um). The figures are the
last overflow line of the router's passes::

    [INFO GRT-9038] Overflow: 46082 tracks on 36837 gcell edges, 25913 edges short of tracks.
    [INFO GRT-9011] Tightest area (86.6, 251.9) (88.9, 254.2) um: 320% of what detailed routing can fill;
    9.3% of the die is above 100%.

Channel at the 12 um limit
--------------------------

The plan counted at least 714 nets across the middle of the channel: two 228-bit slots and two 129-bit
read-back words, since the stages serve the pipes in the order 0, 1, 2, 3 and the west side holds pipes 0
and 2. A 12 um channel has 44 rows and some 680 horizontal tracks on M2, M4 and M6.

.. list-table::
   :header-rows: 1

   * - layout (channel 11.88 um)
     - mouth, middle
     - overflow
     - where
   * - 1: stages placed freely, the two shadows on either side of the channel's mouth, the channel
       filled to 30% at most
     - not counted
     - 60,225
     - along the whole channel; 1,430 bus flip-flops, most of stages 0, 1 and merge 0 in the column
   * - 2: the shadows moved to the ends of the column, the channel filled to 60%
     - not counted
     - 46,082
     - the channel, and horizontal demand over the partitions, where the top has no horizontal layer
   * - 3: as 2, with the stages' and merges' flip-flops fixed before global placement in blocks in
       front of the partition pins, on the sides that let the fewest nets cross (stage 0 and merges 0
       to 2 west, stages 1 to 3 and merge 3 east), and released for legalization
     - 468, 751
     - 77,900
     - 21% of the die over 100%, the worst over pipe 3

Two probes changed the bus to see whether halving the crossing opens the channel. They were not
candidates: the derivative takes an RTL change only with a path report as its reason.

- Stages in the order 0, 2, 1, 3 (one slot and one word cross), otherwise as layout 1 with the channel at
  45%: 11,462 tracks over, at the west end of the channel beside pipe 0. The final revision's bench fails
  on it in every run: ``pipe 1 ready still low at edge 262 after the core reset``, since pipe ``k`` must
  take its slot ``k`` + 1 cycles after the engine.
- A west copy of stage 1 and merge 1 and an east copy of stage 2 and merge 2, so that pipe ``k`` keeps
  its timing and one slot and one word cross (5,452 flip-flops against 4,740). The bench passes, 16 of
  16. As layout 2 it overflowed by 22,819 tracks (856 nets across the mouth, 468 across the middle; the
  router: 859 nets across the column's edge against 870 tracks). With its flip-flops fixed as in
  layout 3 (504 and 400 nets): 68,216.

Layout 3 cut the mouth below that of the routed layout further down (468 against 485 nets) and still
failed, and the probes failed with the middle at 400 to 468 nets. What fills at 12 um is the channel's
36 rows of cells (about 700 um2 of bus logic, 40% of them) with their local wiring and the crossing nets
together.

Channel width
-------------

With layout 2's settings and the die held under 76,750 um2 by a narrower column:

.. list-table::
   :header-rows: 1

   * - channel
     - column
     - overflow
   * - 13.77 um
     - 35.73 um
     - 28,882
   * - 15.93 um
     - 34.55 um
     - 11,435
   * - 17.82 um
     - 33.52 um
     - 4,263
   * - 18.90 um
     - 32.94 um
     - routes (2,231 in the last pass, 0 edges short, cleared by the extra passes); detailed route
       without violations
   * - 19.98 um
     - 32.1 um
     - routes; setup +87.1 ps, hold +11.0 ps FF in the flow

The release takes 18.90 um (70 rows), the narrowest that routes: mouth 485 nets, middle 796. The channel
misses the 12 um limit and stands in the pending list (``floorplan.lpm_top_2x2.channels``).

Sign-off of the 18.9 um layout
------------------------------

``make record RECORD=lpm_pipe_final:lpm_top_2x2`` in a working checkout ran the final partition first
(SIGNOFF PASS, every recorded figure unchanged on this machine) and then the derivative's top::

    SIGNOFF FAIL lpm_top_2x2 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, faults, record

The one failure is the mutant row of every top, 25 of 30 with the final top's survivors 2, 12, 19, 29 and
30, so ``lpm_top_2x2:mutants:all`` joins the other tops' ``tool:`` rows and the top is OPEN on it. The
layout was laid out again once its stage scripts came to read the row's, and its routed DEF was the same
byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - final revision's top (row)
     - derivative
   * - setup at SS, sign-off
     - +87.0 ps
     - +118.1 ps, ``rst_n`` to the command buffer's ``read_pointer_seen[6]``
   * - hold at SS and FF, sign-off
     - +30.0 / +11.0 ps
     - +23.0 / +9.4 ps
   * - flat timing (``make checks``): setup SS, hold FF, partition clock
     - +66.4 ps, +11.0 ps, 21.4 ps late
     - +85.3 ps, +11.0 ps, 14.4 ps
   * - static IR drop, VDD and VSS
     - 0.53% / 0.51%
     - 0.63% / 0.79%, the VSS figure at the command buffer (5.54 mV)
   * - power, with the four partitions
     - 180.2 mW
     - 180.3 mW
   * - die
     - 383.08 x 200.34 um, 76,746 um2
     - 202.93 x 378.00 um, 76,708 um2
   * - cell area of the top's own, placed
     - 3,438 um2
     - 3,579 um2, 23,969 cells; utilization with the macros 78.7% of the core
   * - wire
     - 270,237 um
     - 281,170 um

The worst path of each class at the top, from ``flow/path_classes.tcl`` on the flow's own parasitics of
the two routed tops (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - class
     - row, setup
     - two rows, setup
     - row, hold
     - two rows, hold
   * - scan ports and chains
     - +100.7
     - +132.5
     - +13.3
     - +11.0
   * - port into a clock gate's enable
     - +147.0
     - +170.4
     - +58.2
     - +76.7
   * - cluster ports
     - +128.2
     - +138.2
     - +19.1
     - +14.8
   * - update bus, stages and partition pins
     - +183.7
     - +226.7
     - +17.7
     - +16.2
   * - AXI4-Lite
     - +185.5
     - +113.8
     - +14.3
     - +15.9
   * - update engine
     - +66.4
     - +112.8
     - +24.8
     - +16.9
   * - partition pins out
     - +181.0
     - +258.4
     - +139.6
     - +137.9

The AXI4-Lite class lost 72 ps: ``rst_n`` enters in the south half of the west edge and the command
buffer stands at the column's north end, 190 um away. It is the top's worst path and still meets with
114 ps. The engine gained 46 ps, since its column is 378 um tall with room around the shadows. Nothing
else needed a change: the first routed layout met every timing limit.
