Alderamin-LPM specification
===========================

Alderamin-LPM is the DPU's tenant route lookup engine. It keeps one set of
IPv4 and IPv6 routing tables for 256 tenants and answers longest-prefix-match
lookups from the four packet-processing clusters at once. Each cluster owns a
lookup pipe, and the four pipes hold identical copies of the tables. Software
writes route commands over AXI4-Lite, and an update engine at the top turns
each command into row writes that it broadcasts to every pipe.

The block is built in ASAP7 with the kit's fakeram macros and closes at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It has two levels: the
partition ``lpm_pipe``, hardened once and placed four times, and the top
``lpm_top``. Ports, registers, command formats and the update bus are given in
the interface document, which is the reference for verification. This
document explains how the design works and how its sizes and margins were
chosen.

Lookup
------

A pipe takes one request per cycle and answers it eight cycles later. Every
table works on a 32-bit key. For IPv4 that is the address itself. For IPv6 it
is ``addr[95:64]``, the 32 bits below the tenant's /32 root, so that /48, /56
and /64 routes become key lengths 16, 24 and 32 and use the same tables as
IPv4. An IPv6 result counts only when ``addr[127:96]`` equals the tenant's
root. Address bits 63 to 32 are read by neither family, so the top does not
pass them to the pipes.

The tables of a pipe are:

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - contents
   * - tenant directory
     - fakeram_256x64
     - per tenant: IPv6 root and its valid bit, IPv4 and IPv6 defaults
   * - level 16
     - fakeram_256x128
     - hash buckets of three ways, each a /16 leaf or a pivot to a level-24 chunk
   * - level-24 entries
     - 2 x fakeram_256x128
     - 16 chunks of 256 entries, indexed by ``key[15:8]``
   * - level-24 bitmap
     - fakeram7_128x64
     - two bits per entry giving the origin of the entry's route
   * - level-32 entries and bitmap
     - as level 24
     - 16 chunks under level-24 pivots, indexed by ``key[7:0]``
   * - short prefixes
     - flip-flops
     - SHORT_ENTRIES entries of about 45 bits, compared in parallel

A level-16 bucket is chosen by a hash of the family, tenant and
``key[31:16]``. Each way stores the whole 25-bit key, so a way matches on
equality alone and any hash will do. We picked a plain XOR of rotated bytes
because it fits in one gate level ahead of the macro's address pins.

Routes of key length 16 and more are pivot-pushed. Every entry of a chunk holds
the longest route of length 16 or more that covers it, so a lookup never
backtracks. The bitmap says whether that route is the /16 above the chunk, a
level-24 route or a level-32 route, which gives the hit level without storing
lengths in the entries. Routes of key length 1 to 15 live in the short-prefix
table, which every lookup compares in full and reduces to the longest hit. The
IPv6 route equal to the tenant's root is a short entry of length 0, which
matches anything under the root and ranks below every longer short entry. The
tenant directory holds only the true defaults, 0.0.0.0/0 and ::/0.

Pipeline
~~~~~~~~

The request is taken into the port registers at edge 0 and moves one stage per
cycle. The pipe never stalls.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work in the cycle before the edge
   * - 0
     - S0
     - request into the port registers
   * - 1
     - S1
     - key select, bucket hash, tenant directory and level-16 addresses; short-table compare into a hit vector
   * - 2
     - S2
     - tenant and level-16 rows registered; first half of the short reduction
   * - 3
     - S3
     - root compare, way compare and select, level-24 address; short result and best so far registered
   * - 4
     - S4
     - level-24 rows registered
   * - 5
     - S5
     - lane and bitmap select, level-32 address; best so far updated
   * - 6
     - S6
     - level-32 rows registered
   * - 7
     - S7
     - lane select and final choice into the response registers

The cluster samples the response at edge 8. Every macro output goes into a
register before any logic. Each level's read feeds a compare and a select into
the next macro's address, and without that register the path would carry the
macro's 218 ps clock-to-output (240 ps with the 10% derate of its typical-only
view) as well as the wire between macro columns.

The final choice takes, from the top: a level-32 hit, a level-24 hit, a
level-16 hit (a leaf, or a /16 pushed into a chunk), the longest short-table
hit (the root route last), the tenant's default, and a miss.

Updates
-------

A command is one or two 64-bit words. The last AXI4-Lite write of a command
pushes it into the command buffer, a fakeregfile_128x64 whose write port runs
on ``axi_clk`` and read port on ``clk``. An AXI master may be reset at any
time and then drops its valids at once, inside the setup window of any edge.
The slave's write ready is therefore high for one cycle, and one register
(``write_taken_q``) takes the write at that edge; the response valid, the
holding registers and a push's last row and commit all follow from it in the
next cycle, and the command buffer's free rows count the commit at the edge
that makes it. A write is so recorded whole or not at all. The slave forms
``STATUS.busy`` from the engine's busy, rows counted out of the free rows and
its own clearing term, so a push reads busy from its commit edge, two ``clk``
edges before the engine counts it, and a core reset from the edge at which
clearing first reads 1. The master's pins
reach the slave's registers alone, which the AXI reset clears before anything
else sees them (own check ``reset_cones``). The update engine runs on ``clk``,
takes one command at a time, and checks every resource the command needs
before its first write, so that a refused command changes nothing.

The engine keeps what it needs to plan writes without reading pointers back
from the pipes:

* two shadows (fakeram_256x64), one per chunk level, with 4 bits per entry:
  inherited from above, or the entry's own route length;
* two chunk tables in flip-flops, giving for each chunk whether it is in use,
  its parent (a level-16 way, or a level-24 chunk and entry) and the route it
  inherits;
* a copy of each short entry's family, tenant, prefix and length, so that a
  re-added short route replaces its entry and a delete finds it.

A route of length 17 to 24 needs a level-24 chunk under its /16. Where the
level-16 way is not yet a pivot, the engine takes a free chunk, fills all its
rows with the /16 pushed down (or empty), and only then rewrites the way as a
pivot. Routes of 25 to 32 do the same one level down. Within a chunk, the
route overwrites every covered entry that holds a route of its own length or
shorter, so adding an existing route replaces its next hop. A covered pivot
keeps its pointer, and the route is pushed on into the child chunk's inherited
entries. A delete restores the covered entries to the cover that the command
names. A chunk whose entries all inherit, and which has no child chunk in use,
is released by first rewriting its parent as a leaf with the covering route,
and only then returned to the free list.

Bitmap rows are computed from the shadows and chunk tables. A bitmap row covers
32 entries and so spans four entry rows, and each slot writes the bitmap row as
it stands after that slot's entry row.

Slots
~~~~~

The broadcast bus carries at most one slot per cycle: a row write, its bitmap
row, and optionally a read of another macro. A register stage sits below each
partition, so the pipes see a slot up to four cycles apart. Each pipe takes
one cycle of notice, so its request ready stays a register. A write slot then
moves down the pipe like a lookup and writes each table at the stage where a
lookup would read it. Slots and lookups therefore reach every macro in the
order in which they entered, a lookup sees exactly the writes that entered
before it, and a read sees every earlier write. With chunks filled before
their pointers swap, no lookup sees a partial table.

Only a row that changes in part needs its current contents. Such a read rides
on a write slot of another macro where it can, and otherwise takes a cycle in
which the selected pipe has no request. The engine selects a pipe whose cluster
offered no request in the cycle before, and otherwise the pipes take turns. Only
when that pipe is busy in every cycle does a read cost one lookup, so a partial row changed under full load
costs one cycle more than the requirement's one cycle per row written. The
bench's run with updates under full load reports the lookups lost per row.

After a core reset the engine clears the tenant directory, level 16, both
bitmaps and both shadows in 256 slots, and the reset clears the short tables and
the chunk tables. A pipe's ready stays low until the clear's last slot has
passed it, so every lookup misses until routes are written.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - sinks
   * - ``clk``
     - port, middle of the south edge
     - 1.0 ns
     - pipes, update engine, command buffer read port
   * - ``axi_clk``
     - port, west edge; ``clk`` divided by 2 outside the block
     - 2.0 ns
     - AXI4-Lite slave, command buffer write port

