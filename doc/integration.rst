Integration notes
=================

These notes are for the chip team that places Alderamin-LPM. The block is one
hard macro, ``lpm_top``, with four copies of the partition ``lpm_pipe`` inside.
Its pins, timing views and layout come from ``make handoff``. The port list and
register map are in the interface document.

Clocks
------

``clk`` (1.0 GHz) enters at the middle of the south edge and ``axi_clk``
(500 MHz) on the west edge. ``axi_clk`` must be ``clk`` divided by 2 by the
chip, with its rising edges aligned to every second rising edge of ``clk`` at
our pins. Our constraints time the paths between the two clocks as synchronous
and allow 20 ps of skew between the two pins on top of the uncertainty, so the
chip's clock tree must deliver the common edges within 20 ps of each other at
every corner. Outside that window commands and buffer counts can be corrupted,
and a slower clock does not help.

The block balances its own tree, including the partitions' clock pins, so that
every register it owns arrives within 30 ps of the mean. Port budgets count from
that mean arrival.

Test
----

Scan has 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``: chains 0 to 23
run through the partitions (six each, pipe 0 first), 24 to 30 through the top's
``clk`` flip-flops and 31 through its ``axi_clk`` flip-flops. The longest chain
holds 721 flip-flops in the base revision and 822 in the final revision, so a
pattern takes about 7.2 us or 8.2 us at the 100 MHz shift clock. Both clocks run at 10 ns in the test modes, with
``test_mode`` at 1 and ``scan_en`` at 1 to shift and 0 to capture. The final
revision keeps every pin.

``scan_en`` is timed like the other scan ports. The tester must change it no
earlier than the registers' mean arrival of the ``clk`` edge that ends a cycle,
and it must settle at the top's pin within 3.0 ns of that arrival, that is at
least 7.0 ns before the next shift edge. The constraints of the shift mode
(``constraints/lpm_top/shift.sdc``) state this as the pin's input delay, and the
top's Liberty views carry the pin's setup and hold checks for the chip's own
timing.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time, as the
block synchronizes both edges itself. Each low pulse must last at least four
cycles of its own clock. ``s_axi_bvalid`` and ``s_axi_rvalid`` follow the
fall of ``axi_rst_n`` through logic alone, a path that the functional
constraints leave untimed, since it has no clock; the pin's rise cannot
change them (the interface document, Resets). After ``rst_n`` is released, the table clear takes
about 260 cycles, during which the request ready outputs stay low and the AXI
port takes no write. ``test_mode`` must be 0 in mission mode, because it
bypasses the reset synchronizers.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget outside the block
   * - ``cN_req_*``, ``cN_rsp_*``
     - north, above pipe N
     - 450 ps each way on ``clk``
   * - ``s_axi_*``
     - west
     - 1.0 ns each way on ``axi_clk``
   * - ``rst_n``, ``axi_rst_n``, ``test_mode``, ``scan_*``
     - west
     - 3.0 ns each way in the test modes
   * - ``clk``
     - south, middle
     - 
   * - ``axi_clk``
     - west
     - 

Responses have no ready, so every cluster must take every response. Drivers
are taken as BUFx4_ASAP7_75t_R, and loads as 5 fF on cluster and test ports and
10 fF on AXI ports.

Routing and power
-----------------

The block routes on M1 to M7. Over its whole outline it leaves a third of the
M7 tracks free for the chip's packet fabric, which may route there without
blockage. Supply pins are M7 straps, 0.544 um wide, a VDD and a VSS strap 1.0 um
apart in each gap between the reserved tracks, so one pair every 5.76 um across
the whole die. The chip's grid above M7 should reach every pair. The block's
static drop stays within 3% of the
supply per rail, measured from its M7 pins, split as 2.0% inside a partition
and 1.0% at the top. The chip's grid above M7 adds its own drop.

Spare cells and metal-only changes
----------------------------------

Both levels of both revisions carry spare cells (``spare_*``) with their inputs
tied low and their outputs open, as the specification's Spare cells section
plans them. The spare flip-flops are on ``clk`` and on no scan chain. Checks of
the chip that flag constant or unused cells should list them.

