Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan later added cases S1 to S5. Each row gives the failing
case, its severity, the fix now in the design, and the test or run that covers
it. Bench runs are named by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 10.1.2.0/24 then 10.1.0.0/16 rewrote the level-16 pivot as a leaf, so
       10.1.2.9 answered at level 16. 10.1.0.0/20 over 10.1.2.16/28 did the same
       one level down and leaked the level-32 chunk.
     - high
     - A pivot keeps its pointer and the route is pushed into the child's
       inherited entries at both levels. Shadows hold inherited or own length,
       and chunk tables hold parent and inherited route.
     - bench ``review`` (/24 then /16, /28 then /20, lookups at every level);
       model tests; update model A
   * - R2
     - Changing one /24's next hop read the row from pipe 0 and wrote it, so
       pipe 0 lost two lookups per row.
     - high
     - Pointers live in the top's chunk tables, bitmaps come from the shadows,
       full rows are written without a read, and a read rides on a write slot
       or takes an idle cycle of the selected pipe.
     - bench ``load`` prints the lookups lost per row written
   * - R3
     - A tenant command needs about 73 bits and a delete with its cover about
       69, more than one 64-bit word.
     - high
     - Commands are one or two 64-bit words, pushed by their last AXI write.
     - bench ``axi`` and ``review`` push two-word commands and abandon a
       half-written one
   * - R4
     - With root 2001:db8::/32, ::/0 → 1 and 2001:db8::/32 → 2 sharing one
       field, either 2001:db8:5::1 or 2400:cb00::1 came back wrong.
     - high
     - The root route is a short entry of length 0, gated by the root match,
       below every longer short route and above the default.
     - bench ``levels`` and ``review`` (root route alone, default alone, both)
   * - R5
     - Adding 10.1.32.0/19 took four entry-row slots sharing one bitmap row;
       a bitmap sent whole with the first slot gave 10.1.56.1 the old next hop
       at level 24.
     - medium
     - Each slot writes the bitmap row as it stands after its own entry row,
       computed from the shadows.
     - bench ``load`` and ``review`` check every response against the table
       state at its acceptance
   * - R6
     - An AXI reset alone cleared the write pointer, and the engine then ran
       stale rows. A core reset alone cleared only the read pointer and
       replayed old commands.
     - high
     - A core reset clears both pointers and a half-written command, an AXI
       reset only the slave and a half-written command, and no write is taken
       until the clear ends.
     - bench ``resets``
   * - R7
     - A closed clock gate kept a short entry through a core reset, and pipe 3's
       ready rose before the first clear slot reached it.
     - high
     - Clock gates pass the clock in reset, and a pipe's ready stays low until
       the clear's last slot, flagged on the bus, has passed it.
     - bench ``resets`` (request in the first cycle of ready); four-state
       simulation after reset
   * - R8
     - With every level-32 chunk in use, adding 10.2.5.0/28 filled a level-24
       chunk, then was refused and leaked it. Only the last error was visible.
     - medium
     - Every resource is checked before the first slot, and the error register
       keeps a sticky count and the first refusal's row and cause.
     - bench ``review`` (no chunk at either level, full bucket, full short
       table, tables unchanged, error register)
   * - R9
     - The middle column stacks 169.2 um of macros, leaving 0.8 um of a 180 um
       partition for keep-outs under a 10 um north band.
     - high
     - No north band; the partition height is the tallest column plus its
       keep-outs, and the port registers sit at the north ends of the strips.
     - floorplan check in CI (keep-outs, macros inside the core, orientation)
   * - R10
     - The split of the 520 ps response budget between the partition and the
       top left the top's clock latency to the partitions unplaced.
     - medium
     - The top's tree brings each partition's clock pin early by the
       partition's insertion delay, so that all registers arrive within 30 ps
       of the top's mean.
     - flat timing script and the top's clock check, every mode and corner
   * - R11
     - At 0.11 to 0.13 um2 a cell, a 108 um wide partition started near 30%
       utilization, and narrowing it broke 2:1.
     - medium
     - The top moves to a west column, the south strip keeps only the bus, and
       the partition width comes from the first synthesis.
     - first synthesis and floorplan record in runs/; utilization and aspect
       checks
   * - R12
     - With about 2,900 flops per partition, four chains each gave chains of
       650 to 1,250 flops, and the final revision cannot add pins.
     - medium
     - Six chains per partition and four at the top, on 28 scan pins.
     - scan shift simulation through every chain; chain-length check
   * - S1
     - Re-adding 10.1.2.0/24 with a new next hop found the entry's own length
       not shorter than 24, so lookups kept the old one with no error.
     - high
     - A route overwrites covered entries of its own length or shorter,
       inherited ones and those in child chunks included. Adding an existing
       route replaces its next hop at every level.
     - bench ``review`` (re-add at every level); model tests
   * - S2
     - The engine tracked only free short entries, so re-adding 10.0.0.0/8 took
       a second entry and a delete could not find it.
     - high
     - The top keeps each short entry's family, tenant, prefix and length. An
       add reuses a matching entry, a delete clears it.
     - bench ``review`` (add, re-add, delete of a /8); model tests
   * - S3
     - An AXI reset falling just before an edge reached some slave flops inside
       their setup window through the synchronizer's asynchronous clear.
     - medium
     - Both reset edges are synchronized by plain flops, and a reset pulse must
       last four cycles of its clock.
     - bench ``resets``; the crossing check of the reset synchronizers
   * - S4
     - Same-edge paths between ``clk`` and ``axi_clk`` had no margin for the
       skew between the two clock pins, so 40 ps of chip skew broke hold.
     - medium
     - The constraints add 20 ps of pin-to-pin skew to the setup and hold
       uncertainty between the clocks, and the integration notes give 20 ps as
       a limit on the chip.
     - sign-off timing in every mode; integration notes
   * - S5
     - Deleting 10.1.3.0/24 beside 10.1.2.128/25 left every level-24 shadow
       inherited, so the chunk was released under a live level-32 chunk and
       10.1.2.200 fell to the /16.
     - high
     - A level-24 chunk is released only when its entries all inherit and no
       level-32 chunk in use names it as parent.
     - bench ``review``; model tests

