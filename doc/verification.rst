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
       which the engine refuses
   * - ``axi``
     - register map, SLVERR cases, ordering, back-pressure on B and R, AW and W
       in different cycles, and pushes into a full buffer under full lookup load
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
so a quarter of those reads can add to one cluster's excess. The run has eight
of them in the four-state simulator and nine in Verilator, counted at the engine
in a probe outside the bench, which brings the bound to 3. The run fails if a
cluster offers no request while the count runs, because an idle cluster takes
reads out of turn. The four-state simulator pushes 125 commands in this run and
Verilator 126, so their counts differ.

.. list-table:: Lookups lost per cluster in the ``updates`` run
   :header-rows: 1

   * - RTL
     - simulator
     - cluster 0
     - cluster 1
     - cluster 2
     - cluster 3
     - even share
   * - as designed
     - Verilator (``signoff run --only bench``)
     - 1,235
     - 1,235
     - 1,234
     - 1,233
     - 1,234.25
   * - as designed
     - four-state simulator
     - 1,146
     - 1,141
     - 1,145
     - 1,143
     - 1,143.75
   * - a copy in which cluster 3 is never seen offering a request
     - Verilator, built as the sign-off command builds it
     - 1,411
     - 1,411
     - 1,411
     - 1,503
     - 1,434.00

The bench runs in Verilator as the sign-off command builds it and in the
four-state simulator. Before it was run on the RTL, each check was seen to fail
on a faulty behavioural stand-in of the top (13 planted faults, such as a wrong
tag, a latency of 9 cycles, the buffer surviving a core reset and AW taken
without W).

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
the engine, and one more in one pipe for each partial row read while every pipe
is busy.

Mutants
~~~~~~~

The sign-off command's mutants check runs all twelve runs against mutants of the
RTL. In ``signoff run signoff/lpm_top.toml --only bench,mutants`` the top's
bench caught 26 of the 30 drawn over all modules against a bar of 26, and 18 of
the 20 drawn in control logic against a bar of 14. The ``chunks`` offset case
above was written for one of the 30, which it catches, and the even-share check
in ``updates`` catches another (``lpm_top.sv`` line 282, pipe 3 never seen with
a request offered), which had survived before that check was added. The check on
the clear's last rows in ``resets`` was seen to fail on a copy of the RTL whose
clear skipped rows 248 to 255, but it does not catch the mutant of the clear in
the table below. The four survivors change nothing that the interface lets the
ports show, for the reasons below, which come from reading the RTL and are not
proved.

That count rests on the command's prover replacing a fifth mutant, a
short-table length bit in ``lpm_short_table.sv`` line 99, as proved equivalent.
It did so in five runs and then left the same mutant undecided in the five runs
after them, one of those on the same RTL and bench, so those runs count it a
survivor and read 25 of 30. The release run read 25, and the top's mutant row
stays in the pending list.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
   * - ``lpm_update_engine.sv`` line 1305, the ``ST_PLAN`` match inverted for
       ``child_next_hop``
     - The register is then loaded in every other state from the command's
       fields and flags, which hold still from the way lookup until the child
       pass reads it, so it reads the same value.
   * - ``lpm_update_bus.sv`` line 119, stage 3 address and data not loaded
       during a core reset
     - Pipe 3 reads those registers only with a slot, and every slot loads them.
   * - ``lpm_clock_gate.sv`` line 9, level-32 chunk 14's table clocked on the
       falling edge
     - Its updates land half a cycle early, and the engine never reads a chunk
       table in the cycle in which it changes.
   * - ``lpm_update_engine.sv`` line 763, clear slot 247 flagged as the last
       too
     - The 256 clear slots run back to back and each holds the pipe's ready low,
       so the ready still rises after slot 255.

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
       slow and fast corners with 5% OCV; fails on negative setup or hold slack
       and on a partition register more than 30 ps from the top's mean clock
       arrival
