Verification
============

The design is verified at its ports by one self-checking testbench of
``lpm_top``, written from the interface document and the specification rather
than from the RTL. The partition is tested where it stands, inside the top. A
reference model in Python and two Murphi models of the update protocol came
first, and the bench replays the Python model's vectors in one of its runs.

Testbench
---------

The bench (``tb/``) drives the four cluster ports and the AXI4-Lite port and
checks every response against its own reference model, a plain list of routes
per tenant with the refusal rules of the interface document. A command takes
effect in the model when it is pushed. Until ``STATUS.busy`` has read 0 after
it, a lookup may return the result of any table state from the last command
that surely completed to the last one pushed, because the specification lets a
lookup taken during a command see the tables before or after it. Each pipe must
also never go back to a table state older than one it has already shown.

Every output is judged in every cycle, not only while its valid is high. While
``cN_rsp_valid`` is low the response's tag, next hop and level must be zero, and
while ``s_axi_bvalid`` or ``s_axi_rvalid`` is low the response outputs must hold
the last response (OKAY and zero after an AXI reset). A core reset is timed to
the edge. Counting the first ``clk`` edge that samples ``rst_n`` low as edge 1,
responses due up to edge 3 must arrive, later ones of requests already taken
must not, ``cN_req_ready`` must be low from edge 4, and the data outputs may
show a dropped response at edge 4 only. Counting again from the first edge that
samples ``rst_n`` high, pipe N's ready must first be high at edge 262 + N.

``clk`` runs at the period that ``+period_ns`` gives (1.0 ns) and ``axi_clk`` at
exactly twice that, rising with every second ``clk`` edge. A watchdog ends a
run that hangs, and the last line of a passing run is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - what it shows
   * - ``workload``
     - a table of up to 96 routes over six tenants, then every pipe offered a
       request in every cycle for 2,000 cycles while only register reads run;
       prints ``lookups_per_cycle`` and gives the activity for power
   * - ``levels``
     - every hit level for IPv4 and IPv6 in every pipe, inside and outside the
       tenant's root, then 400 cycles of half-load traffic over the same routes
   * - ``vectors``
     - replays ``tests/cases/model_vectors.hex`` from the Python model
   * - ``resets``
     - each reset alone in mid-traffic, with a part-full buffer and a
       half-written command, both together, and an access in the first cycle
       after each reset ends; the first lookups after the clear, on tenant 255
       and bucket 255 (the clear's last rows), must miss; the first refusal
       after a core reset keeps its row and cause, for each of the 11 ways in
       which the engine refuses; a STATUS read taken at each of the first eight
       edges of a core reset, which may never show clearing 1 with busy 0; 22
       core resets in all, the one at the start included, each timed to the edge
       as above
   * - ``axi``
     - register map, SLVERR cases, ordering, back-pressure on B and R, AW and W
       in different cycles, pushes into a full buffer under full lookup load,
       a STATUS read taken one cycle after a push's response (busy 1, and the
       push seen by the lookups after busy 0), and response outputs held while
       their valid is low
   * - ``updates``
     - adds and deletes at every level, then 60 random commands, with every pipe
       busy in every cycle; prints ``lookups_lost_per_row`` and checks how the
       lost lookups fall on the clusters (see below)
   * - ``review``
     - the review cases R1, R3, R4, R5, R8 and S1, S2, S5, the short table
       filled three times from empty, and a refusal for each exhausted resource
       that leaves every lookup as it was
   * - ``chunks``
     - chunk allocation, refusal, release and reuse at both levels, each chunk
       in turn as the only free one, parent entries at one bitmap offset (see
       below), and deletes that fall to their covers
   * - ``tenants``
     - roots and defaults across tenants 0, 1, 127, 128, 254 and 255, route
       lengths at the edges of each level, and tenant sets racing lookups
   * - ``random``
     - seeds 1, 2 and 3: random command and lookup mixes