The member select is interim until the hash definition is approved. The
approved mapping is made on the routed final partition in metal only, as the
rehearsal ``eco1`` was. Outline, pins, the base layers and the top's layout stay
as signed off. The steps for a change named ``eco2``:

1. Write the mapping into ``lpm_member_select`` of a copy of
   ``build/final/src`` (``make final-src``), keeping its ports and a member
   below the size for every size from 1 to 16, and save the difference as
   ``eco/eco2_rtl.patch`` in the form of ``eco/eco1_rtl.patch``. Only that
   module may change.
2. Give the reference model the mapping (``member_select`` in
   ``model/lpm_model.py``), write its vectors with ``gen_vectors_final.py``, and
   save the final bench's matching changes (``member_of`` and the directed
   checks of ``sizes`` and ``spread``) as ``eco/eco2_bench.patch``.
3. Add ``designs/lpm_pipe_eco2.json``, ``designs/lpm_top_eco2.json``,
   ``signoff/lpm_pipe_eco2.toml`` and ``signoff/lpm_top_eco2.toml`` as copies of
   the ``eco1`` files with ``eco2`` in every path.
4. Run ``make eco-synth ECO=eco2`` and compare its netlist with the routed one
   (``build/final/lpm_pipe/6_final.v``) around the member select, to find the
   smallest edit. The registers must keep their names, which the ECO stage
   checks.
5. Write the edit as ``eco/eco2_patch.tcl`` in the form of
   ``eco/eco1_patch.tcl``: ``register_output`` names a register's output net,
   ``spare_gate FUNCTION {PIN NET ...} NAME`` takes the nearest free spare of a
   function (XNOR2, NAND2, AOI21 and so on) and gives its new output net, and
   ``move_loads FROM TO`` moves every load of a net but the scan inputs onto
   another.
6. Run ``make eco ECO=eco2``. The stage prints the spares used, the loads moved,
   the nets rerouted, the layers changed and the member select's slack before
   and after, and stops with a message if no free spare offers a function.