``axi_clk`` is synchronous to ``clk``. The constraints declare it as a clock
generated from ``clk`` divided by 2 at its own port, and paths between the two
are timed as ordinary synchronous paths. The chip delivers the two clocks at
separate pins, so the constraints add a pin-to-pin skew allowance of 20 ps to
the setup and hold uncertainty between them, and the integration notes state
the same 20 ps as a limit on the chip's clock tree. The top's tree balances the
``axi_clk`` sinks against the ``clk`` sinks.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
sampled by two plain flip-flops in its own domain, so both edges of the reset
are synchronous and no register sees the raw pin. The AXI slave's response
valids also take ``axi_rst_n`` itself, so that they are low from the pin's
fall on. Registers use the
synchronized reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. A reset pulse must last four cycles of its clock. The
interface document gives what each reset does alone. Clock gates pass the
clock during reset, so that gated registers such as the short table are
cleared. In the test modes ``test_mode`` bypasses the synchronizers, so the
reset pins reach the registers behind them directly. The functional
constraints cut those paths, so the top's ECO stage also times hold with
``test_mode`` at 1 and puts hold buffers right behind the pins' input buffers
where a path from the pins misses, which lengthens paths from the pins alone.

Scan is full. Chains are stitched by location after a first global placement,
each in one clock domain. A partition has six chains on ``scan_in[5:0]`` and
``scan_out[5:0]``, and the top has seven on ``clk`` and one on ``axi_clk``, so
the top's ``scan_in[31:0]`` and ``scan_out[31:0]`` serve 32 chains: 24 through
the partitions and 8 of the top's own. The longest chain sets the tester's
shift time, so no chain of either level or revision may hold more than 850
flip-flops, and no chain of the top's own may be longer than the partition's
longest. The pins are fixed from here on, and the final revision keeps them.
Shift runs at 100 MHz.

The shift mode leaves ``scan_en`` free, so its tree is timed from the pin into
every SE pin of the scan flip-flops and clock gates, setup and hold, at SS and
FF, at both levels and flat. It takes the scan ports' budget of 3.0 ns outside.
The registers nearest the pin would otherwise see it change ahead of their own
clock edge, so each level's pin first drives a chain of hold buffers ahead of
the tree. Capture holds ``scan_en`` at 0 and functional mode at 0.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``axi_clk``
   * - func
     - 0
     - 0
     - 1.0 ns
     - 2.0 ns
   * - shift
     - 1
     - 1, timed as free
     - 10 ns
     - 10 ns
   * - capture
     - 1
     - 0
     - 10 ns
     - 10 ns

Budgets
-------

Timing closes at SS with 5% OCV on cells and nets, 10% on the SRAMs (their
views are typical only), 30 ps of setup and 8 ps of hold uncertainty, and hold
also at FF.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - derivation
   * - cluster ports at the top
     - 450 ps outside, each way
     - the clusters sit next to the engine
   * - cluster ports at a partition
     - 550 ps outside, each way
     - 450 ps plus 100 ps for the top's port buffer and wire
   * - response register to die pin
     - 520 ps
     - 1000 - 450 - 30 ps, counted from the mean register arrival
   * - partition registers against the top's mean clock arrival
     - within 30 ps
     - the port budgets count from that mean, so the top's tree brings each partition's clock pin early by the partition's own insertion delay
   * - AXI4-Lite ports
     - 1.0 ns outside, each way, on ``axi_clk``
     - distant fabric
   * - scan and test ports
     - 3.0 ns outside, each way
     - 10 ns shift period
   * - macro to row register
     - 240 ps plus wire
     - 218 ps clock-to-output with 10% derate
   * - row register to next macro address
     - 915 ps less clock skew
     - 1000 ps less 30 ps uncertainty and 55 ps macro setup with its derate
   * - latency
     - 8 cycles, 10 in the final revision
     - the pipeline table; the final revision adds two stages
   * - throughput
     - 4 lookups per cycle with no updates
     - less one cycle in every pipe per row written
   * - SLVT
     - at most 32% of cells at each level
     - leakage at SS

Sizes
~~~~~

The macros of a partition are five fakeram_256x128 (16.72 x 84.0 um), one
fakeram_256x64 (16.72 x 42.0 um) and two fakeram7_128x64 (16.72 x 21.6 um),
8,447 um2 in all. The top holds two fakeram_256x64 shadows and the
fakeregfile_128x64 command buffer (8.36 x 33.6 um).

The plan estimated about 23,000 cells and 2,600 to 3,000 flip-flops for a
partition, and 12,000 cells of the top's own. The first synthesis at SS gave
far fewer cells, so the short-prefix table takes the largest accepted size, 32
entries, and the planned sizes below are corrected to the synthesis. Logic is
neither padded nor cut to meet the old estimate.

.. list-table:: Synthesis at SS (``make synth``)
   :header-rows: 1

   * - level
     - short entries
     - cells
     - flip-flops
     - clock gates
     - standard-cell area
   * - ``lpm_pipe``
     - 24
     - 9,710
     - 3,933
     - 34
     - 1,717.5 um2
   * - ``lpm_pipe``
     - 32
     - 10,987
     - 4,321
     - 42
     - 1,940.4 um2
   * - ``lpm_top``, partitions as blocks
     - 32
     - 17,627
     - 4,734
     - 83
     - 2,605.4 um2

The block therefore holds about 61,600 cells as synthesized, against the
104,000 first estimated. The partition's flip-flops are above the plan's
figure mostly because every write slot moves down the pipe with its row data
(about 1,300 flip-flops of notice and slot registers), and the top's because
each of the four bus stages holds a whole slot and a read-back word. With 28
scan pins the first full pass had chains of about 720 flip-flops in a
partition and 1,500 in each of the top's three ``clk`` chains, so that shift at
100 MHz took 15 us per pattern. The chains are therefore set from these counts:
the top's ``clk`` flip-flops are spread over seven chains of about 640, below
the partition's 721, and the tester's shift time per pattern falls to about
7.2 us, set by the partition's chains. The final revision adds about 100
flip-flops to each partition chain (see Final revision).

The partition's height is set by its tallest macro column, the middle one:
42.0 + 21.6 + 21.6 + 84.0 = 169.2 um, plus the keep-outs at its ends. Its
width is set from the synthesis with 32 short entries (1,940.4 um2), so that
standard-cell area over the core less macros and keep-outs is 50%. That gives a
partition of 77.92 by 174.96 um. The die is then the west top column, four
partitions with channels of at most 12 um, and the two strips above and below
them, near 2:1.

Floorplan
---------

.. code-block:: text

     north edge:      c0_* pins      c1_* pins      c2_* pins      c3_* pins
    +-------+-------------------------------------------------------------+
    | top   | port buffers                                                |
    | AXI,  +-------------+--+-------------+--+-------------+--+----------+
    | cmd   | u_pipe0     |  | u_pipe1     |  | u_pipe2     |  | u_pipe3  |
    | buf,  |             |  |             |  |             |  |          |
    | shad- |             |  |             |  |             |  |          |
    | ows,  +-------------+--+-------------+--+-------------+--+----------+
    | engine| update bus, read-back, a register stage per pipe            |
    +-------+-------------------------------------------------------------+
     west edge: s_axi_*, axi_clk, rst_n, axi_rst_n, test_mode, scan_*    clk: middle of the south edge

The top column along the west edge holds the AXI slave and the reset logic
beside their pins, the command buffer, the two shadows, the chunk tables and
the engine. The update bus leaves its south-east corner and runs east along the
south strip with a register stage under each partition's south edge, and the
read-back bus returns along it. ``clk`` enters at the middle of the south edge,
which halves the trunk to the outer partitions.

Each partition has three macro columns with two logic strips between them.

.. list-table::
   :header-rows: 1

   * - column
     - macros, north to south
     - pins face
   * - west, MY
     - level 16, level-32 low
     - east
   * - middle
     - tenant directory, level-32 bitmap, level-24 bitmap, level-32 high
     - west, but the level-24 bitmap east
   * - east, R0
     - level-24 low, level-24 high
     - west

Requests enter over the west half of the partition's north edge and responses
leave over the east half, so data flows in at the north-west and out at the
north-east. The left strip holds the request registers, the hash, the tenant
and level-16 compare, the level-32 select and the final choice. The right
strip holds the short table, the level-24 select and the response registers.
Signals cross the middle column on M5 and M6, which the macros leave free. The
cluster pins are on M5 in the order of the die pins above them. Update,
read-back, reset, scan and clock pins are on the south edge.