The final revision (ECMP) changes the architecture, so its specification was
reviewed in the same way, by a reader who had only the requirements and that
text. The reader worked group sets, group routes at every level, sizes 0 to 17,
bases near 16383, rewrites under traffic and each reset through it, and
recomputed its budgets. Two faults came back.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - 611 added flip-flops and about 250 um2 take the partition's starting
       utilization from 50% to 56 or 57% in the fixed outline, not the about
       54% of the requirements, and the text left open which figure the
       floorplan check holds.
     - medium
     - Measured at the first synthesis: 55.5%. The floorplan check holds the
       final revision to 49 to 59%, about 54% with the base's five points
       either way. The 70 flip-flops that the group write could save would give
       55.0%, so the design keeps them; the placed partition routes and meets
       timing in the base outline.
     - ``scripts/check_floorplan --revision final`` in ``make checks``, which
       also gives the utilization with and without the spare cells: 56.5% at
       the start and 74.6% placed with them, 55.5% and 73.6% without
   * - F2
     - The S8 depth of 17 levels left out the fan-out of the selected size to
       the 16 partial products and the 5% OCV; at 40 ps a level the path needs
       756 ps of its 755.
     - medium
     - The budget was settled on the routed partition: 22 cells in 802 ps, most
       of them LVT and SLVT, +40.0 ps of slack at SS with OCV. The stage
       boundary stays, and the specification gives the measured path.
     - final partition's sign-off timing; flat timing of the final revision

One remark needed no change to the plan: the constraints take ``axi_clk`` as
aligned with ``clk`` at the pins, which the chip's divider and tree must
guarantee. Case S4 puts a number on that requirement.

