Update models
=============

We check the update path against three models that were written from the
specification before the RTL. The reference model in Python executes route
commands and answers lookups at command level, and it writes the vectors that
the testbench replays. Two Murphi models check the protocol underneath: one
follows the messages between the update engine, the broadcast bus and the
pipes, and one follows a single pipe cycle by cycle. ``make -C model`` runs the
Python tests, generates the vectors twice and compares them with the committed
file, and runs the Murphi models.

Reference model
---------------

``model/lpm_model.py`` keeps every route as an entry of a plain list, keyed by
tenant, family, key length and key. A lookup is a longest match over that list
with the ranking and levels of the interface document (Lookup result). The
model does no pivot pushing, so its answers do not share a mistake with the
engine's table layout.

The refusals for resources need more than the list, so the model also keeps the
structure that the engine allocates:

.. list-table::
   :header-rows: 1

   * - resource
     - count
     - taken by
     - released when
   * - level-16 way
     - 3 in each of 256 buckets, bucket from the hash in the interface document
     - a /16 with a route of key length 16 to 32 under it
     - the last such route is deleted
   * - level-24 chunk
     - 16
     - a /16 with a route of key length 17 to 32 under it
     - the last such route is deleted
   * - level-32 chunk
     - 16
     - a /24 (the /16 and ``key[15:8]``) with a route of key length 25 to 32 under it
     - the last such route is deleted
   * - short entry
     - SHORT_ENTRIES
     - a route of key length 1 to 15, or an IPv6 root route
     - the route is deleted

SHORT_ENTRIES is 32, the largest size the requirements accept, because the
first synthesis gave far fewer cells than planned. The constant in
``model/lpm_model.py`` follows the RTL's package, and the vectors were generated
again when it changed.

A re-added route keeps its resources and only replaces its next hop. After each
command the generator compares the structure with what the route list implies,
so a leaked chunk or way in the model itself shows at once. The model also keeps
the ERROR register and the four command holding registers, and gives the
response of every AXI4-Lite write of a command.

We had to choose a few rules that the interface document leaves open:

* When a command breaks more than one rule, the lowest-numbered cause is
  reported. A /28 under a new /16 whose bucket is full therefore reports cause 3
  even when no chunk is free either, and a delete with key length 40 reports
  cause 2, not 7.
* A two-word command takes two buffer rows, and ERROR[22:16] holds the row of its
  first word. Rows count from 0 after a core reset and wrap at 128.
* The engine does not check the cover of a delete, and the lookups after a wrong
  cover are not specified. The model refuses to run such a delete (it raises
  ``CoverError``), and the generator always names the true cover. Where the true
  cover is shorter than 16, the generator sometimes names it and sometimes
  leaves it out, since the engine ignores it either way.
* CMD1_HI written after CMD0_HI named a one-word opcode returns SLVERR and
  changes nothing. The CMD0_HI write has already pushed word 0 as a one-word
  command.
* The free rows of the buffer and the STATUS register are not modelled, because
  they depend on the engine's pace.

``model/test_lpm_model.py`` holds 39 tests that run in about a second. They
work the examples of the design review through the model: R1 (a /16 added over
a level-16 pivot, and a /20 over a level-24 pivot), R4 (the root route beside
the IPv6 default, alone, and the default alone), R5 (10.1.32.0/19 across four
entry rows), R8 (no chunk leaked by a refused 10.2.5.0/28, shown by taking all
fifteen remaining level-24 chunks), S1 (re-add at every level, both families,
with no resource taken), S2 (short replace and delete) and S5 (deleting
10.1.3.0/24 beside 10.1.2.128/25 keeps 10.1.2.200 on the level-32 route). Further
tests cover every refusal cause with the tables unchanged and the ERROR value,
the first refusal kept and the count saturating, the buffer row wrapping, a
full bucket and the reuse of a freed way, the holding registers, the address bits
that neither family reads, and the vector file itself.

Vector file
-----------

``model/gen_vectors.py`` writes ``tests/cases/model_vectors.hex`` from a fixed
seed. The testbench reads it with ``$readmemh`` into 160-bit records, one record
of 40 hex digits per line. Lines that start with ``//`` are comments, and the
first one names the generator. The file holds at most 4096 records.

The final revision's vectors come from ``model/gen_vectors_final.py``
(``tests/cases/model_vectors_final.hex``). With ``--mapping rehearsal`` the same
generator writes the member-select rehearsal's vectors
(``tests/cases/model_vectors_eco1.hex``), in which the model takes the member
from the folded hash. The interim mapping is the model's default.