Partitions route on M1 to M6 and the top on M1 to M7. Over a partition the top
has only M7, which is vertical, so every east-west top net stays in the top
column or the two strips. A third of the M7 tracks over the whole outline is
kept free for the chip's packet fabric by routing blockages.

Power
-----

Each partition has M1 and M2 rails with M5 and M6 straps, and its supply pins
on M6. The top's M7 straps run across the die, join the partitions' M6 pins
and feed the top's own grid. The 3% static IR limit per rail is shared out as
2.0% inside a partition and 1.0% at the top, because the drops add. The
analysis takes 2.0 mW for each fakeram_256x128 and 1.0 mW for every other
SRAM, so 13 mW of macro power in a partition and 3 mW at the top.

Spare cells
-----------

A signed-off level must be able to take a late change in metal alone, so each
level carries spare cells. The changes we expect are the approved member select,
which keeps the module's ports and needs XOR folds, compares and selects on the
hash ahead of the multiply, and a fix of the update engine's state logic or of a
pipe's stage control, which needs two-input gates, AOI and OAI gates, a select
and, for a new state bit, a flip-flop. Every level gets the same small cluster,
and each expected site gets a dense one.

.. list-table:: Spare clusters
   :header-rows: 1

   * - cell
     - small cluster
     - dense, partition
     - dense, top
   * - NAND2x1, NOR2x1
     - 2 each
     - 6 each
     - 8 each
   * - AND2x2, OR2x2
     - 1 each
     - 4 and 2
     - 4 each
   * - INVx1
     - 2
     - 6
     - 8
   * - XOR2x1, XNOR2x1
     - 1 each
     - 8 each
     - 2 each
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - 3 each
     - 4 each
   * - AO22x1, the select (with an inverter)
     - 1
     - 4
     - 4
   * - BUFx2
     - 1
     - 4
     - 4
   * - SDFHx1
     - 1
     - 4
     - 6
   * - total
     - 16
     - 61
     - 62

The kit has no two-input multiplexer in its 7.5-track library, so AO22 with an
inverter on the select stands in. The cells are RVT at the sizes that synthesis
uses, since a metal change can't swap a threshold voltage or a size. The hash
and state registers are scan flip-flops with an inverted output only, so a fold
of two register bits is an XNOR of their QN nets. The dense partition cluster
therefore holds eight of each.

The small clusters are spread by area, not by function. One sits in every 20 um
square of the core that is at least half rows, at the centre of those rows, so
a gate anywhere in the logic lies within about 14 um of a spare of each kind.
The dense cluster sits at the centre of the member select's
registers in the partition (``s7_hash`` and ``s8_member``, or in the base the
response registers, beside which the final revision places the member select)
and of the update engine's ``state`` and ``phase`` registers at the top. The
squares follow from the floorplan alone, so both revisions get the same
clusters.

.. list-table:: Spares by level (``make checks``, floorplan check of the final DEFs)
   :header-rows: 1

   * - level
     - clusters
     - spares
     - share of the level's cells
     - area with ties
   * - partition
     - 16 small, 1 dense
     - 317
     - 2.6% (final), 2.9% (base)
     - 41.2 um2
   * - top
     - 14 small, 1 dense
     - 286
     - 1.6%
     - 36.8 um2

A change of the kinds above takes a few tens of gates, which a dense cluster and
its neighbours cover, and the spread spares cover a fix anywhere else. The top's
share is lower because its logic is spread thinly over the west column and the
south strip, and the clusters follow the area.

Every input is tied low, through a TIELOx1 for each 12 inputs, and every output
is left open. The gates and ties are dont_touch, so that repair neither sizes nor
removes them. The flip-flops are not, because the tree builder skips a
dont_touch sink. They take ``clk`` before the tree is built and sit on it like
any register. They stay off the scan chains, so that the chains keep the lengths
for which the test program is written. A change that uses a spare flip-flop
stitches it into a chain as part of that change.

The spares are placed by a stage of their own after placement and before the
clock tree, and legalization moves placed cells by 0.26 um on average to make
room. In the partition they raise the starting utilization from 55.5% to 56.5%
in the final revision (49.4% to 50.4% in the base) and the placed utilization
from 73.6% to 74.6% (65.2% to 66.2%). At the top the placed utilization goes from
19.6% to 19.8% (19.4% to 19.6% in the base).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change is made on the routed final partition by the ECO stage (``make eco``).
The changed RTL is synthesized alone, and its registers must keep the names of
the routed netlist. A patch script, written by hand for each change, names the
registers and nets and asks for gates by function. The stage takes the nearest
free spare of that function to the nets' pins and moves the loads onto its
output. It stops with a message when no free spare offers a function. No cell
may move or change size, and the fill stays.

Only the nets that the patch changed are routed again, and only on M1 to M4, so
that their new wires touch the lower masks alone. Left to itself the router
moves the wires of other nets to make room, so while the changed nets are
routed every other net is held as fixed special wire, and afterwards its own
wire is put back as it was. The stage reads the routed partition from its DEF
for this, because nets can be held only in a design read that way. It then
checks the whole partition for routing violations and broken wiring, compares
every net's wires and every layer's shapes with the start, and stops if a net
outside the patch has changed.

A changed net also gives up its old wire. In the rehearsal four of the hash
nets had a hop of 1.4 to 2.7 um on M5, and their new routes stay on M1 to M4,
so M5 and V4 change by that removal alone. The rehearsal's sign-off therefore
holds V5 and every layer above it unchanged. A later change states its own
frozen layers in the same way, from the stage's list of layers changed.

The final top keeps its own layout and is timed with the changed partition's
views. The integration notes give the steps.

Final revision
--------------

The final revision adds ECMP. A route may name one of 16 next-hop groups in
place of a next hop, and each pipe keeps a group table that gives every group a
base and a size. The request's flow hash picks a member of the group, and the
next hop is the base plus the member. The base revision already carries what
this needs: ``req_hash`` reaches every pipe, the update bus addresses the group
table as target 6, entry kind 3 marks a group in every table, and opcodes 4 and
5 are the group commands, which the base refuses. The outline, the partition
placements and all pins stay as in the base revision, and a script compares the
two revisions' outline, placements and pins. The command and row formats, the
mapping from hash to member and the results are given in the interface
document, in its Final revision section.

Group table
~~~~~~~~~~~

Each pipe holds 16 groups in flip-flops (``lpm_group_table``). A group is a
14-bit base and a 5-bit size. A size of 1 to 16 gives that many members, with
next hops from base to base + size - 1, and a size of 0 leaves the group
empty. The four pipes hold identical copies, like every other table. Each group
has its own clock gate, as the short-table entries do, and S8 reads the table
through a 16-way select on the group number.

A group set reaches the pipes as one write slot of target 6, which carries the
group number, the base and the size. It costs one lookup cycle in every pipe,
like any row write, and needs no read. The slot moves down the pipe in its
bubble like every other slot and writes the whole group eight edges after it
took its place in S0, at the edge where a lookup in that place would register
its member. A lookup therefore sees
exactly the group writes that entered its pipe before it, and the base and size
that it uses always come from the same write. The group table has no read-back,
because the engine never needs its contents.

A route that names a group is a route like any other. Its value holds the group
number in bits 3:0 with zeros above, and its kind is 3 in whichever table it
lands: a short entry, a level-16 way, or chunk entries. The pipe ranks it
exactly as it ranks a next-hop route, and the group number becomes a next hop
only after S7.

Stages S8 and S9
~~~~~~~~~~~~~~~~

Stages S0 to S7 do the work of the base revision, with two additions. The flow
hash is registered at S0 and moves down with the tag, and each candidate result
(short table, level 16, level 24 and level 32) carries a group flag beside its
14-bit value. The registers that drive the response in the base revision now
hold the final choice for S8.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work in the cycle before the edge
   * - 8
     - S8
     - base and size of the group that the result names, selected by its group number, and the member from the hash and the size, or a miss where the group is empty
   * - 9
     - S9
     - next hop from the base and the member for a group result, else the S8 value, into the response registers

The cluster samples the response at edge 10, so the latency is 10 cycles, the
specification's bound. The response registers stay at the north end of the
right strip and drive the ports as in the base revision, so the port budgets do
not change. The group table, the member select and the adder are placed beside
them. The hash crosses the middle column on M5 and M6 with the other signals,
and since it is registered in every stage its wire has a whole cycle.