7. Run ``make signoff-run-pipe-eco2 signoff-run-top-eco2 ECO=eco2``. The
   partition must give SIGNOFF PASS, with ``frozen`` (base layers, pins, pin
   order, outline and every layer that the stage's list of layers changed
   leaves out, written into the configuration's ``layers``), ``equiv`` against the changed RTL's
   netlist and ``rtl`` against the changed RTL. The top must give the final
   top's verdict. Then run ``make check-scan-pipe-eco2 check-flat-timing-eco2
   check-eco-refusal ECO=eco2``, which must pass, and ``make ci ECO=eco2`` for
   the bench, coverage and mutants of the new mapping.

``make handoff`` ships the base and final revisions as built. It does not yet
take a change from ``build/ECO``, so a change that is to ship needs its
partition's netlist, SPEF, GDS and views and the merged top GDS copied in their
place.

Deliverables
------------

``make handoff`` writes five view sets, the base under ``build/handoff/base``,
the final revision (ECMP) under ``build/handoff/final``, its 1.1 GHz speed
grade under ``build/handoff/fast``, its two-row derivative under
``build/handoff/2x2`` and its low-power revision under ``build/handoff/lp``,
after ``make signoff`` has signed them off. Each folder
holds a manifest of checksums.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``gds``
     - ``lpm_top.gds``, the top with the partitions' layout merged in
   * - ``netlist``
     - ``lpm_top.v`` and ``lpm_pipe.v``, the routed netlists with scan
   * - ``spef``
     - ``lpm_top.spef`` and ``lpm_pipe.spef``, extracted from the routed levels
   * - ``constraints``
     - each level's ``func``, ``shift`` and ``capture`` constraints, written out
       from the routed level with the port delays resolved
   * - ``timing``
     - the sign-off setup and hold reports of each level, mode and corner
       (SS, TT, FF), and each level's scan-enable tree in shift mode at SS and
       FF (worst setup, hold and slew at its SE pins, with the two paths)
   * - ``views``
     - ``lpm_top.lef``, the pin and outline definition for the chip top, and
       ``lpm_top_slow.lib``, ``lpm_top_typical.lib`` and ``lpm_top_fast.lib``,
       each written in a session of its own; the partition's LEF and Liberty

The two revisions have the same outline, the same partition placements and the
same pins, which ``scripts/check_identity`` compares in ``make checks``, so the
chip can swap one ``lpm_top`` for the other. The final revision answers a
lookup 10 cycles after the request instead of 8, can return a next hop from a
group chosen by the request's flow hash, and takes the group commands that the
base refuses. Its timing views and netlists differ, and the chip must time it
with its own.

Speed grade
-----------

The 1.1 GHz speed grade is the final revision laid out again for a 909 ps
``clk`` and a 1,818 ps ``axi_clk``. It has the final revision's RTL, outline,
partition places, pins and pin order, so the chip swaps it in with the final
revision's pin and outline definition and times it with the grade's own views,
netlists, parasitics and constraints from ``build/handoff/fast``. The chip's
tree must hold the common edges of ``clk`` and ``axi_clk`` within the same
20 ps as at 1.0 GHz. Its scan chains have the final revision's lengths, but
they are stitched by location after the grade's own placement, so which
flip-flops a chain holds and their order are the grade's own, and test patterns
come from the grade's netlists.
Static IR drop was judged with the SRAMs at 2.2 and 1.1 mW, scaled with the
clock.

Low-power revision
------------------

The low-power revision is the final revision with a clock gate in front of
each of the partition's eight SRAMs, laid out again at 1.0 GHz in the final
revision's floorplan. Its function, latency, outline, partition places, pins
and pin order are the final revision's, so the chip swaps it in with the final
revision's pin and outline definition and times it with its own views,
netlists, parasitics and constraints from ``build/handoff/lp``. The gates'
test enable is ``scan_en``, so the SRAMs are clocked in every shift cycle as
before, and the chains are stitched after the revision's own placement, so
test patterns come from its netlists. Its partition abstract states
``SYMMETRY X``, so a chip flow that places the partitions itself may mirror
them about the x axis, which puts their cluster pins on the south edge.

Two-row derivative
------------------

The two-row derivative is for a chip whose clusters sit north and south of the
engine. It has the final revision's RTL, timing and partition, with the four
partitions in two rows of two, and its own outline of 202.93 x 378.00 um
(specification, Two-row derivative). Clusters 0 and 1 connect on the north
edge above pipes 0 and 1, clusters 2 and 3 on the south edge below pipes 2 and
3, each in the order of the row's pins, and the AXI4-Lite, reset, test and scan
pins stay on the west edge. ``clk`` moves to the west edge, at the middle of
the bus channel between the rows, 189.0 um from the south-west corner, and
``axi_clk`` enters 26.4 um above it. The chip's tree must still hold the two
clocks' common edges within 20 ps at these pins. The block is the row's near
2:1 rectangle turned on its side (1:1.86). The chip takes its pins and outline
from ``build/handoff/2x2/views/lpm_top.lef`` and times it with that folder's
views, netlists, parasitics and constraints, which are the final revision's
except at the top.

The reserved M7 strips start at the block's west edge and repeat every 5.76 um,
1.92 um wide, so the last of the 36 is cut to 1.33 um by the east edge. The
block's M7 straps run the full height between them, and the static IR figure
assumes that the chip feeds every strap along its length, as for the row. The
narrower column has six strap pairs against nine in the row, and the worst
drop is at the command buffer in the column's north end.

The south partitions are the final partition mirrored about its horizontal
axis. Its abstract has no SYMMETRY statement, so a chip flow that places the
partitions itself must allow MX for ``lpm_pipe``. The top's GDS already holds
them in place, so a chip that takes ``lpm_top`` as a block needs nothing more.

The channel between the rows is 18.9 um, wider than the 12 um the
specification asks for (an open item), and the die still meets its 76,750 um2.

