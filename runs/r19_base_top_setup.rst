Base top setup between releases 1.1 and 1.2
===========================================

The base top's sign-off setup slack at SS fell from +104.2 ps in release 1.1 to +60.9 ps in release 1.2.
In release 1.2 the limit is the update engine's path from ``u_engine.pass[42]`` to ``u_engine.row_read[2]``,
whose capturing clock arrives 46.1 ps before the launching one. Release 1.2 also brought the spare-cell
stage, with a dense cluster of 62 spares and six spare flip-flops on ``clk`` beside the engine's state
registers, so the spares were the first suspect. They are not the cause. The skew is as large in release
1.1, and the whole loss is in the data path, which the repair on global routes sized down towards its
10 ps margin.

We compared the routed databases of both releases (release 1.1 from commit 5a2f766, release 1.2 from
commit cd627fb). Release 1.1 has no stored sign-off timing, so ``signoff run --only slack`` was run again
on a copy of its top (checkout of 5a2f766 with the release's DEF and partition views). It gives
``setup_slack_ns=0.10422`` as recorded. Release 1.2's own sign-off folder was read as it is.

Where the slack went
--------------------

The two releases' sign-off paths at SS, same launch and capture registers (arrivals in ps, launch late
and capture early, as the timer takes them):

.. list-table::
   :header-rows: 1

   * - ``pass[42]`` to ``row_read[2]``
     - release 1.1
     - release 1.2
   * - setup slack
     - +157.6
     - +60.9
   * - launch clock at ``pass[42]``
     - 359.2 (``clkbuf_leaf_52_clk``)
     - 332.7 (``clkbuf_leaf_43_clk``)
   * - capture clock at ``row_read[2]``
     - 309.1 (``clkbuf_leaf_8__05449_``)
     - 286.6 (``clkbuf_leaf_6__05449_``)
   * - skew, launch less capture
     - 50.1
     - 46.1
   * - clock reconvergence credit
     - 23.4
     - 21.4
   * - data path
     - 749.8
     - 849.5
   * - library setup
     - 35.8
     - 34.8

The skew is 4 ps smaller in release 1.2, and the data path is 99.7 ps longer. The top's worst path in
release 1.1 was not an engine path at all but ``rst_n`` to ``u_cmd_buffer.read_pointer_seen[4]`` on
``axi_clk`` (+104.2), with the worst ``clk`` path at +112.4 (``u_engine.pass[57]`` to a level-24 chunk
owner). The engine's worst ``clk`` slack therefore fell by 51.5 ps.

The skew is not a tree fault. The ``row_read`` registers are clocked through the clock gate
``u_engine.u_computed_gate``, whose own tree is two buffers deep, while the ``pass`` and ``group``
registers sit eleven levels down the ``clk`` tree. The builder balances them: their mid arrivals differ by
under 1 ps (305.0 and 305.2 ps at ``6_final``). The two branches part four to six levels below the
root, and 5% OCV on the 110 to 160 ps of unshared tree shows as 45 to 50 ps of skew, of which the
reconvergence credit returns 21 to 31 ps. The engine's ``row_read`` paths pay 17 to 25 ps for it in every
layout we looked at, release 1.1 included, and so does the final revision's top (see below).