Member select
~~~~~~~~~~~~~

The hash definition awaits the customer's approval, so we fix an interim
mapping and keep it in one module, ``lpm_member_select``. It takes the 16-bit
hash and the group's size and returns the 4-bit member, which is the product of
the two shifted right by 16 bits. Each member thus gets a contiguous range of
hash values, and the ranges differ in length by at most one value, which is as
even as a modulo would make them. The approved mapping will replace this module
alone. It must keep the module's ports, give a member below the size for every
size from 1 to 16, and fit in what S8 leaves it after the size has been
selected. That is about 550 ps at SS at 1.0 GHz and about 480 ps at the 1.1 GHz
speed grade, whose flat timing reaches the end of the size select at 716 ps
(Speed grade below), and the approved mapping must meet the smaller figure. The module's output for size 0 is not used.

We chose the multiply over a true modulo for its depth. A modulo by any size
from 1 to 16 is a division of the hash, about 12 dependent steps of a 5-bit
compare and select, some 50 gate levels or 1.5 to 2 ns at SS. That needs two
more stages, and the 10-cycle bound has no room for them. The multiply takes
the size 16 as a shift (the member is then ``hash[15:12]``), so its array is 16
by 4 bits with four partial-product rows.

The S8 path starts at the S7 result register and ends at the member register.
Its budget at SS takes the clock-to-output, setup and skew of the scan
flip-flops from the path reports of the routed base partition (``make
pipe-final``):

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1000
   * - setup uncertainty
     - -30
   * - setup of the S8 register
     - -50
   * - clock to output of the S7 register
     - -130
   * - clock skew between the two registers
     - -35
   * - left for gates and wire
     - 755

The first estimate gave the path 17 gate levels. The review of this revision
found that it left out the fan-out of the selected size to the 16 partial
products of its row and the 5% OCV, which together take the margin at 40 ps a
level. The routed partition settles it. Its latest path is this one, from
``u_result_select.choice_value[2]`` to ``u_group_result.s8_member[3]``. In the
sign-off run of release 1.2 (``make signoff`` on a fresh clone, record r17) it
has 17 cells, most of them LVT and SLVT, and 819 ps from the launching
register's clock pin, 78 ps of which are its clock-to-output. The member
register's clock arrives 30 ps before the launching register's, and sign-off at
SS with OCV gives the path +96.4 ps of slack. Hold into the member registers
has +51.9 ps at FF. At the 1.1 GHz speed grade the same path, rebuilt by
synthesis at 909 ps, has +57.7 ps of setup at SS and +67.6 ps of hold at FF in
the grade's sign-off run (record r20). The select of the size with its
fan-out to the 16 groups takes about 390 ps of it. The select of the base runs
beside it and goes straight to a register. S9 (a 4-bit add with its carry into
the upper 10 bits, the sum, and the choice of next hop) has ample margin.

Member-select rehearsal
^^^^^^^^^^^^^^^^^^^^^^^

The approved mapping will come late, when the final partition is already
routed, so we rehearse that change now with a mapping of our own. It is a
rehearsal and not the approved mapping, and it stands for whatever the approval
brings. It folds the hash before the multiply:

``g = {hash[15:8] ^ hash[7:0], hash[7:0]}``

``member = (g * size) >> 16``

The fold keeps the low byte and XORs it into the high byte. Each value of g
therefore comes from exactly one hash, and folding g again gives that hash
back. Because g is a 16-bit value like the hash, the product shifted right by
16 bits is below the size for every size from 1 to 16, as in the interim
mapping, and each member gets as many hash values as it does there. The range
of g that a member takes is contiguous, but its hashes are spread over the
whole hash space. A group of size 16 takes ``g[15:12]``, which is
``hash[15:12] ^ hash[7:4]``.

Example: group 5 with base 1000 and size 3, as in the interface document's
example, at both ends of each member's range of g.

.. list-table::
   :header-rows: 1

   * - ``cN_req_hash``
     - g
     - member
     - ``cN_rsp_nexthop``
   * - 0x0000
     - 0x0000
     - 0
     - 1000
   * - 0x0055
     - 0x5555
     - 0
     - 1000
   * - 0x0356
     - 0x5556
     - 1
     - 1001
   * - 0x00AA
     - 0xAAAA
     - 1
     - 1001
   * - 0x01AB
     - 0xAAAB
     - 2
     - 1002
   * - 0x00FF
     - 0xFFFF
     - 2
     - 1002

For size 16, hash 0x12F0 folds to 0xE2F0 and takes member 14, where the
interim mapping gives member 1.

In ``lpm_member_select`` the change is the fold alone, eight XOR gates between
the hash register and the multiplier, with the ports and the rest of the module
as they are. In the routed partition they are eight XNOR2 spares, because the
hash registers drive only their inverted outputs and the multiplier's gates
already take the inverted hash bits. The fold lies on the hash side of the
multiply, and the hash comes straight from its S7 register, while the latest S8
path runs through the size select, so the S8 budget above holds. The ECO
stage's own timing of the routed partition gives the paths into the member
registers +85.3 ps at SS before the change and +83.7 ps after, while the paths
from the hash registers go from +328.5 to +266.5 ps.

The rehearsal is kept as two patches in ``eco/``, one for ``lpm_member_select``
and one for the bench, on top of the final revision. ``make eco1-src`` applies
them to a copy of the final revision's patched sources in ``build/eco1/src``,
so the final revision's RTL, bench and layout stay as they are. The change is
then made in metal only on the routed final partition.

Next hop
~~~~~~~~

S9 adds the member to the base in 14 bits. The engine refuses a group set whose
base plus size exceeds 16384, so base + member never passes 16383 and the adder
never wraps. A result that names an empty group becomes a miss in S8, with next
hop 0 and level 0. The group's route has already won the longest match by then,
so a shorter route or the tenant's default does not answer in its place. A group
result keeps the level of the route that named the group (2 to 5), so the
clusters see the same levels as in the base revision.

The tenant's defaults stay plain next hops. The directory row has one spare bit,
and a group flag for each family would need two.

Group commands
~~~~~~~~~~~~~~

The engine takes a group route add exactly as a route add, with the same
resources, checks and slots. Only the value differs, being kind 3 with the
group number. The shadows hold route lengths only, so they treat a group route
like any other, and pivot pushing pushes the group reference. A chunk filled
under a group leaf gets kind-3 entries of that group, and a group route pushed
into a child chunk writes its kind and group into every entry that inherits.
Entries that the engine reads back keep their kind, so the engine carries a
kind bit with every value it writes (the new route, the inherited route and the
cover). A delete removes a route whatever its value, and its cover may be a
group route. A released chunk's parent is rewritten with the cover, group or
next hop.

The engine does not check that a group is set when a route names it, and it
keeps no copy of the group table. Such a check would need that copy and a count
of the routes naming each group, so that emptying a group in use could be
refused as well. Software sets a group before naming it, and until then a route
that names it answers as a miss.

A group set is checked before its slot. It is refused when the size exceeds 16
or the base plus the size exceeds 16384, and a refused group set changes
nothing. The error register counts it with a cause of its own, 8. The base
revision's cause field has 3 bits and its seven codes are all taken, so the
final revision widens the field into bit 27 of the error register, which reads
0 in the base.

Resets
~~~~~~

A core reset sets the size of every group to 0, as it clears the short table
and the chunk tables, so every group is empty when the clear ends. The clear's
slots do not touch the group table. The base fields are not reset, because an
empty group never reads its base. An AXI reset alone leaves the group table and
the routes as they are. It drops a half-written command, and commands already
pushed, group commands among them, still execute.

Flip-flops and area
~~~~~~~~~~~~~~~~~~~

The additions to a partition are mostly flip-flops. The group write is carried
in the slot registers that already run to S4 and in new registers from S5 to
S7.

.. list-table:: Added flip-flops in a partition (estimate)
   :header-rows: 1

   * - item
     - flip-flops
   * - group table, 16 groups of 14 + 5 bits
     - 304
   * - flow hash, S0 to S7
     - 128
   * - group write, flags from S0 and data from S5 to S7
     - 77
   * - group flag of the short entries and their reduction
     - 40
   * - group flag of the best result, S3 to S7
     - 5
   * - S8 registers (valid, tag, level, value or base, member, add)
     - 31
   * - S9 registers, which drive the response
     - 26
   * - total
     - about 610