.. list-table::
   :header-rows: 1

   * - type [159:156]
     - record
     - fields
   * - 0
     - end of the vectors
     -
   * - 1
     - push a command
     - [153] the last write of the record returns SLVERR, [152] two words,
       [127:64] word 1, [63:0] word 0
   * - 2
     - wait until STATUS.busy reads 0
     -
   * - 3
     - lookup and check
     - [155:154] pipe, [153:146] tenant, [145] family, [144:142] rsp_level,
       [141:128] rsp_nexthop, [127:0] address
   * - 4
     - check the ERROR register
     - [31:0] value

For a push the bench writes CMD0_LO and CMD0_HI, and for two words CMD1_LO and
CMD1_HI as well. Every write but the last must return OKAY. The last returns
SLVERR exactly when [153] is set. The file has one such record, a route add
written as a two-word record, so that CMD0_HI pushes the add and CMD1_HI fails.

The expected ERROR values hold buffer rows, so the bench must start the file
right after a core reset and push nothing else. A wait record comes before every
group of lookups and every ERROR check, and at most 64 buffer rows are pushed
between two waits, so a push never finds the buffer full, whatever the engine's
pace.

The directed part (398 records) starts from empty tables and goes through the
defaults and roots, the root route cases of R4, short routes of both families
with replace and delete, the R1 and R5 sequences, the two bitmap cases found by
the message model (see below), the S5 delete, every level with its length
boundaries for both families, re-add at every level, deletes with covers at each
level and with a cover shorter than 16 named or left out, chunk release and
reuse, and the SLVERR record. Then come the refusals: every refused opcode,
every key length rule, deletes of routes that do not exist, a full bucket with
its way freed and reused, the R8 case with all sixteen level-32 chunks in use,
the exhaustion of the level-24 chunks, and a full short table with a re-add that
still replaces. Each refusal group ends with an ERROR check and lookups that
show the tables unchanged. A new root for tenant 200 then moves its IPv6 routes
with it. The seeded random mix of adds, re-adds, deletes with true covers,
tenant sets and refused commands over five tenants fills the file up to the
target. The /16s are drawn from a pool of 30 so that chunks run short and are
released again.

.. list-table:: Contents of the committed file
   :header-rows: 1

   * - record
     - count
   * - command pushes
     - 1072 (529 adds, 473 deletes, 52 tenant sets, 18 other opcodes)
   * - refused commands, causes 1 to 7
     - 18, 15, 2, 9, 2, 2, 15
   * - waits
     - 224
   * - lookups
     - 1295, on pipes 0 to 3: 330, 312, 345, 308
   * - IPv4 lookups at levels 0 to 5
     - 192, 92, 46, 51, 129, 156
   * - IPv6 lookups at levels 0 to 5
     - 157, 230, 89, 23, 68, 62
   * - ERROR checks
     - 16
   * - total
     - 2608

Message model
-------------

``model/murphi/update_messages.m`` follows one command at a time from the engine
through the broadcast bus into the pipes. The engine plans the slots of a command
from the route set before and after it and sends them one by one. Each pipe has
its own queue of bus stages and takes slots from it whenever it likes, so the
pipes drift apart by up to the depth of the queue. A read of a partial row rides
on the slot before it where that slot writes another macro, and otherwise goes
as a read-only slot to the pipe that the engine picks. The selected pipe
performs the read and puts the row on the single read-back bus, and the engine
sends nothing until the data is back.

.. list-table:: Size
   :header-rows: 1

   * - part
     - in the model
   * - pipes
     - 2, each behind a bus queue of 4 slots
   * - level 16
     - one /16 and its way
   * - level-24 and level-32 chunks
     - 2 of each, 4 entries in 2 entry rows (low and high macro), 1 bitmap row
   * - routes
     - the /16, a level-24 route over the whole chunk, a level-24 route on entry
       0, and level-32 routes under entries 0 and 2, at most two at a time

Every state is checked for these properties:

.. list-table::
   :header-rows: 1

   * - property
     - holds when
   * - ownership
     - every pointer that a pipe holds names a chunk whose rows were all written
       for that parent since the chunk was last released
   * - data
     - every lookup in a pipe returns the result before or after the command that
       the pipe is in, level included
   * - order
     - each pipe takes the slots of a command in order, and the commands in order
   * - agreement
     - with the engine idle and the queues empty, every pipe answers every lookup
       as the current route set says
   * - deadlock
     - the engine never waits for read data that cannot come, and read data never
       arrives when the engine does not expect it or while another read is on the
       bus

A lookup is taken as one step against a pipe's tables. The pipe model below
shows that this holds, because a lookup meets every table after exactly the
slots that entered before it.

To write the model we had to decide the engine's slot order. Within a command it
fills new level-32 chunks, then a new level-24 chunk, then changes the rows of
chunks in use (level 32 before level 24), and rewrites the level-16 way last.
A chunk is released by the slot that rewrites its parent. A pivot entry's
bitmap code is written as 0, since it is never read. A route that is hidden
under longer routes at every entry (deleting the /16 while a level-24 route
covers the whole chunk) writes no row, and its command sends no slot.