The data path was lost at the repair on global routes. The same pair (``group[1]`` to ``row_read[3]``,
the limit at the flow's own timing) through the stages of release 1.2, from the stage databases::

    4_cts     slack  79.2  launch 336.8  capture 288.8  skew 48.0  credit 21.6  data 829.6
    5_1_grt   slack  29.7  launch 370.0  capture 319.9  skew 50.1  credit 24.2  data 879.8
    6_final   slack  42.4  launch 326.9  capture 281.2  skew 45.7  credit 20.9  data 867.9

The clock tree did not change after ``4_cts``, but the data path grew by 50 ps at ``5_1_grt``. Seven
endpoints failed on global routes before that repair (worst ``u_pipe3/scan_in[0]``), and once any end
fails, the repair's last step sizes every cell for slack and area (``5_1_grt.log``)::

    [INFO RSZ-0094] Found 7 endpoints with setup violations.
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -70.605 |     -215.8 |      7 | u_pipe3/scan_in[0]
          30f |      47 |    2885 |        3 |      0 |     0 |    +0.0% |   20.318 |        0.0 |      0 | u_engine.row_read\[3\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 2885 instances: 603 up, 0 up match, 255 down, 2027 VT

This step took the engine's cone from +79.2 to +29.7 ps, towards the top's global-route margin of
10 ps. On the path the buffer ``rebuffer549`` went from BUFx6f_ASAP7_75t_R to BUFx3_ASAP7_75t_L.
Release 1.1 ran the same step (1,515 cells resized), but its engine cone came out of placement
differently. Its
placement repair had kept a rebuilt cone (``remap3036``, ``remap3037``) that release 1.2's took back
(row ``3rx``), and its worst slack rose from +56.6 at ``4_cts`` to +75.5 at ``5_1_grt``. The two
placements differ although the top's netlist and scan database are byte for byte the same. The only
input of the placement stage that changed is the partition's timing views, because the partition was
laid out again with its own spares. Timing-driven placement follows the partition's pin timing, so the
two runs part at the placer's first timing-driven repair (142.6 against 141.4 um2 added), with the same
wire length up to that point.

The spares
----------

The top's ``clk`` tree has 4,526 sinks in release 1.2 against 4,506, which are the 20 spare
flip-flops. The dense cluster's six share ``clkbuf_leaf_38_clk`` with ten engine registers
(``word0[51:46]``, ``pass[44]``, ``pass[51:50]``, ``drain[3]``, ``u_chunks24.update_release``), at
306.1 to 306.6 ps mid arrival against 305.5 ps at the state registers. The leaves of the limiting paths
(``clkbuf_leaf_43_clk`` and ``clkbuf_leaf_45_clk`` at launch, ``clkbuf_leaf_6__05449_`` at capture) drive
no spare, and ``clkbuf_leaf_34_clk`` (``pass[65]``) drives one of the small clusters' flip-flops.
We built the top's clock tree again on copies of release 1.2's ``3_spares.odb`` with the release's own
scripts:

.. list-table::
   :header-rows: 1

   * - clock tree run
     - worst setup at ``4_cts``
     - ``group[1]`` to ``row_read[3]``: slack, skew, credit, data
   * - as built (A, equal to the release's ``4_cts``)
     - +47.6
     - +79.2, 48.0, 21.6, 829.6
   * - spare flip-flops taken off ``clk`` (B)
     - +46.2
     - +108.7, 45.0, 25.3, 807.0
   * - no spares, from ``3_place.odb`` (C)
     - +41.3
     - +83.9, 48.2, 30.6, 833.8

Neither run improves the worst slack, and the skew stays between 45 and 50 ps in all three. The
differences in data path come from the repair after the tree, which moves by this much between runs
with small differences in input.

The fix
-------

The cause lies in a setting of the flow, not in the spares. The top's global-route repair aims at 10 ps
while the clock-tree stage aims at 20 ps, so whenever a few ends fail on global routes, the repair's final
sizing gives back slack that the clock-tree stage had kept, on whatever cone happens to be closest. It is
a margin and not a fault: the base and final revisions meet every limit with it, so they stay as released.
The 1.1 GHz speed grade, which has 91 ps less to give, keeps the clock-tree stage's 20 ps on global routes
at both levels (``grade_route_setup_margin`` in ``flow/grade_fast.tcl``, record r20).

We ran release 1.2's global-route stage again on a copy of its ``4_cts.odb``, with the release's scripts
and only the margin or the repair's options changed. With margin 20 we also ran detailed routing and the
ECO stage, and then ``signoff run --only slack`` on the resulting DEF. Every run used the layout tool
at four threads, outside the build folders.

.. list-table::
   :header-rows: 1

   * - global-route repair
     - worst setup at ``5_1_grt``
     - SLVT share at ``5_1_grt``
     - worst setup at ``6_final``
     - sign-off setup, SS
   * - as built, margin 10 (G0, equal to the release)
     - +29.7
     - 6.35%
     - +42.4
     - +60.9
   * - margin 20 (G4)
     - +54.9
     - 4.82%
     - +94.9
     - +93.5
   * - margin 30 (G3)
     - +55.5
     - 7.30%
     - not run
     - not run
   * - margin 10, ``-skip_size_down`` (G1)
     - +57.3
     - 8.71%
     - not run
     - not run
   * - margin 10, ``-few_cells`` (G2)
     - +24.7
     - 3.72%
     - not run
     - not run

With margin 20 the engine pairs end at +103.6 to +155.8 ps at ``6_final``, with the same tree (skew
45.5 to 50.0 ps, credit 21.6 ps) as the release. At sign-off the top's worst setup path is then the
cluster port ``c1_req_valid`` (+93.5 ps), and the engine's worst is ``group[1]`` to ``row_read[0]``
(+111.0 ps). Sign-off hold is +12.5 ps at FF (release +11.8), the router's DRC report is empty and
it finds no antenna violation, as in the release, and the cell area is 59,686 um2 (release 59,692). The
30 ps margin and ``-skip_size_down`` gain as much on global routes but use more SLVT cells, and
``-skip_size_down`` would also change the partition, which shares ``flow/global_route.tcl``.

The final revision's top carries the same structure. Its sign-off worst ``clk`` path is +87.0 ps
(``u_engine.pass[69]`` to ``u_engine.slot_wr_data[98]``), and ``pass[69]`` to ``row_read[1]`` has
+87.8 ps with the launch at 351.5 ps (``clkbuf_leaf_61_clk``), the capture at 304.4 ps
(``clkbuf_leaf_7__05455_``, behind ``u_computed_gate``), 47.1 ps of skew, 29.2 ps of credit and a data
path of 828.5 ps. At the 1.1 GHz grade's 909 ps, release 1.2's base cone as laid out would miss by
about 30 ps. The grade's top, laid out with the 20 ps margin, has its engine class at +77.4 ps at SS on
sign-off parasitics (``flow/path_classes.tcl``, record r20).

Not checked
-----------

- Each variant ran once on one database. The repair's result moves by tens of ps with small input
  changes, which is the finding itself, so the 52 ps gained at ``6_final`` with margin 20 may not repeat
  in full on another layout.
- The margin was not tried on the final revision, and only the slack check of sign-off was run on the
  margin-20 copy of the base top (no electrical, clocks, DRC or LVS). The grade's layouts carry it and
  are signed off in full (record r20).
- That the partition's views alone made the two placements differ was read from the stage's inputs, not
  shown by placing release 1.2's top with release 1.1's views.
- No pictures of the engine's registers, the spares and the tree's leaves were made.