The first synthesis of the final revision (``make final``) gives 4,932
flip-flops in a partition, 611 more than the base, on six chains of 822, within
the limit of 850 but above the first estimate of about 790. The standard-cell
area grows by 249.7 um2 to 2,190.1 um2 (12.9%), two thirds of it in flip-flops,
against the 8% more logic first estimated. In the base outline that puts the
starting utilization at 55.5% rather than about 54% (49.4% in the base), and the
placed partition at 73.0%. It routes without overflow and meets timing, so the
outline stays. Carrying the group write in its own bubble's hash and tag
registers instead would save about 70 flip-flops and 19 um2, which would bring
the utilization to 55.0%, so it was not taken.

Speed grade
-----------

The 1.1 GHz speed grade is the final revision run faster. It takes the final
revision's RTL unchanged and is laid out again at 909 ps in the final
revision's floorplan, so it keeps the outline, the partition places, every pin
and the pin order, and drops into the chip in place of the 1.0 GHz final
revision. ``make fast`` builds it in ``build/fast``. Its sign-off
configurations are ``lpm_pipe_fast`` and ``lpm_top_fast``, with the final
revision's bench run at a 0.909 ns clock.

.. list-table::
   :header-rows: 1

   * - item
     - final revision
     - speed grade
   * - ``clk`` at SS, 0.63 V, 100 C
     - 1.0 GHz (1,000 ps)
     - 1.1 GHz (909 ps)
   * - ``axi_clk``, ``clk`` divided by 2
     - 500 MHz (2,000 ps)
     - 550 MHz (1,818 ps)
   * - SRAM power for the IR drop, fakeram_256x128 and the others
     - 2.0 and 1.0 mW
     - 2.2 and 1.1 mW
   * - lookups per second at 4 a cycle
     - 4.0 G
     - 4.4 G

Everything else is as in the final revision: the uncertainties and OCV, the
cluster and AXI4-Lite budgets at the top, scan shift at 100 MHz, the IR limits,
SLVT at most 32% of cells, latency 10 cycles, at least 3.99 lookups per cycle,
a third of the M7 tracks free and the scan chains. The constraints take the
period and port budgets of each grade from one table, ``constraints/grades.tcl``,
and a grade's own constraints in ``constraints/LEVEL/fast`` only name the grade
and read the level's.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

The budgets outside a level come from delays that do not scale with the clock
(the top's port buffers and wires, a stage register's clock-to-output), so they
stay as derived in Budgets above. What scales is what is left inside.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - inside at 909 ps
     - derivation
   * - cluster ports at the top
     - 450 ps outside, each way
     - 459 ps
     - as at 1.0 GHz, the clusters sit next to the engine
   * - cluster ports at a partition
     - 550 ps outside, each way
     - 359 ps
     - 450 ps plus 100 ps for the top's port buffer and wire, which do not shrink
   * - response register to die pin
     - 459 ps less 30 ps of uncertainty
     - 429 ps
     - counted from the mean register arrival
   * - update bus into a partition
     - 200 ps outside
     - 709 ps
     - the top's stage register under the partition (160 ps) and 40 ps of margin
   * - read-back out of a partition
     - 250 ps outside
     - 659 ps
     - wire, buffer, merge, setup and clock of the top's register (165 ps) and margin
   * - synchronized reset into a partition
     - 550 ps outside
     - 359 ps
     - the top's synchronizer reaches the farthest partition pin about 461 ps after the mean register arrival (116 ps through its second stage and the test bypass, 345 ps of buffered wire), so 550 ps leaves the top 89 ps
   * - scan ports in functional mode, partition and top
     - 700 and 450 ps outside, chain 31 of the top 1.0 ns on ``axi_clk``
     - 209 and 459 ps, chain 31 818 ps
     - as at 1.0 GHz; the ports carry no data in this mode but keep a budget
   * - AXI4-Lite ports
     - 1.0 ns outside, each way, on ``axi_clk``
     - 818 ps
     - distant fabric, as at 1.0 GHz
   * - partition registers against the top's mean clock arrival
     - within 30 ps
     - 
     - as at 1.0 GHz
   * - macro to row register
     - 240 ps plus wire
     - 
     - 218 ps clock-to-output with 10% derate, as at 1.0 GHz
   * - row register to next macro address
     - 824 ps less clock skew
     - 
     - 909 ps less 30 ps uncertainty and 55 ps macro setup with its derate
   * - a port's path into a clock gate's enable at a partition
     - 550 ps outside
     - about 146 ps
     - 909 - 550 - 30 ps, less the gate's clock, some 136 ps ahead of the registers' mean, and its 47 ps LVT setup (237 ps at 1.0 GHz)
   * - S8 member select, gates and wire
     - 664 ps
     - 
     - 909 - 30 - 50 - 130 - 35 ps, the items of the S8 budget in Member select

The member select had 755 ps of gates and wire at 1.0 GHz, and the final
revision's routed path took 741 ps of them (819 ps from the launching clock
pin, less its 78 ps clock-to-output). The S8 budget's clock-to-output, setup
and skew are bounds, and the routed registers measure 79, 17 and 13 ps, so the
664 ps row is a floor and not a limit. Synthesis maps the level at the grade's
period, so it restructures the select of the size and the multiply for the
shorter cycle before layout starts.

The clock gates' enables are the tightest port paths at a partition. The gates
sit some 130 ps up the tree from the registers' mean arrival, and ``rst_n`` and
``req_valid`` reach their enables through the 550 ps budget that counts from
that mean, so about 146 ps are left inside at 909 ps against 237 ps at
1.0 GHz.

Closure plan
~~~~~~~~~~~~

At 1.0 GHz the final revision had +69.9 ps at the partition, +87.0 ps at the top
and +66.4 ps flat, so 91 ps less period would leave each level about 4 to 25 ps
short if nothing else changed. The grade is closed by classes of paths, each
read from the path reports of a placed or routed layout and mended at its cause
(``flow/path_classes.tcl`` gives the worst path of each class):

* macro to row register, and row register to the next macro's address, where
  the wire is long: placement and macro orientation;
* the S8 member select: synthesis at the grade's period, then threshold voltage
  and sizing;
* the cluster ports, the response register to the die pin, the update bus to
  the four partitions and AXI4-Lite: port buffers and the cells on the port's
  path;
* the scan and reset ports' paths in functional mode, which begin or end at
  scan flip-flops and clock gates: those cells' drive and threshold voltage;
* the partition clock against the top's: the top's tree, within 30 ps as at
  1.0 GHz.

Macro places inside the partition stay as in the final revision unless a path
report gives a reason. The grade takes no RTL change of its own. Should a path
report show that no layout change can close a path, the change goes into the
final revision as a patch in ``eco/`` that keeps every port, the 10-cycle
latency and the bench passing, and both the final revision and the grade are
signed off again.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps with RVT, LVT and SLVT cells at the grade's period and takes the
faster ones only where a path needs them. Repair in the layout stages may
choose any of the three. At 1.0 GHz the scan flip-flops and clock gates keep
what synthesis and scan insertion gave them, RVT at 1x nearly everywhere. At the
speed grade repair may also resize the scan flip-flops and take them in LVT and
SLVT, and the clock gates are LVT. The gates sit some 130 ps up the tree from
the registers' mean arrival, while their enables come from the reset port,
whose budget counts from that mean, so an RVT gate's setup missed there by
4.8 ps in the first layout. Repair
on global routes keeps 20 ps of setup margin at this grade, as the clock-tree
stage does, and the routed round mends hold to 8 ps. The SLVT share of each
level is held to 32% by the floorplan check.

Two-row derivative
------------------

A second chip places the engine between its packet-processing clusters, with
clusters 0 and 1 to the north and clusters 2 and 3 to the south. Its
derivative takes the final revision's hardened partition as it was signed off,
with no new partition layout, and gives the top a floorplan of its own with
the four partitions in two rows of two. The top's RTL, constraints and bench
are the final revision's. ``make derivative`` builds only the top, in
``build/2x2``, and its sign-off configuration is ``lpm_top_2x2``, whose
``lpm_pipe`` macro is read from the final revision's partition views, so the
``levels`` check ties it to the ``lpm_pipe_final`` run.