A signed-off block must also take a late change without new base layers. That
case was added to the table once both revisions had signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The approved member select, or a fix of the update engine's state logic
       or a pipe's stage control, would reach a signed-off level with no spare
       cell and no flow stage that turns an RTL change into a metal-only one, so
       every base layer would be made again.
     - high
     - Spare clusters in both levels of both revisions, spread by area with a
       dense one at each expected site (specification, Spare cells), and an ECO
       stage that patches the routed final partition onto them. Rehearsed with
       a fold of the hash ahead of the multiply on eight spares.
     - ``lpm_pipe_eco1`` and ``lpm_top_eco1`` sign-off (frozen base layers,
       ``equiv`` and ``rtl`` against the changed RTL); ``check-eco-refusal``
       in ``make checks``

The 1.1 GHz speed grade's budgets and closure plan (specification, Speed grade)
were read against the requirements by a reader who had no part in them. The
reading came after the grade's first trial layouts, so its cases use the
layout and sign-off reports of those layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The member select section promised the approved mapping about 550 ps
       after the size select. At 909 ps flat timing reaches the end of the
       size select at 716 ps and the path closes at +48 ps, so the mapping has
       about 480 ps, and a mapping built to 550 ps would miss by some 70 ps.
     - high
     - The member select section gives both figures and asks the approved
       mapping to meet the smaller. The 664 ps row is stated as a floor, since
       the routed registers measure under the budget's bounds.
     - flat timing on the grade (``check-flat-timing-fast``); the
       ``member_select`` class of ``flow/path_classes.tcl``
   * - V2
     - The ECO stage and its rehearsal run on the final revision only. The
       grade carries spares, but no change has been rehearsed on it, so an
       approved mapping would reach the grade untried.
     - medium
     - Open. The grade's layout keeps the spare plan, and the same patch is to
       be run on ``build/fast`` with its own sign-off configurations.
     - none yet
   * - V3
     - Ports that drive clock-gate enables (``rst_n``, ``req_valid``) have
       about 146 ps inside at 909 ps, not the table's 359 ps, because the
       gates' clocks arrive some 136 ps ahead of the registers' mean. The
       first layout missed by 4.8 ps on ``rst_n`` into a gate's enable.
     - medium
     - A budget row for a port's path into a gate's enable, LVT clock gates at
       the grade, and a ``gate_enable`` class in ``flow/path_classes.tcl``.
     - ``lpm_pipe_fast`` sign-off slack; the class script on the routed grade
   * - V4
     - The reset's 550 ps was called the cluster's budget, but the cluster's
       100 ps for a port buffer and wire does not describe the reset's path.
     - low
     - Derived from the top's own path, which reaches the farthest partition
       pin about 461 ps after the mean, so 550 ps leaves the top 89 ps.
     - ``partition`` class at the top; flat timing
   * - V5
     - Synthesis made a second copy of the core reset's test bypass gate, which
       the exception on ``u_core_reset_sync.rst_out_n`` does not name, so a path
       from ``rst_n`` through that copy is timed although ``test_mode`` is 0.
       It is the top's worst ``axi_clk`` path at the grade, +71.5 ps at SS in
       a sign-off slack run.
     - low
     - Open. The extra path is pessimistic, not optimistic. Naming the bypass
       gates by query would change the base and final tops' layouts, which stay
       as released.
     - none yet
   * - V6
     - The top's LEF obstructs all of M7 over its outline, including the third
       of the tracks kept free for the chip's fabric, because the abstract
       bloats every occupied layer. This holds for every revision.
     - high
     - The abstract now obstructs M7 only between the reserved strips, which it
       reads from the level's M7 blockages, and the floorplan check reads the
       top's LEF and fails where an M7 obstruction covers a reserved strip.
     - ``fabric_abstract`` in ``check-floorplan-top`` of every revision; the
       self test's bad LEF
   * - V7
     - The identity check compares the partitions' LEFs and both levels' DEFs,
       but not the tops' own LEFs, which the chip swaps.
     - low
     - The identity check also compares the tops' LEFs, their size, origin
       and every pin, between base and final and between final and grade.
     - ``check-identity`` and ``check-identity-fast``; the self test's moved
       pin
   * - V8
     - The integration notes did not mention the grade.
     - low
     - A Speed grade section in the integration notes, and the third hand-off
       folder.
     - ``make handoff``
   * - V9
     - The grade's top has the final revision's RTL, so the command's prover is
       likely to leave the short table's equivalent mutant undecided, as at the
       final top, and the grade had no pending row for it.
     - low
     - A ``tool:`` row for ``lpm_top_fast`` once a run shows the miss, with the
       same stand-in proof as the final top.
     - ``lpm_top_fast`` sign-off; ``check-mutant-proof-final``
   * - V10
     - The closure plan allowed an RTL patch for the grade alone, which would
       break the rule that the grade has the final revision's RTL.
     - low
     - The grade takes no RTL change of its own. A change goes into the final
       revision and both are signed off again.
     - specification, Speed grade
   * - V11
     - The 909 ps table gave the top's scan ports 450 ps although chain 31 runs
       on ``axi_clk`` at 1.0 ns, and mixed inside figures with and without the
       uncertainty.
     - low
     - Corrected in the table.
     - specification, Speed grade