The ``chunks`` run puts all 16 level-32 chunks under level-24 entries at offset
9 of their bitmap groups (entries 9, 41 and so on up to 233 of two /16s). It then
fills a third /16's level-24 chunk and rewrites rows of it, and every entry at
that offset, which is no parent, must still answer with its own route. The
engine marks the pivots of a group from its chunk table, so this case is
where a parent record that matches too widely shows.

The ``updates`` run also checks the engine's choice of pipe for reads. Every
cluster offers a request in every cycle while the lost lookups are counted, so
each read goes to the next pipe in turn and every cluster loses the same
lookups to write slots. No cluster may lose more than its even share (a quarter
of all lookups lost) by more than 3. The turns alone allow three quarters of a
lookup. A read that rides on a write slot also takes a turn but costs no lookup,
so a quarter of those reads can add to one cluster's excess. The run has 103
reads, 7 of them riding on write slots, counted at the engine by a probe outside
the bench, which brings the bound to 3. The run fails if a cluster offers no
request while the count runs, because an idle cluster takes reads out of turn.

.. list-table:: Lookups lost per cluster in the ``updates`` run (117 commands)
   :header-rows: 1

   * - RTL
     - cluster 0
     - cluster 1
     - cluster 2
     - cluster 3
     - even share
   * - as designed
     - 1,657
     - 1,656
     - 1,658
     - 1,657
     - 1,657.00
   * - mutant 20 of the sign-off draw, in which cluster 3 is never seen offering
       a request
     - 1,633
     - 1,633
     - 1,633
     - 1,729
     - 1,657.00

The first row is the same in Verilator (``signoff run --only bench``) and in the
four-state simulator. The second comes from the mutants check's own build of the
bench, run with ``+signoff_mutant=20``.

The bench runs in Verilator as the sign-off command builds it and in the
four-state simulator, and both must do exactly the same thing, so every run
gives the same commands, lookups and figures in both. Three things in the bench
keep it so. The clocks are two-state variables that start at 0, because a
four-state clock that starts unknown gives a falling edge at time 0 that
Verilator does not see. Tasks wait for an event that the pipes' step raises at
each falling edge, rather than for the edge itself, because the order in which
processes woken by one edge run is left open. And each random number is drawn
by a statement of its own, because the order of the operands of a
concatenation and of a call's arguments is left open too, and Verilator
evaluates both arms of a ``?:`` whose arms call functions. Idle AXI payloads
come from generators of their own, so that the test's numbers do not depend on
how long the design takes to answer. Before these rules the ``updates`` run
pushed 125 commands in the four-state simulator and 126 in Verilator.

Before it was run on the RTL, each check was seen to fail on a faulty
behavioural stand-in of the top (13 planted faults, such as a wrong tag, a
latency of 9 cycles, the buffer surviving a core reset and AW taken without W).
The checks of outputs while their valid is low and of the reset timing were seen
to fail on copies of the RTL with one fault each (the response tag loaded while
the lookup is invalid, the response valid without its reset, ready one cycle
late after the clear, ``s_axi_rdata`` loaded in every cycle and ``s_axi_bresp``
set once B is taken), all of which the bench passed before.

Figures
~~~~~~~

``lookups_per_cycle`` comes from the ``workload`` run. It counts the lookups
taken over all four pipes per ``clk`` cycle in a window of 2,000 cycles or a
little more, in which every pipe is offered a request in every cycle and no
command runs. ``max_latency_cycles`` is printed by every run, and the figure we
quote is the ``workload`` run's. It is the largest number of ``clk`` edges from
a request's acceptance edge to the edge that samples its response, and any
response that is not exactly 8 cycles late fails the run anyway.

``lookups_lost_per_row`` comes from the ``updates`` run. It counts the cycles in
which a pipe had a request offered and its ready low, summed over the four
pipes, and divides them by the fewest that any one pipe lost. Every write slot
costs each pipe exactly one lookup, so that divisor stands for the number of
write slots, and a read slot that lands on a busy pipe adds one to the sum. The
requirement allows one cycle in every pipe for each row written, which is 4 for
the engine, and nothing more. A partial row changed while every pipe is busy
costs one lookup more in one pipe (the specification, Slots), so the figure
above 4 (4.002 in the base, 4.008 in the final revision) is a miss of the
requirement.