.. list-table::
   :header-rows: 1

   * - item
     - final revision
     - two-row derivative
   * - partitions
     - four in a row, R0
     - pipes 0 and 1 west and east in the north row, R0; pipes 2 and 3 west and
       east in the south row, mirrored about the horizontal axis (MX)
   * - partition views
     - ``lpm_pipe_final``
     - the same GDS, LEF and Liberty files, byte for byte
   * - cluster ports
     - north edge above each pipe
     - ``c0_*`` and ``c1_*`` on the north edge above pipes 0 and 1, ``c2_*``
       and ``c3_*`` on the south edge below pipes 2 and 3
   * - AXI4-Lite, resets, test and scan
     - west edge
     - west edge
   * - ``clk``
     - middle of the south edge
     - west edge, at the height of the bus channel
   * - update bus and read-back
     - south strip, 20 um
     - the channel between the rows, 18.9 um
   * - outline
     - 383.08 x 200.34 um, 76,746 um2
     - 202.93 x 378.00 um, 76,708 um2 (limit 76,750 um2)

Everything else is as in the final revision: 1.0 GHz at SS, the uncertainties
and OCV, the cluster, AXI4-Lite and scan budgets at the top, the IR limit of
1.0% at the top, SLVT at most 32% of cells, the 10-cycle latency, at least 3.99
lookups per cycle, a third of the M7 tracks over the outline kept free for the
fabric, the partition clock within 30 ps of the top's, and spares at the top.

Outline and places
~~~~~~~~~~~~~~~~~~

.. code-block:: text

     north edge:              c0_* pins                 c1_* pins
    +------+----------------------------------------------------------+
    | top  | port buffers                                             |
    |column+---------------------------+--+---------------------------+
    |      | u_pipe0, R0               |  | u_pipe1, R0               |
    | AXI, |                           |  |                           |
    | cmd  |       update, read-back, clock, reset, scan pins         |
    | buf, +---------------------------+--+---------------------------+
    |shad- | bus channel: stages, merges, clock trunk, reset, scan    |
    | ows, +---------------------------+--+---------------------------+
    |engine|       update, read-back, clock, reset, scan pins         |
    |      | u_pipe2, MX               |  | u_pipe3, MX               |
    |      |                           |  |                           |
    |      +---------------------------+--+---------------------------+
    |      | port buffers                                             |
    +------+----------------------------------------------------------+
     west edge: s_axi_*, axi_clk, axi_rst_n (north half), clk (channel),
     rst_n, test_mode, scan_* (south half)      south edge: c2_*, c3_*

The top column along the west edge is 32.9 um wide and holds the AXI4-Lite
slave, the command buffer and the level-24 shadow at its north end, the
level-32 shadow at its south end and the engine between them, next to the
channel's mouth. East of it the partitions stand in two rows with 12.0 um
between the two partitions of a row and 18.9 um between the rows. The two port
strips of 4.05 um above the north row and below the south row hold the cluster
ports' buffers. The channel between the partitions of a row has no rows of its
own and stays free for routing.

Pins for the chip
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge and place
     - layer
   * - ``c0_*``, ``c1_*``
     - north edge, each pin at the x of its partition pin; ``c*_req_addr[63:32]``,
       which no partition reads, in the free slots between the partition's
       ``req_addr[31]`` and ``req_addr[32]``
     - M5
   * - ``c2_*``, ``c3_*``
     - south edge, in the same way below pipes 2 and 3
     - M5
   * - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
     - west edge, north half, from 10 um below the north-west corner to 12 um
       above the channel
     - M4
   * - ``clk``
     - west edge, at the middle of the channel
     - M4
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west edge, south half, from 12 um below the channel
     - M4

A cluster's pins keep the order of its partition's pins, west to east, at both
edges, so the chip's cluster connections are the same as in the row with the
south clusters turned about the horizontal axis.

The mirrored partition
~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract has no SYMMETRY statement, so a placer that honours
the statement places it in R0 only. The derivative must keep the views byte for
byte, so the abstract cannot gain SYMMETRY X. The top's floorplan places the
south row in MX by hand and fixes it (FIRM), which the layout tools and the
sign-off command accept. A chip flow that places ``lpm_pipe`` again must allow
MX for it. Nothing inside the partition depends on its orientation. It shares
no row, well or rail with the top, since the top's rows stop 1.08 um short of
every partition edge, and its own rows alternate N and FS, so they do so after
mirroring too.

Mirroring keeps every pin's x and turns the edges over. In the south row the
cluster pins (``req_*``, ``rsp_*``) face the south edge and the update,
read-back, clock, reset, test and scan pins face the channel, as they do from
the north row. The signal pins are on M5, at the partition's own M5 pitch from
an origin on the top's M5 pitch, so they stay on the top's tracks. The 33 VDD
and 33 VSS supply pins are M6 stripes across the partition's width, 5.4 um
apart. After mirroring they still cross every M7 strap pair over the partition
(13 pairs over pipes 0 and 2, 14 over pipes 1 and 3, one every 5.76 um), and
the top joins them there with V6 arrays, as it does in R0.

The bus channel
~~~~~~~~~~~~~~~

The channel carries every east-west net of the top east of the column: over a
partition the top has only M7, which is vertical. The update bus stages feed
the pipes in the order 0, 1, 2, 3, each a cycle after the one before, and the
read-back merges return in the same order, which the interface fixes (pipe
``k`` takes a slot ``k`` + 1 cycles after the engine sends it, so its ready
drops and rises in that cycle).

.. list-table:: Nets of the bus
   :header-rows: 1

   * - nets
     - bits
   * - a stage's slot to the next stage and to its pipe (valid, write and read
       targets, write address, 128-bit row, bitmap write, address and 64-bit
       row, read address, read pipe, clear)
     - 228
   * - a pipe's read-back to its merge, and a merge's word to the next
     - 129
   * - into a partition (``upd_*``) and out of it (``rbk_*``)
     - 227 and 129
   * - clock, reset, test mode and scan enable to the four partitions, and
       each partition's 6 scan inputs and 6 scan outputs
     - 4 and 48

The west side of the channel holds the engine, pipe 0 and pipe 2, the east side
pipe 1 and pipe 3. Wherever the stages stand, the slot of stage 0 or of
stage 1 must cross to the east for pipe 1, and that of stage 1 or stage 2 must
cross for pipe 3, and the same holds for two read-back words. At least
2 x 228 + 2 x 129 = 714 nets therefore cross the middle of the channel, against
about 430 past pipe 0 in the row.

.. list-table:: Horizontal tracks across the channel
   :header-rows: 1

   * - layer
     - pitch
     - 12 um (44 rows)
     - 18.9 um (70 rows)
   * - M2
     - 7 tracks a row, one under the rail
     - 264
     - 420
   * - M4
     - 48 nm
     - 247
     - 393
   * - M6
     - 64 nm, less the grid's straps
     - about 170
     - about 270
   * - in all
     -
     - about 680
     - about 1,080

The stages and merges are 1,430 flip-flops and 8 clock gates with their merge
gates, about 700 um2, and placement puts them in the channel and in the
column beside its mouth. Their pins and local wires take most of M2 and part
of M4 where they stand. Every layout with the channel at 12 um overflowed in
global routing, and so did every width below 18.9 um (record
``runs/r22_two_row.rst``, which gives the router's last overflow figure of
each and the nets across the column's east edge and across the middle of the
channel, counted on the placed layout):

.. list-table::
   :header-rows: 1

   * - channel
     - layout
     - nets across the column edge, the middle
     - global route, tracks over
   * - 11.88 um
     - stages placed freely, the shadows beside the channel's mouth, the
       channel filled to 30% at most
     - not counted
     - 60,225, with most stages in the column
   * - 11.88 um
     - the shadows moved to the column's ends, the channel filled to 60%
     - not counted
     - 46,082
   * - 11.88 um
     - as the second, with the stages' and merges' flip-flops fixed in front of
       the pins on the sides that let the fewest nets cross
     - 468, 751
     - 77,900
   * - 13.77, 15.93, 17.82 um
     - as the second
     - not counted
     - 28,882, 11,435 and 4,263
   * - 18.90 um
     - as the second
     - 485, 796
     - routes
   * - 19.98 um
     - as the second
     - not counted
     - routes