The parent rewrite of a release must reach every pipe before any fill of the
same chunk. The engine meets this without extra logic, since it takes one
command at a time and a command either allocates or releases but never both, so
the next command's fill slots queue behind the rewrite in every pipe. When the
engine returns the chunk to its free list within the command does not matter.

With these rules the model passes. Two broken engines fail it:

.. list-table::
   :header-rows: 1

   * - variant
     - counterexample
     - test
   * - the pointer is written before the fill (``swap_before_fill.patch``)
     - A level-32 route added to an empty table: the way turns into a pivot while
       the level-24 chunk under it has no row filled yet, and a lookup in that
       pipe follows the pointer.
     - vectors: 10.9.2.16/28 on a fresh /16. Bench: lookups of 10.9.2.20 on every
       pipe, streamed through the add, see the result before or after it.
   * - the bitmap row of the whole command goes with every slot
       (``bitmap_row_whole.patch``)
     - A /32 under entry 0, then a /24 on that entry (pushed into the inherited
       entries of the level-32 chunk), then the /24 deleted: after the first entry
       row, a second-row entry still holds the /24 but its code already says
       empty, so the lookup reports the /24's next hop at level 5. The same
       happens one level up with a /24, a /16 over it, and the /16 deleted.
     - vectors: 10.7.2.7/32, 10.7.2.0/24, delete of the /24, lookups of
       10.7.2.20; and 10.6.0.0/24, 10.6.0.0/16, delete of the /16, lookups of
       10.6.8.1. Bench: stream those lookups through the delete.

Pipe model
----------

``model/murphi/pipe_stages.m`` runs one pipe edge by edge. Every edge chooses
whether the cluster offers a request and which slot, if any, the bus stage holds.
The pipe has the stages S0 to S7 of the specification's pipeline table, the notice
register, a register for a held read slot, the registered ready and the clear
after a core reset. A slot enters S0 one edge after its notice, and a read-only
slot enters S0 at the first edge that takes no request. Items never stall. Each
table is accessed in the cycle in which the item sits in the stage that feeds the
macro's address:

.. list-table::
   :header-rows: 1

   * - stage during the access
     - tables
     - read data in
   * - S0
     - tenant directory, level 16, short table
     - S2
   * - S2
     - level-24 entries (low and high macro), level-24 bitmap
     - S4
   * - S4
     - level-32 entries (low and high macro), level-32 bitmap
     - S6

The bus offers these slots:

* writes of level 16, of the short table, of a level-24 row with its bitmap and
  of a level-32 row with its bitmap,
* writes that carry a read of a table at an earlier stage, at a later stage, of
  the other macro of the same level, or of the written row itself,
* read-only slots at each level,
* the clear, whose two slots write the tenant directory, level 16 and both
  bitmaps, the last one flagged.

The engine side sends at most one slot per edge, the clear first, and nothing
while a read is out. A core reset may come at any edge.

Every state is checked for these properties:

.. list-table::
   :header-rows: 1

   * - property
     - holds when
   * - ports
     - no macro is accessed twice in one cycle, and a slot that reads and writes
       one macro reads the row that it writes (the macros are single-port and
       read first)
   * - order
     - no access overtakes an item ahead that has still to write the table or
       writes it in the same cycle, and no write overtakes an item ahead that has
       still to read it
   * - clear
     - no lookup reads the tenant directory, level 16 or a bitmap before the clear
       has written it
   * - ready
     - ready is low only during the clear, in the cycle that a write slot spends
       in the notice register, or while a read is held, and a held read waits one
       cycle at most
   * - read-back
     - the data of every read is back within 9 edges of the slot entering the
       notice register, and never comes when the engine does not wait for it
   * - responses
     - responses leave in request order

The model passes. Four variants fail it:

.. list-table::
   :header-rows: 1

   * - variant
     - counterexample
     - test
   * - no notice register (``no_notice.patch``)
     - After the clear, a write slot arrives while ready is high, and the request
       taken at the same edge meets the slot in S0.
     - bench ``load``: requests offered every cycle on every pipe during updates,
       and one response counted for each request taken.
   * - level 32 written in S3 (``early_l32.patch``)
     - A request and a level-32 write slot one edge apart: the slot writes the
       level-32 macro in the cycle that the lookup ahead reads it.
     - bench ``load``, with lookups right behind level-32 adds on every pipe.
   * - ready rises at the end of the reset (``early_ready.patch``)
     - A request taken in the first cycle after reset reads the tenant directory
       before the first clear slot.
     - bench ``resets``: a request offered in the first cycle after the reset
       ends.
   * - a slot reads another row of the macro that it writes (``other_row.patch``)
     - A level-24 write slot that carries a read of another row of the same
       macro needs two accesses to a single-port macro in one cycle.
     - an assertion on the update bus in the pipe, and the engine must never
       send such a slot (see below).

