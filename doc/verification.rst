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
     - sustained lookups on all four pipes with no updates in the measured
       window; prints ``lookups_per_cycle`` and ``max_latency_cycles`` and gives
       the activity for power
   * - ``levels``
     - every hit level for IPv4 and IPv6 in every pipe, inside and outside the
       tenant's root
   * - ``vectors``
     - replays ``tests/cases/model_vectors.hex`` from the Python model
   * - ``resets``
     - each reset alone in mid-traffic, with a part-full buffer and a
       half-written command, and an access in the first cycle after each reset
       ends
   * - ``axi``
     - register map, SLVERR cases, full buffer, ordering, back-pressure on B and
       R, AW and W in different cycles
   * - ``updates``
     - adds and deletes at every level with every pipe busy in every cycle;
       prints ``lookups_lost_per_row``
   * - ``review``
     - the review cases R1, R3, R4, R5, R8 and S1, S2, S5
   * - ``chunks``
     - chunk allocation, release and reuse at both levels
   * - ``tenants``
     - roots and defaults across tenants and families
   * - ``random``
     - seeds 1, 2 and 3: random command and lookup mixes

The bench runs in Verilator as the sign-off command builds it and in the
four-state simulator. Before it was run on the RTL, each check was seen to fail
on a faulty behavioural stand-in of the top (13 planted faults, such as a wrong
tag, a latency of 9 cycles, the buffer surviving a core reset and AW taken
without W).

Figures
~~~~~~~

``lookups_per_cycle`` counts lookups taken over all four pipes per ``clk``
cycle in a window of at least 1,000 cycles. ``max_latency_cycles`` is the
largest number of ``clk`` edges from a request's acceptance edge to the edge
that samples its response. ``lookups_lost_per_row`` counts, over the
``updates`` run, the cycles in which a pipe had a request offered and its ready
low, divided by the number of write slots. The requirement allows one cycle in
every pipe for each row written, which is 4 for the engine, and one more in one
pipe for each partial row read while every pipe is busy.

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
       layers, routing layers, chains, their clock domains and lengths, and at
       the top the aspect, channels and the M7 tracks kept free
   * - ``scripts/four_state``
     - a four-state simulation of the top after both resets, in which no control
       output may be unknown, on the RTL and on the netlists
   * - ``scripts/scan_shift``
     - a pattern shifted through every chain of a level's netlist, arriving after
       exactly the chain's length