Two probes with a changed bus, which the derivative's rules do not allow
without a path report and which were not candidates, show that halving the
crossing alone does not open 12 um either. Stages in the order 0, 2, 1, 3 left
11,462 tracks over and fail the bench, because pipes 1 and 2 then take their
slots a cycle late and early. A west copy of stage 1 and merge 1 and an east
copy of stage 2 and merge 2 keep the interface's timing and pass the bench
with 712 more flip-flops, and overflowed by 22,819 tracks placed freely (856
and 468 nets across the two cuts) and by 68,216 with their flip-flops fixed in
front of the pins (504 and 400). At 12 um the channel's 36 rows cannot hold the
stages' cells and their wiring together with some 400 to 800 crossing nets.

The derivative therefore has an 18.9 um channel between the rows, which misses
the 12 um limit. It stands as an open item with this figure and cause. The die
stays within its 76,750 um2, because the column is narrower than in the row
(32.9 um against 45 um).

``clk`` enters at the west edge at the channel's height. Its trunk runs east
along the channel, and the four partitions' clock pins, 38.94 um from each
partition's west edge, all face the channel.

Fabric tracks
~~~~~~~~~~~~~

As in the row, M7 is blocked in a strip of 1.92 um every 5.76 um over the whole
height, 36 strips across the 202.9 um outline, and the top's M7 straps and
wires keep off them. The top's LEF for the chip obstructs M7 only between the
strips.

Budgets of the top
~~~~~~~~~~~~~~~~~~

The top's budgets are the final revision's. The partition's own port budgets
were derived for the row and are kept with its views. The top's share of each,
measured on the routed layouts at SS as the arrival at the partition pin
against the partition registers' mean clock arrival (the clock offset from
flat timing), is:

.. list-table::
   :header-rows: 1

   * - partition budget
     - row (final revision)
     - two rows
   * - cluster requests, 550 ps outside, of which 100 ps are the top's
     - not measured
     - 66 to 71 ps
   * - update bus in, 200 ps outside
     - 312 to 376 ps
     - up to 359 ps at pipe 1, whose stage stands west of the middle
   * - read-back out, 250 ps outside
     - 479 to 579 ps
     - up to 602 ps at pipe 1, where ``rbk_valid`` drives the 128 gates of a
       merge across the channel
   * - synchronized reset in, 550 ps outside
     - not measured
     - 288 to 366 ps
   * - scan inputs in functional mode, 700 ps outside
     - not measured
     - 525 to 544 ps
   * - partition clock against the top's mean arrival, 30 ps
     - 21.4 ps late
     - 14.4 ps

The update and read-back budgets are exceeded at the top in both floorplans.
Both levels still meet timing, because the partition's own paths from those
pins are much shorter than the budgets allowed for. The top is therefore
closed on the partition's timing views, whose arcs hold those paths, and on
flat timing of the whole block, and not on the budgets. This holds for the
row as well and is listed as an open item.

Low-power revision
------------------

The low-power revision keeps the final revision's function, ports, latency,
outline, partition places, pins, clock and limits, and draws at least 10% less
on the same workload: at most 37.0 mW a partition and 162.0 mW for the top with
its four partitions, against 41.1 and 180.2 mW. It is the final revision's RTL
with one patch, ``eco/lp_rtl.patch``, laid out again in the final revision's
floorplan. ``make lp`` builds it in ``build/lp``, and its sign-off
configurations are ``lpm_pipe_lp`` and ``lpm_top_lp``, judged by the final
revision's bench and vectors as they are.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off's power figure is the workload of the bench (``+test=workload``)
simulated on the routed netlist at the typical corner, with extracted
parasitics, plus a fixed 2.0 mW for each fakeram_256x128 and 1.0 mW for each
other SRAM from the limits. A partition has eight SRAMs, so 13.0 mW of its
41.1 mW is that fixed share and cannot move without removing a macro.

Most of the rest is the macros' clocks. The fakeram Liberty charges 1.345 pJ on
each clock edge whether the macro is enabled or not, so every macro takes
2.69 mW at 1.0 GHz, 21.5 mW for the eight, while their chip enables are high in
only 2.3 macro-cycles of every 8 on this workload. The standard cells take
5.5 mW, of which the clock tree is 1.6 mW.

.. list-table:: Partition power by unit, final revision (mW)
   :header-rows: 1

   * - unit
     - final revision
   * - SRAMs by their Liberty: tenant directory, level 16, level 24 (three),
       level 32 (three)
     - 22.64 (2.84, 2.84, 8.50, 8.47)
   * - SRAMs, fixed share from the limits
     - 13.00
   * - clock tree and clock gates
     - 1.64
   * - lookup stage registers
     - 1.25
   * - short table
     - 0.83
   * - slot and notice registers
     - 0.42
   * - level 24 and level 32 logic
     - 0.37
   * - longest-hit select
     - 0.32
   * - tenant directory and level 16 logic
     - 0.22
   * - member select and group table
     - 0.21
   * - read-back, port buffers, scan-enable tree, spares
     - 0.17
   * - cells that no unit could take
     - 0.03
   * - total (sign-off figure)
     - 41.11

The tables come from ``scripts/power_breakdown``, which sums the sign-off
run's instance power (``power/instances.tsv``) by unit and checks the sum
against the run's figure. Cells that synthesis or repair named without
hierarchy take the unit of the cells that they drive, so the split between
neighbouring units is an estimate. The partition's figures are those of the
final partition's sign-off run recorded in ``runs/signoff.csv``, and the top's
are from a power-only sign-off run of the final top in the working build,
which gave the recorded 180.2 mW.

By class the partition's 41.1 mW is 35.6 mW of macros, 2.4 mW sequential,
1.6 mW clock and 1.4 mW combinational, and only 1.06 mW of it leaks, nearly
all in the macros by their Liberty.

.. list-table:: Top power by unit, final revision (mW)
   :header-rows: 1

   * - unit
     - final revision
   * - four partitions, each at its own run's figure
     - 164.42
   * - shadows' SRAMs by their Liberty
     - 5.64
   * - command buffer's register file by its Liberty
     - 4.17
   * - the top's SRAMs, fixed share from the limits
     - 3.00
   * - clock tree and clock gates
     - 1.39
   * - update engine
     - 0.73
   * - bus stages and merges
     - 0.43
   * - port buffers
     - 0.25
   * - AXI4-Lite slave, command buffer logic, shadows' logic, reset, scan,
       spares and cells that no unit could take
     - 0.16
   * - total (sign-off figure)
     - 180.18

On the sign-off workload (7,122 ns) each pipe has a request in 75% to 76% of
the cycles and the update bus carries a slot in 26%. Row writes reach level 24
in 9.8% of the cycles, level 32 in 10.4%, level 16 in 4.3%, the tenant
directory in 3.7% and the short and group tables in under 0.4%.

.. list-table:: SRAM enables on the workload (share of cycles)
   :header-rows: 1

   * - macro
     - chip enable
     - write enable
   * - tenant directory
     - 62.0%
     - 3.7%
   * - level 16
     - 62.9%
     - 4.3%
   * - level 24 bitmap, entries low, entries high
     - 33.9%, 21.9%, 10.2%
     - 11.6%, 5.0%, 4.9%
   * - level 32 bitmap, entries low, entries high
     - 22.1%, 10.0%, 10.3%
     - 12.2%, 5.2%, 5.2%
   * - top: level-24 and level-32 shadows
     - 9.8%, 9.5%
     -