The two-row derivative's plan (specification, Two-row derivative) was read
against the requirements by a reader who had no part in it. The reading came
after the channel's trial layouts and worked its cases through the routed
layout at 18.9 um, which was then signed off unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The channel between the rows is 18.90 um against the 12 um limit, and
       the plan's cause, the 714 nets across the middle, did not explain the
       copy probe: with only 357 nets across the middle it still overflowed,
       worst at the channel's mouth, where 856 nets crossed the column's edge.
       No trial had aimed at the mouth.
     - high
     - Every trial is now counted at both cuts. A layout with the
       flip-flops fixed in front of the pins brought the mouth down to 468
       nets (the routed 18.9 um layout has 485) and overflowed by 77,900
       tracks; the copy probe with fixed flip-flops (504 and 400 nets) by
       68,216. The channel's rows cannot hold the bus cells with their wiring
       at 12 um. The miss stands as an open item with these figures.
     - ``check-floorplan-top-2x2`` (``channels`` fails, pending row);
       ``runs/r22_two_row.rst``
   * - W2
     - The plan said the stages stand in front of their pipes' pins and that
       the top's slack at the partition pins shows the budgets hold. In the
       layout stage 1 stands west of the middle (median x 69.6 um against
       pipe 1's pins at 127 to 162 um), pipe 1's ``upd_bm_data[43]`` arrives
       358.8 ps after the mean against a 200 ps budget, and its read-back takes
       602 ps against 250 ps. The row top also exceeds both (312 to 376 ps and
       479 to 579 ps).
     - medium
     - The specification gives the measured shares and says that the top is
       closed on the partition's timing views and flat timing, not on these
       two budgets, in both floorplans. Listed as an open item.
     - sign-off ``slack`` at the top; ``check-flat-timing-2x2``
   * - W3
     - The trials' record did not exist, a figure matched no router pass, and
       two trials change the top's RTL, which the derivative allows only with
       a path report.
     - medium
     - ``runs/r22_two_row.rst`` gives each layout's settings and the router's
       last overflow line. The two RTL trials are named probes, not
       candidates, and no RTL change is made.
     - run record and table
   * - W4
     - The plan gave no IR figure for the narrower column's straps (six pairs
       against nine in the row).
     - low
     - The specification and README give the sign-off figure; the integration
       notes ask the chip to feed the M7 straps along their length.
     - sign-off ``ir`` on ``lpm_top_2x2``
   * - W5
     - The 20 um spare grid gives the channel no small cluster (its squares
       hold less than half rows), so 1,180 bus cells lie more than 14 um from
       a spare, up to 139 um. The row's south strip has the same gap.
     - low
     - Listed as an open item of both floorplans; no change.
     - none
   * - W6
     - The plan said 14 strap pairs cross every partition; over pipes 0 and 2
       it is 13.
     - low
     - Corrected.
     - sign-off ``grid`` and ``lvs``
   * - W7
     - The derivative's configuration named an RTL change that is not there,
       its clock-tree script said ``clk`` enters the south edge, and its stage
       scripts were copies of the row's, so a fix to one would not reach the
       other.
     - low
     - Both texts corrected; the derivative's stage scripts other than the
       floorplan and placement read the row's.
     - the stage scripts
   * - W8
     - The integration notes lacked the ``axi_clk`` pin's distance from
       ``clk`` (26.35 um), the reserved M7 strips' alignment, the strap feed
       and the turned shape.
     - low
     - Added.
     - ``make handoff``