Findings for the specification
------------------------------

The models found no fault in the ordering rules of the plan. They did show one
gap and made us fix one timing that the interface document leaves open.

A slot may read the table that it writes, and the interface document then
returns "that row as it was before the write". Each table of target 3 or 4 is two
single-port macros, so a slot can read the row that it writes, or any row of the
other macro of the pair, but not another row of the written macro. We take the
smallest rule that fits: a slot whose read names the table that it writes must
either read the written row (``upd_rd_addr`` equal to ``upd_wr_addr``) or, for
targets 3 and 4, a row of the other macro (``upd_rd_addr[0]`` different from
``upd_wr_addr[0]``). The engine needs nothing else, because a partial row is
always read before the slot that writes it.

The interface document gives no latency for ``rbk_valid``. The pipe model drives
the read data from the row register that holds it, two stages after the stage
that addresses the macro. The read data is then valid this many cycles after
the cycle in which the slot is at the pipe's ``upd_*`` inputs:

.. list-table::
   :header-rows: 1

   * - table read
     - riding on a write slot
     - read-only slot, pipe idle
     - read-only slot, request taken first
   * - level 16
     - 4
     - 4
     - 5
   * - level-24 entries
     - 6
     - 6
     - 7
   * - level-32 entries
     - 8
     - 8
     - 9

The engine waits for ``rbk_valid`` in any case, so these figures bound the cost
of a read and are not a rule for the engine.

Ready rises at the edge that moves the clear's last slot from the notice
register into S0, so the first request can be taken at the next edge, one stage
behind that slot. A command that writes no row sends no slot and drops no
ready.

What the models leave out
-------------------------

The message model has one tenant, one family and one /16, so it does not see the
hash, bucket sharing, the short table, the tenant directory or the defaults. It
never replaces a next hop, holds at most two routes, never runs out of chunks
and never refuses a command, which sends no slot anyway. It has two pipes, and
its bus is a queue of four slots per pipe that each pipe drains at any time,
which allows more skew than the fixed register stages do. Resets and the clear
are left to the pipe model.

The pipe model has no table contents. It checks when each table is accessed and
by whom, and leaves the values to the message model and the reference model. It
offers the slot kinds listed above rather than every combination of write and
read target, its clear has two slots instead of 256, and every read selects this
pipe. The AXI reset, the command buffer and the final revision's two extra
stages are not modelled.

The reference model does not model the buffer's free rows, STATUS, the timing
of commands against lookups, or any reset other than its own ``core_reset``.

Running the models
------------------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make -C model test``
     - the Python tests
   * - ``make -C model vectors``
     - rewrites ``tests/cases/model_vectors.hex``
   * - ``make -C model check-vectors``
     - generates the file twice in the build folder and compares both with the
       committed one
   * - ``make -C model vectors-final``, ``vectors-eco1``, ``check-vectors-final``, ``check-vectors-eco1``
     - the same for the final revision's and the rehearsal's vectors
   * - ``make -C model murphi``
     - ``model/murphi/run.sh``, in which each model must pass and each variant
       must fail with its own message

``run.sh`` takes rumur from the Debian package of that name and installs
nothing, so a machine without it fails the check. It compiles each verifier with
``cc -O2 -mcx16`` and runs it with four threads under a 300 s limit. A model that fails to build, times out, fails where
it should pass, or fails with another message than expected makes the script
exit with an error. One run of ``make -C model murphi`` with rumur 2025.02.02 and
gcc 12.4 gave the figures below. The times depend on the load of the machine,
and a failing variant's counts change from run to run, because four threads
race to the first error.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - update_messages
     - pass
     - 215,272
     - 547,538
     - 33 s
   * - pipe_stages
     - pass
     - 217,743
     - 2,237,927
     - 69 s
   * - swap_before_fill
     - fails: invariant "ownership"
     - 71
     - 79
     - 0 s
   * - bitmap_row_whole
     - fails: invariant "data"
     - 4,381
     - 9,954
     - 0 s
   * - no_notice
     - fails: request and slot reach S0 together
     - 19
     - 29
     - 0 s
   * - early_l32
     - fails: two accesses to one macro in a cycle
     - 8,371
     - 38,515
     - 2 s
   * - early_ready
     - fails: lookup reads a table that the clear has not reached
     - 3
     - 9
     - 0 s
   * - other_row
     - fails: slot reads and writes two rows of one macro
     - 5,673
     - 15,791
     - 1 s