Mutants
~~~~~~~

The sign-off command's mutants check runs all twelve runs against mutants of the
RTL. In ``signoff run signoff/lpm_top.toml --only lock,design,bench,coverage,mutants``
on the RTL with the 32 scan ports, the top's bench caught 25 of the 30 mutants
drawn over all modules, against a bar of 26, and 18 of the 20 drawn in control
logic, against a bar of 14. The same run on ``signoff/lpm_pipe.toml`` caught 27
of 30 and 19 of 20 in the partition. The draw is the one made before the scan
ports grew, number for number. The ``chunks`` offset case above was written for
one of the 30, which it catches, and the even-share check in ``updates`` catches
another (mutant 20, ``lpm_top.sv`` line 282), which had survived before that
check was added.

None of the five survivors changes a port in any cycle, the data outputs while
their valid is low included, so no test can catch them, and the top stays one
short of its bar on this draw. Mutant 26 is equivalent outright, and the
command's prover can't decide it on the whole top within its own limits. A
survivor gets a second proof step (``dprove`` after ABC's correspondence passes)
under a CPU limit of 20 s, and this mutant's step reaches that limit and is
ended by it, with an empty log, in every run (``runs/r14_top_mutant_proofs.rst``).
The same step run by hand without the limit proved the mutant equivalent after
31 s of CPU, 38 s in the final top, and the command's ``patience`` setting does
not raise the limit. The pending list keeps the row as a fault of the command.
In its place ``make checks`` runs ``tools/mutant_proof.sh``, which proves
``lpm_short_table`` with this mutation equal to the original module with the
equivalence tool, on both revisions, and ``scripts/self_test`` sees it fail on
the same compare with bit 2 inverted. The other four change only state that no
port shows, for the reasons below. These come from reading the RTL and are not
proved. The prover finds mutant 11 not equivalent from a start of zeros, since
it changes what a reset loads.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port changes
   * - 2, ``lpm_update_engine.sv`` line 1305, the ``ST_PLAN`` match inverted
       for ``child_next_hop``
     - The register is read only in ``ST_CHILD``, into the child pass. The
       mutant loads it in every state but ``ST_PLAN``, with the value that
       ``ST_PLAN`` would give, from the command words, ``way_pivot`` and
       ``refuse``. Three plans reach ``ST_CHILD``: a /16 add or delete over a
       pivot, a /17 to /24 add over a pivot, and a /17 to /24 delete. From
       ``ST_PLAN`` until then the words and ``way_pivot`` hold, because they
       load only in ``ST_WORD0``, ``ST_WORD1`` and ``ST_CHUNK24``, and
       ``refuse`` stays low. The one exception is a /16
       delete, whose chunk's inherited length falls to 0 and raises ``refuse``
       from the second ``ST_PASS`` cycle on. The register then keeps the 0 that
       it loaded in the first ``ST_PASS`` cycle, which is what ``ST_PLAN``
       gives. So it holds the same value in every ``ST_CHILD`` cycle.
   * - 11, ``lpm_update_bus.sv`` line 119, stage 3 address and data not loaded
       during a core reset
     - Stage 3 keeps the last slot's addresses and data through the reset,
       where the design takes what comes down the bus. Pipe 3 copies them in
       the reset into its notice register, its slot registers of S0 to S4 and
       the data fields of its short-table entries. Each of these is read only
       under a flag that the reset clears (the notice's valid, the slot's write
       and read flags, an entry's live bit), and the slot that sets a flag
       loads its register with it. What differs is the address and data at
       pipe 3's macros while their enables are low.
   * - 16, ``lpm_clock_gate.sv`` line 9, level-32 chunk 14's table clocked on
       the falling edge
     - Chunk 14's record changes at the falling edge before the rising edge at
       which it changes in the design, so only a register that samples it at
       that rising edge could tell. An allocate, release or new inherited
       length, asked for in ``ST_PLAN``, ``ST_PARENT_WAIT``, ``ST_AFTER`` or
       ``ST_CHILD``, lands in the first ``ST_PASS`` cycle, in which the pass
       sequencer is idle and nothing samples a chunk table. The own-route bits
       change in ``P_COMPUTE`` of a level-32 pass, a cycle that sends no slot
       and samples nothing that reads them. In a core reset everything sampled
       is reset or loaded again before use.
   * - 26, ``lpm_short_table.sv`` line 99, bit 0 of entry 25's length inverted
       in one compare of pipe 0
     - The compare drawn is the one of care bit 11, length greater than 3. For
       a 4-bit length that is bit 3 or bit 2, which bit 0 does not reach.
   * - 27, ``lpm_update_engine.sv`` line 763, clear slot 247 flagged as the last
       too
     - A pipe marks itself cleared when a flagged clear slot enters, but its
       ready also needs a cycle without an incoming write slot. The engine
       issues the 256 clear slots in 256 consecutive cycles, since nothing can
       stall ``ST_CLEAR``, and the bus keeps them back to back, so slots 248 to
       255 hold every pipe's ready low until slot 255 has passed, as before. A
       core reset during the clear resets the mark in every pipe with the
       engine. The check on the clear's last rows in ``resets`` failed on a copy
       of the RTL whose clear skipped rows 248 to 255, and the exact edge of
       the ready is now checked, but neither can tell this mutant.

Reference model and update models
---------------------------------

The Python model, its tests and the Murphi models are described in the update
models document. ``make -C model test check-vectors`` runs the model's tests and
checks that the vectors are generated identically and equal the committed file.
``make model`` also runs the Murphi models, which take about three minutes and
are not part of CI.

Own checks
----------

The sign-off command judges the bench, coverage, mutants, gate-level
simulation, equivalence, timing and layout. The project's own scripts cover the
rest, and each one is seen to fail on the bad inputs in ``tests/cases/checks``
by ``scripts/self_test``.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
   * - ``scripts/check_floorplan``
     - the placed level against the floorplan and scan targets: starting
       utilization, macro columns and orientations, keep-outs, pin edges and
       layers, routing layers, chains, their clock domains and lengths, the SLVT
       share, and at the top the aspect, channels, the M7 tracks kept free and
       the top's own M7 wires (none on a reserved track, at most two thirds of
       the tracks). ``make checks`` runs it on both final DEFs
   * - ``scripts/four_state``
     - a four-state simulation of the top after both resets, in which no control
       output may be unknown, on the RTL and on the netlists
   * - ``scripts/scan_shift``
     - a pattern shifted through every chain of a level's netlist, arriving after
       exactly the chain's length
   * - ``scripts/flat_timing``
     - both final netlists linked flat, the top's SPEF and the partition's SPEF
       under each ``u_pipeN``, in the functional, shift and capture modes at the
       slow and fast corners with 5% OCV. It fails on negative setup or hold
       slack, at the SE pins in shift too, and on a partition register more than
       30 ps from the top's mean clock arrival. It cannot run unless
       ``test_mode`` and ``scan_en`` hold the mode's values at the top's ports
       and at their loads in every partition (``scan_en`` free in shift), or if
       shift times no SE pin
   * - ``tools/mutant_proof.sh``
     - the top's equivalent mutant of the short table (bit 0 of entry 25's
       length in the compare ``length > 3``) applied to ``lpm_short_table`` and
       proved equal to the original module by the equivalence tool
   * - ``scripts/check_identity``
     - the two revisions against each other: die and rows of both levels, the
       place and orientation of each partition, every pin of ``lpm_top`` and of
       ``lpm_pipe`` (direction, use, layer, rectangle and edge), the
       partition abstract's size, origin, SYMMETRY statement and pins, and the
       top abstract's size, origin and pins. A top abstract may state no
       SYMMETRY in any revision, and a partition abstract's SYMMETRY must be
       the other revision's unless the difference is declared
       (``--final-partition-symmetry``, the low-power revision's ``X``)
   * - ``scripts/reset_cones``
     - the top's routed netlist, walked from every ``s_axi_*`` input through
       combinational cells to each flip-flop, clock gate, macro or partition
       that it reaches: all must lie in the AXI slave (``u_axi``), whose
       registers the AXI reset clears, so that nothing that outlives an AXI
       reset (the command buffer's write pointer and rows, the engine) takes a
       pin that the master's reset may move inside an edge's setup window. It
       lists the slave's registers that each pin reaches

``make checks`` runs them on every revision's levels and the derivative's top,
47 steps in all, with the identity checks between the revisions. The floorplan check holds the final revision's
partition to a starting utilization of 49 to 59%, about 54% in the base outline.

Shift mode leaves ``scan_en`` free, so the sign-off command's timing and flat
timing time its tree from the top's pin into every SE pin of the scan
flip-flops and clock gates, against the scan ports' budget of 3.0 ns and the
10 ns clocks. Capture holds it at 0. The kit's scan flip-flop has an
unconditional setup and hold check on D and on SI besides those that depend on
SE, so the two modes time the same D and SI paths, and shift adds the SE
checks. Each level's flow puts hold buffers at the ``scan_en`` pin until every
SE pin meets hold by 15 ps at placement, and its routed round checks the SE
pins again. Flat timing prints the worst SE setup, hold and slew in shift.

Final revision
--------------

The final revision's bench is a patch (``eco/final_bench.patch``) on the base's
bench, applied with the RTL patch to a copy under ``build/final/src``. It keeps
the twelve runs of the base, with the latency of 10 and the group commands
accepted, and the sign-off command's limit of twelve runs puts each new part
after a base run in the same simulation, through a ``+final=`` plusarg, each
starting from its own core reset.

.. list-table::
   :header-rows: 1

   * - run
     - final part
   * - ``workload``
     - 16 groups and 32 group routes in the tables; at least 3.99 lookups per
       cycle, with every response exactly 10 cycles late
   * - ``levels``
     - ``group_levels``: a group named from the short table (an IPv4 /8 and the
       IPv6 root route) and from levels 16, 24 and 32 in both families, pushing
       into chunks, replacement both ways, deletes with a group cover, chunk
       release, and empty or never-set groups answering as a miss
   * - ``vectors``
     - the reference model's final vectors, 3,307 records with 1,891 hashed
       lookups
   * - ``resets``
     - ``group_resets``: groups empty after a core reset in mid-traffic, kept
       by an AXI reset alone, and a group set written in the first AXI cycle
       after that reset taking effect
   * - ``updates``
     - ``rewrites``: 24 group sets under full load, each pipe's ready low for
       exactly one cycle each and every request held to the group state at its
       acceptance, then mixed route and group rewrites
   * - ``review``
     - ``sizes``: the interface's worked examples, sizes 0 to 16 at both ends of
       every member's hash range, sizes 17 and 31 and a base past 16383 refused
       with cause 8, changing nothing, then two group sets and two group route
       adds with every reserved bit at 1 (the interface's example among them)
       taken, and one of each refused for its fields (size 17, key length 33),
       checked by the error register and by lookups of every group route in
       the part
   * - ``tenants``
     - ``spread``: 4,096 hashes for every size against the interim mapping, and
       every hash for sizes 3 and 7

Route rewrites under load are checked against a state between the last finished
and the last pushed command, since the number of slots a route command sends is
not fixed, so the snapshot rule is checked exactly only for group sets. The
bench sweeps all 65,536 hashes for sizes 3 and 7 only. The reference model's
tests check every size from 1 to 16 over every hash against the mapping and the
interface's worked examples, size 0 over every hash, and every size from 17 to
31 refused, but they run the model's own lookup and not the RTL. The ``sizes``
part sets every reserved bit of a group command at once, never one bit alone.
The raw commands of the ``axi`` and ``random`` runs keep their random reserved
bits, but only a few of them are group commands. Reserved bits of a tenant set
and of a route delete's second word are never set by the bench, and their
outcome is not specified. The partition's group row is seen only through the
top. The mutants of the final top are the base's five survivors under new
numbers; every mutant drawn in the final revision's own logic was caught.

Member-select rehearsal
~~~~~~~~~~~~~~~~~~~~~~~

The rehearsal's bench is one more patch (``eco/eco1_bench.patch``), applied
after the final revision's, and it changes the final package alone. Its model
takes the member from the folded hash, so every group lookup in every run is
judged against the rehearsal mapping. The directed checks that assumed one
contiguous range of hashes per member now choose a folded value g and look up
the hash that folds to it, which is g folded again.

* ``sizes`` probes both ends of every member's range of g for sizes 1 to 16,
  takes the specification's rehearsal examples in place of the interface's
  (hash 0x0356 for member 1 of size 3, and so on), checks the bench's fold
  against them and against hash 0x12F0 at size 16, and probes the top of the
  next-hop space at the hashes that fold to 0xC000 and 0x3FFF.
* The group checks of ``group_levels``, ``group_resets`` and ``sizes`` look up
  the hashes that fold to 0x0000 and 0xFFFF, besides a random one.
* ``spread`` keeps its sweeps (4,096 hashes of the form 16 i + offset for every
  size, and all 65,536 hashes for sizes 3 and 7) and counts each member over its
  range of g. The fold keeps the low byte, so the sampled hashes fold onto the
  same set of values, and the expected counts and the evenness bar stay as in the
  final revision.
* ``vectors`` replays ``tests/cases/model_vectors_eco1.hex``, which the reference
  model writes with its rehearsal option (``make -C model vectors-eco1``). The
  generator takes each hash that the final sequence names as g and writes the
  hash that folds to it, so the records are the final revision's with their
  hashes folded. The model's tests fail the file when it is replayed with the
  interim mapping.

``signoff run signoff/lpm_pipe_eco1.toml --only lock,design,bench,coverage,mutants``
and the same run on ``signoff/lpm_top_eco1.toml`` gave these results.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - bench, twelve runs
     - all pass
     - all pass
   * - lines
     - 99.5% (429 of 431)
     - 99.7% (1,410 of 1,414)
   * - branches
     - 99.0% (99 of 100)
     - 97.9% (517 of 528)
   * - mutants, all (bar 26 of 30)
     - 29 caught
     - 25 caught, 2 proved equivalent, 1 set aside (fails)
   * - mutants, control (bar 14 of 20)
     - 18 caught
     - 18 caught, 2 proved equivalent

The survivors are the final revision's under the same numbers, in logic that the
rehearsal does not touch: 16, 98 and 105 in the partition, and 2, 12, 19, 29 and
30 with control mutants 102 and 104 in the top. The top therefore stays one
short of its bar, as the final top does. The top's draw put one mutant in the
fold (25, ``folded[8]`` inverted), which ``group_levels`` catches, and the
partition's draw put none there. A copy of the module with a single fault in
the fold, each XOR output inverted and each XOR dropped in turn (16 faults), was
therefore run through ``sizes``, ``spread``, ``group_levels``, ``group_resets``
and ``vectors`` under Verilator, and every one of those 80 runs failed.

The bench tells the two mappings apart. Two builds from the sign-off command's
build line, one with the final revision's bench on the rehearsal RTL and one the
other way round, failed ``+test=review +final=sizes``, ``+test=vectors`` and
``+test=tenants +final=spread``, each at the first group lookup whose hash the
two mappings send to different members (in ``sizes``, 10.1.2.9 answered next
hop 1000 where 1001 was expected). Under the simulator,
the rehearsal bench passes ``sizes``, ``spread``, ``vectors``, ``group_levels``
and ``workload`` on the rehearsal RTL, and the final revision's bench fails
``sizes`` on it in the same way. The other runs were not repeated under the
simulator, and gate-level simulation, equivalence and timing of the rehearsal
were not part of these runs.

The rehearsal's layout is checked by the sign-off of ``lpm_pipe_eco1`` and
``lpm_top_eco1``: ``equiv`` proves the patched partition equal to the changed
RTL's netlist, ``rtl`` to the changed RTL, ``gatesim`` runs the bench on the
patched netlist, and ``frozen`` holds every cell, the fill, the pins and the
layers from V5 up of the final partition, which the changed nets leave
alone. ``make checks`` adds the partition's scan chains (``check-scan-pipe-eco1``), flat timing of the final top with the
patched partition (``check-flat-timing-eco1``), the top's layout against the
final top's (``check-identity-eco1``), and a patch that asks for more XNOR2
spares than the partition holds, which the ECO stage must refuse
(``check-eco-refusal``).

Speed grade
~~~~~~~~~~~

The 1.1 GHz speed grade has the final revision's RTL and bench, unchanged, so
its function is verified by the final revision's bench. Sign-off runs that
bench on the grade's RTL and routed netlists with the clock at 0.909 ns, which
it passes to every run as ``+period_ns``. Coverage and mutants are drawn from
the same RTL and give the final revision's figures. CI runs the grade's lock,
design description and early checks only, because its bench, coverage and
mutants are those of the final revision, which CI runs already.

What is the grade's own is its layout. ``make checks`` runs on it the floorplan
check (with the grade's flow settings and the top's LEF), scan shift through
every chain of both netlists, the four-state simulation on the netlists, flat
timing at 909 ps with the partition clock against the top's, and the identity
check against the final revision, which compares outlines, partition places,
every pin of both levels and both levels' LEFs.

Two-row derivative
~~~~~~~~~~~~~~~~~~

The two-row derivative has the final revision's RTL, bench and partition,
unchanged, so its function is the final revision's. Sign-off runs that bench on
the derivative's RTL and routed top netlist with the final partition's, and its
coverage and mutants give the final top's figures (25 of 30 mutants, the same
five survivors). Its ``levels`` check reads the ``lpm_pipe_final`` run, since
its partition views are that run's files. CI runs its lock, design description
and the early checks on its synthesized top only.

``make checks`` covers its layout: the floorplan check of the two-row plan
(partitions and their orientation, both channels, die area against the locked
goal, pins on their edges and in their partitions' order, every partition pin
of the mirrored partitions on a top track and facing the right way, SLVT, the
M7 strips and the top's LEF), scan shift through every chain of the derivative's
top netlist and the final partition's, the four-state simulation on them, flat
timing with the partition clock against the top's, and a check that every
partition view the derivative's build read is the final revision's file byte
for byte. The self test runs the floorplan check on a misplaced two-row DEF
(pipe 2 in R0, 13 um channels, a south cluster pin on the north edge, ``clk``
on the south edge, a die over the goal) and on a limits file without the area
goal, where it must not pass. The channel between the rows misses its 12 um
(an open item, specification, Two-row derivative).


Low-power revision
~~~~~~~~~~~~~~~~~~

The low-power revision is judged by the final revision's bench and vectors as
they are, on its own RTL (``build/lp/src``) and netlists. Its partition's
coverage is 99.5% of lines and 99.0% of branches, and its mutants 29 of 30 at
the partition and 25 of 30 at the top. One top survivor lies in the new logic:
an SRAM gate's test enable inverted, which keeps the gate open in functional
mode. The macro then sees edges with its chip enable low, which change
nothing, so no bench can catch it, and it stays a listed miss.

The claim that no port changes is checked by ``check-trace-lp``, which drives
the final and the low-power partition with the same 9,200-cycle workload
(``tests/cases/lp/trace_tb.sv``: a table clear, chunk fills ahead of their
pivots under lookups, write and read-back slots under about 90% request load,
slots with ``scan_en`` high, and a reset in mid-traffic) and compares the
responses, read-back words and row registers in every cycle. It also counts
each macro's clock edges, and fails on an edge with an unknown chip enable.
The self test gives it a copy whose level-24 and level-32 low-entry gates take
the high entries' enable, which it must fail at cycle 683. A gate whose test
enable is wrong is outside its reach, as for the bench. ``make checks`` also
runs the floorplan, scan-shift, four-state and flat-timing checks and
``check_identity`` against the final revision on the low-power layout.