The low-power revision's plan (specification, Low-power revision) was read
against the requirements before its first layout by a reader who had no part
in it. The reading worked its cases through the patched RTL, simulated the
final and the low-power partition side by side, and probed the final routed
partition with a gate put in front of four macros in memory.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan timed a gate's enable against the macro's 50 ps setup. The
       gate's own setup is 82 to 87 ps (RVT ICGx1) at its clock pin, which
       sits up the tree by the gate's delay. Level 24's enable had 107.6 ps
       at the macro in the final layout; with the gate at the macro's place
       the probe left about 60 ps, and a gate hung higher, as the row gates
       are, would miss.
     - high
     - The specification budgets the enable at the gate, and the revision
       takes its clock gates in LVT (``flow/grade_lp.tcl``).
     - sign-off ``slack`` at SS on ``lpm_pipe_lp``
   * - L2
     - Hold at the macros' inputs at FF was only 15.9 to 20.3 ps in the final
       layout. A gate left where the leaf buffer stood delays the macro's
       clock, and the probe gave -50 to -55 ps on every input. Hold buffers
       on ``ce_in`` also delay the gate's enable, which is the same net.
     - high
     - The specification states both windows; the tree builder balances the
       macros' clocks through their gates, and the routed layout is judged at
       both corners.
     - sign-off ``slack`` (hold at FF) on ``lpm_pipe_lp``;
       ``6_final.macro_clocks.rpt``
   * - L3
     - Function, ports, cycles and latency: the macro models keep ``rd_out``
       with the chip enable low, so a gated edge changes nothing. A row write,
       a read-back, a chunk fill before its pointer write, shift and capture
       and a reset in mid-traffic gave the same ports and row registers in
       every one of 7,665 cycles in both revisions.
     - none
     - The side-by-side bench is kept as an own check.
     - ``check-trace-lp``; the locked bench on ``lpm_pipe_lp`` and
       ``lpm_top_lp``
   * - L4
     - In scan shift ``scan_en`` forces the gates open, so the macros make the
       same random reads and writes as in the final revision; in capture
       each gate follows its enable, and the rows capture the same values. The
       scan-stitched netlist was not simulated in the reading.
     - low
     - none needed
     - ``check-scan-pipe-lp``, ``check-scan-top-lp``
   * - L5
     - The eight gates do not pass the clock during reset, which the
       specification said of every gate. In a four-state simulation a gate is
       unknown until its enable is known, and a lookup of an unwritten row
       makes a chunk level's enable unknown, as in the final revision.
     - low
     - The specification names the exception.
     - ``check-four-state-rtl-lp``, ``check-four-state-netlist-lp``
   * - L6
     - The plan counted five gates; the patch adds eight.
     - low
     - Corrected.
     - the patch
   * - L7
     - The saving of 15.2 mW a partition is sound: the sign-off's activity
       comes from a simulation with the gate's latch, so a gated clock pin
       toggles only on enabled cycles.
     - none
     - none needed
     - sign-off ``power`` on ``lpm_pipe_lp``
   * - L8
     - The 420 and 640 ps budgets leave about 337 and 115 ps inside by the
       final partition's paths, and the read-back is the one to watch. The
       plan said the update bus enters the slot registers; it enters the
       notice registers, their gate's enable and the ready decode. The top's
       constraints read neither budget, and the two-row derivative's 602 ps
       leaves 6% of margin.
     - low
     - Text corrected; the margin for the derivative is stated.
     - sign-off ``slack`` on ``lpm_pipe_lp``
   * - L9
     - ``SYMMETRY X`` lets a chip place a partition mirrored, which moves its
       cluster pins to the south edge.
     - low
     - The integration notes say so; the two-row derivative is the case that
       needs it.
     - ``make handoff``
   * - L10
     - The patch's comments quoted the workload's percentages.
     - low
     - Shortened to the instance power that each gate attacks.
     - the patch