Every macro's clock runs in every cycle, so the SRAMs are clocked in about
four cycles of five in which they load nothing. Among the registers, 263 of
the partition's flip-flops have an ungated clock and change in under 10% of
the cycles (0.34 mW, most of it the short table's result registers, which
change in about 2%), and 520 at the top (0.60 mW, most of it in the update
engine's command registers, which change in under 1%). The slot and notice
registers and the update stages are behind clock gates already.

Plan
~~~~

Each candidate was estimated from the final revision's instance power and the
workload's activity. Savings are for one partition unless the top is named.

.. list-table::
   :header-rows: 1

   * - measure
     - estimated saving
     - cost
     - decision
   * - gate each partition SRAM's clock with its chip enable
     - 15.2 mW a partition, 61.0 mW at the top (the eight macros' idle share of
       2.69 mW: tenant directory 1.02, level 16 1.00, level 24 bitmap 1.78,
       entries 2.10 and 2.42, level 32 bitmap 2.10, entries 2.42 and 2.41)
     - eight ICGx1 a partition, one a macro. The enables are the macros' own chip enables,
       which come from stage registers. A gate's enable must now settle before
       the gate's clock pin, a little ahead of the macro's, against the macro's
       own 50 ps setup. No stage is added, so the latency stays 10 cycles. The
       macros are on no scan chain, and the gates' test enable is ``scan_en``,
       so shift clocks the macros as before and capture gates them as in
       function
     - taken
   * - gate the top's three SRAMs (the shadows and the command buffer)
     - up to 8 mW at the top, by their enables' duty on this workload
     - the top's RTL and its update engine change, and the top is signed off
       again from a new draw of mutants
     - not taken: the partitions alone bring the top some 61 mW under its
       goal's 18 mW
   * - gate the lookup stage registers of an idle pipe (requests in 76% of
       cycles)
     - about 0.2 mW (a quarter of the stage registers' 0.9 mW)
     - a gate ahead of each stage group, with an enable from the stage's valid
     - not taken
   * - slot and notice registers that move only with a write
     - none: they are behind clock gates already (the ``upd1`` to ``upd7``
       gates, the slot and notice gates of the front end)
     -
     - nothing to do
   * - stop carrying bits past the stage that last reads them
     - under 0.1 mW
     - RTL changes in every stage
     - not taken
   * - the short table's compare
     - under 0.1 mW of its 0.25 mW
     - a registered match or a narrower compare
     - not taken
   * - the clock tree (levels, gates ahead of large groups, sink clustering,
       buffer sizes)
     - about 0.3 mW of its 1.6 mW
     - tree settings differ from the final revision's, and skew and hold move
     - not taken
   * - sizing and threshold-voltage recovery
     - under 0.03 mW: the standard cells leak 0.03 mW in all, the macros
       1.03 mW by their Liberty
     - repair runs with power as a cost
     - not taken

With the first measure alone the partition is expected at about 25.9 mW and
the top at about 119 mW.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each macro's clock passes through its own gate (``u_tenant_clock_gate``,
``u_level16_clock_gate`` and, in each chunk level, ``u_low_clock_gate``,
``u_high_clock_gate`` and ``u_bitmap_clock_gate``), whose enable is the
macro's chip enable. The macro model reads and writes only on an edge with its
chip enable high and otherwise holds its output, so dropping the edges on
which the enable is low changes no macro output and no port in any cycle. The
macros' chip-enable pins stay connected as before.

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - a lookup in a cycle
     - the tenant directory and level 16 are enabled in the address cycle after
       the port registers, as before, and a chunk level's macros when the
       level is read
   * - a row write arriving at a gated macro
     - the write slot drives the macro's chip enable in its address cycle, so
       the gate opens for exactly that edge
   * - a slot read (read-back)
     - as a write: the read's chip enable opens the gate
   * - a new chunk filled before its pointer swaps
     - the fill is a sequence of row writes, each opening its macro's gate,
       and the pointer's own write follows as before, so the order is the
       final revision's
   * - core reset
     - the stage valids and slots reset to idle, so the gates close; the
       macros are not reset (they never were), and the engine clears the
       tables by writes after reset
   * - scan shift
     - ``scan_en`` high forces every gate open, so the macros see the clock as
       in the final revision; they are on no chain
   * - scan capture
     - ``scan_en`` low, each gate follows its enable from the scanned
       registers, as in function
   * - latency and throughput
     - unchanged: no register is added on a lookup's path

The eight gates are the partition's first that do not pass the clock during
reset (Clocks, resets and test). A macro has no reset, and every enable comes
from registers with a synchronous reset, so the gates close after the first
reset edge and the macros see no edge until the engine's first write. In a
four-state simulation a gate's latch is unknown until the first edge with
its enable known, as the enable itself was in the final revision.

A gate's enable is timed at the gate's own clock pin, which sits up the tree
from the macro's by the gate's delay, against the gate's setup. The tightest
enable is level 24's, which comes from the level-16 row register through the
way select (``s2_valid`` and ``level24_decides``) and had 107.6 ps of setup
slack at the entry macro's ``ce_in`` in the final revision against the macro's
50 ps setup. An RVT ICGx1 needs some 85 ps and a probe with the gate hung at
the macro's place in the final tree left about 60 ps, so the revision takes
its clock gates in LVT, as the speed grade does (``flow/grade_lp.tcl``).

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - final revision
   * - chip enable into an SRAM gate (level 24, worst)
     - 1,000 ps less 30 ps uncertainty, the gate's setup (about 47 ps LVT) and
       its clock's lead over the macro's
     - 107.6 ps slack at the macro against its 50 ps setup
   * - hold at the macros' inputs at FF
     - 8 ps uncertainty; the macro's clock now arrives through its gate
     - 15.9 to 20.3 ps; a gate left where the final tree's leaf buffer stood
       gave -50 to -55 ps on every input

The tree builder balances each macro's clock through its gate, so the gate
hangs about one gate delay above where the macro's leaf buffer stood and the
macro's own arrival stays as before. Hold repair at FF then mends what is
left, and the sign-off of the partition judges both windows.

Budgets
~~~~~~~

The partition's update-bus and read-back budgets are set from the top's
measured share of them (Budgets of the top, row column) with some 10% of
margin, so that the partition's constraints and the top agree.

.. list-table::
   :header-rows: 1

   * - port group
     - final revision
     - top's measured share
     - low-power revision
   * - update bus in (``upd_*``)
     - 200 ps outside
     - 312 to 376 ps
     - 420 ps outside
   * - read-back out (``rbk_*``)
     - 250 ps outside
     - 479 to 579 ps
     - 640 ps outside

The update bus goes into the notice registers, their clock gate's enable and
the ready decode, and the read-back leaves straight from its registers. In the
final partition at SS these paths had 557 ps and 505 ps of slack against 200
and 250 ps outside, so about 337 and 115 ps remain at 420 and 640 ps. The
two-row derivative's pipe 1 took 602 ps of the read-back's cycle, which
leaves that floorplan 6% of margin against the 640 ps. Every other budget, the uncertainties and the
OCV are the final revision's. The constraints take the two budgets from the
``lp`` row of ``constraints/grades.tcl``.

The partition's abstract states ``SYMMETRY X``, so a chip may place it
mirrored about the x axis, as the two-row derivative's south row does. A
mirrored partition has its cluster pins on the south edge, so a chip that
mirrors it must bring its clusters to that side, as the derivative does.

Results
~~~~~~~

The record runs of ``lpm_pipe_lp`` and ``lpm_top_lp`` (``runs/r24_low_power.rst``)
give the partition 25.6 mW and the top 118.3 mW, 37.6% and 34.3% below the final
revision, against goals of 37.0 and 162.0 mW. With the top laid out again after
the AXI slave's change (``runs/r25_axi_reset.rst``) the top gives 118.4 mW
against the final top's 180.1 mW.

.. list-table:: Power before and after (mW, sign-off figures)
   :header-rows: 1

   * - part
     - final revision
     - low-power revision
   * - partition: SRAMs by their Liberty
     - 22.64
     - 7.39 (tenant directory 1.81, level 16 1.84, level 24 2.20, level 32 1.54)
   * - partition: SRAMs, fixed share
     - 13.00
     - 13.00
   * - partition: clock tree and clock gates
     - 1.64
     - 1.45
   * - partition: other standard cells
     - 3.82
     - 3.80
   * - partition total
     - 41.11
     - 25.64
   * - top: four partitions
     - 164.42
     - 102.55
   * - top: its three SRAMs by their Liberty and fixed share
     - 12.81
     - 12.81
   * - top: clock tree, clock gates and other cells
     - 2.95
     - 2.98
   * - top total
     - 180.18
     - 118.33

The SRAM gates saved 15.25 mW of Liberty power a partition against the 15.2 mW
planned. The clock tree draws 0.20 mW less: it has 574 buffers against 670, but its
registers sit 35 ps later (mean 244 ps at SS against 210 ps), because the
builder balanced the macros through their gates. That later mean costs the
partition's port paths into clock-gate enables, which count from it, and the
worst path, ``rst_n`` into a group-table gate's enable, leaves the partition
+16.4 ps of setup at SS against the final revision's +69.9 ps. What remains is the fixed 13.0 mW, the macros'
clock in the cycles they are enabled (6.3 mW) and their leakage (1.0 mW), so a
further measure would have to stop macro reads that the lookup does not use.
