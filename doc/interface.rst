Alderamin-LPM interface
=======================

Alderamin-LPM answers longest-prefix-match lookups for IPv4 and IPv6 routes of
256 tenants. Each of the four packet-processing clusters owns one lookup pipe
and offers at most one request per cycle. Software writes route commands over
AXI4-Lite, and the update engine turns each command into row writes that it
broadcasts to all four pipes. This document gives everything that is visible
at the ports and in the registers, so that the design can be verified from it.
All times are in cycles of ``clk`` unless an ``axi_clk`` cycle is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by 2 outside the block, rising edges aligned with every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - AXI4-Lite reset, active low
   * - ``test_mode``
     - in
     - 1 in scan shift and capture; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - scan shift enable; it may change no earlier than the registers' mean arrival of a ``clk`` edge and must settle at the pin within 3.0 ns of it, at least 7.0 ns before the next shift edge
   * - ``scan_in[31:0]``
     - in
     - scan chain inputs (0 to 23 through the pipes, six each; 24 to 30 the top's ``clk`` flip-flops; 31 its ``axi_clk`` flip-flops)
   * - ``scan_out[31:0]``
     - out
     - scan chain outputs

Both resets are sampled by two plain flip-flops in their own clock domain, so
that both edges are synchronous. Number the rising edges of the reset's clock
from the first one that samples the pin at its new level (edge 1). The logic
behind a reset is reset at edge 3 after the pin falls and at every edge while
the pin stays low, and it runs again from edge 3 after the pin rises. A reset pulse must
last at least four cycles of its own clock. The two clocks must reach the pins
with their common rising edges within 20 ps of each other (see the integration
notes).

Lookup ports
------------

Each cluster N (0 to 3) has its own request and response ports, and cluster N
is served by pipe N.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``cN_req_valid``
     - 1
     - in
     - request offered
   * - ``cN_req_ready``
     - 1
     - out
     - request taken at this edge when both are high; driven from a register
   * - ``cN_req_tenant``
     - 8
     - in
     - tenant
   * - ``cN_req_family``
     - 1
     - in
     - 0 for IPv4, 1 for IPv6
   * - ``cN_req_addr``
     - 128
     - in
     - destination address; IPv4 uses bits 31 to 0
   * - ``cN_req_hash``
     - 16
     - in
     - flow hash; not read by the base revision
   * - ``cN_req_tag``
     - 8
     - in
     - returned with the response
   * - ``cN_rsp_valid``
     - 1
     - out
     - response valid for one cycle; there is no ready
   * - ``cN_rsp_tag``
     - 8
     - out
     - the request's tag
   * - ``cN_rsp_nexthop``
     - 14
     - out
     - next-hop index, 0 for a miss
   * - ``cN_rsp_level``
     - 3
     - out
     - which table answered (see below)

A request is taken at a rising edge of ``clk`` at which ``cN_req_valid`` and
``cN_req_ready`` are both high. Its response is valid in the eighth cycle after
that edge, so the cluster samples it at the eighth rising edge. Responses of one
pipe come back in request order, one per request, and a pipe never stalls once
a request is taken. Address bits 63 to 32 are read by neither family.

While ``cN_rsp_valid`` is low, ``cN_rsp_tag``, ``cN_rsp_nexthop`` and
``cN_rsp_level`` are zero, except in the cycle sampled at edge 4 of a core
reset, in which they may hold the first response that the reset dropped.

``cN_req_ready`` is low only in these cases:

* from edge 4 of a core reset until the table clear has passed the pipe:
  counting from the first edge that samples ``rst_n`` high as edge 1,
  ``cN_req_ready`` is first high at edge 262 + N, and a request offered then is
  taken at that edge;
* for one cycle for each write slot that reaches the pipe;
* for one cycle for a read slot sent to this pipe when the request port was busy
  in the cycle before (see `Read slots`_).

.. list-table:: Response levels
   :header-rows: 1

   * - ``rsp_level``
     - answered by
   * - 0
     - miss, next hop 0
   * - 1
     - the tenant's default route for the family
   * - 2
     - the short-prefix table
   * - 3
     - level 16 (a /16 leaf, or a /16 pushed into a chunk)
   * - 4
     - level 24
   * - 5
     - level 32

Lookup result
-------------

Every table works on a 32-bit key. For IPv4 the key is ``addr[31:0]``. For
IPv6 it is ``addr[95:64]``, the 32 bits below the tenant's /32 root, so an
IPv6 route of prefix length *P* (32 to 64) has key length *P* - 32. An IPv6
route, short or long, matches only when ``addr[127:96]`` equals the tenant's
root and the root is valid.

The result is the route of the longest key length that matches the key, among
the routes of the request's tenant and family. A route of key length *L*
matches when its top *L* key bits equal the request's. Where no route
matches, the tenant's default for the family answers, and where that is not
valid, the result is a miss. The IPv6 root route (key length 0) matches any key
under the root and ranks below every longer route. An IPv6 request outside the
root can only take the default.

Example: tenant 7 has root 2001:db8::/32, the IPv6 default 1 and the root route
2001:db8::/32 → 2. A lookup of 2001:db8:5::1 returns 2 at level 2, and
2400:cb00::1 returns 1 at level 1.

Route commands
--------------

A command is one or two 64-bit words. Software writes them as 32-bit AXI4-Lite
writes into holding registers, and the write of the command's last half-word
pushes the whole command into the 128-row command buffer. The engine executes
commands one at a time, in buffer order.

.. list-table:: Opcodes (word 0, bits 63 to 61)
   :header-rows: 1

   * - opcode
     - command
     - words
   * - 0
     - none; refused
     - 1
   * - 1
     - route add
     - 1
   * - 2
     - route delete
     - 2
   * - 3
     - tenant set
     - 2
   * - 4
     - group set, refused by the base (see `Final revision`_)
     - 1
   * - 5
     - group route add, refused by the base (see `Final revision`_)
     - 1
   * - 6, 7
     - reserved; refused
     - 1

.. list-table:: Route add and the first word of a route delete
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - opcode
   * - 60:53
     - tenant
   * - 52
     - family
   * - 51:46
     - key length, 0 to 32
   * - 45:32
     - next hop (ignored by a delete)
   * - 31:0
     - key; bits below the key length are ignored

.. list-table:: Second word of a route delete
   :header-rows: 1

   * - bits
     - field
   * - 63
     - cover valid
   * - 62:57
     - cover key length
   * - 56:43
     - cover next hop
   * - 42:0
     - zero

The cover is the route that covers the deleted one next, that is, the longest
remaining route of the same tenant and family whose key length is shorter and
whose prefix contains the deleted route. The engine does not check it. Only a
cover of key length 16 or more is used. Where software names a wrong cover,
later lookups may return it.

.. list-table:: Tenant set
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 63:61
     - opcode
   * - 0
     - 60:53
     - tenant
   * - 0
     - 52
     - root valid
   * - 0
     - 31:0
     - root, ``addr[127:96]`` of the tenant's IPv6 /32
   * - 1
     - 63
     - IPv4 default valid
   * - 1
     - 62:49
     - IPv4 default next hop
   * - 1
     - 48
     - IPv6 default valid
   * - 1
     - 47:34
     - IPv6 default next hop

All other bits are zero. A tenant set replaces the tenant's root and both
defaults. It leaves the tenant's routes in place.

Command rules
~~~~~~~~~~~~~

* Adding a route that already exists (same tenant, family, key length and key)
  replaces its next hop, at every level.
* Deleting a route removes it, and lookups that it answered fall to the cover,
  or to the short table, the default or a miss where the cover is shorter than
  16.
* A command is refused when its opcode is not 1, 2 or 3, when an IPv4 route has
  key length 0, when the key length exceeds 32, when the level-16 bucket has no
  matching or free way, when no free level-24 or level-32 chunk is left, when
  the short table is full, or when a deleted route does not exist. A refused
  command changes no table. The error register counts it and keeps the buffer
  row and cause of the first refusal.
* A route of key length 17 to 32 whose every entry is held by longer routes of
  its level leaves no trace in the engine's tables. Its add is accepted and
  writes no row, and its delete is refused with cause 7 and changes nothing.
  Deleting the longer routes with it named as their cover brings it back into
  the entries. Lookups are the same either way.
* Each route of key length 16 or more and each short route takes resources as
  follows: key length 1 to 15, and the IPv6 root route (key length 0), one
  short-table entry; key length 16, a level-16 way; 17 to 24, a level-16 way and
  the level-24 chunk under it; 25 to 32, in addition the level-32 chunk under
  the level-24 entry. A chunk serves all routes below its parent entry, and is
  released when the last of them is deleted.

.. list-table:: Refusal causes
   :header-rows: 1

   * - cause
     - meaning
   * - 1
     - opcode refused
   * - 2
     - key length refused
   * - 3
     - level-16 bucket full
   * - 4
     - no free level-24 chunk
   * - 5
     - no free level-32 chunk
   * - 6
     - short table full
   * - 7
     - deleted route not found

Ordering
~~~~~~~~

A lookup sees exactly the row writes that reached its pipe before it. The engine
fills a chunk before it writes the pointer to it, and releases a chunk only
after its parent is rewritten, so a lookup taken while a command executes
returns the result of the tables either before or after that command. Lookups
taken in different pipes in the same cycle may differ during a command, because
the slots reach the pipes up to four cycles apart. Once a STATUS read returns
busy 0, every lookup taken after its data is returned sees every command whose
write response came before the read was taken.

AXI4-Lite registers
-------------------

The slave has 12 address bits and 32 data bits. A write is taken when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high and no write response is
waiting, and ``s_axi_awready`` and ``s_axi_wready`` then rise together for that
one cycle. ``s_axi_bvalid`` follows in the next cycle and stays high until
``s_axi_bready``. A read is taken when ``s_axi_arvalid`` is high and no read
response is waiting. ``s_axi_rvalid`` follows in the next cycle and stays high
until ``s_axi_rready``. ``s_axi_arready`` is a register too: it rises for one
cycle in the cycle after a read is offered with no read response waiting.
While ``s_axi_bvalid`` is low, ``s_axi_bresp`` keeps
the last write response, and while ``s_axi_rvalid`` is low, ``s_axi_rresp`` and
``s_axi_rdata`` keep the last read response. After an AXI reset they read OKAY
and zero until the next response. Reads and writes are independent of each other. A write
with ``s_axi_wstrb`` other than 4'hF, a write to a read-only register and any
access to an unmapped address return SLVERR (2'b10) and change nothing. A read
answered with SLVERR returns data 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x000
     - STATUS
     - RO
     - [7:0] free rows of the command buffer (0 to 128), [8] busy: a command is
       waiting or executing, or a core reset or the table clear is in progress,
       [9] clearing: a core reset or the table clear is in progress, [31:10]
       read 0
   * - 0x004
     - ERROR
     - RO
     - [15:0] refused commands, saturating, [22:16] buffer row of the first
       refused command, [23] a refusal was recorded, [26:24] cause of the first
       refusal, [31:27] read 0; cleared by a core reset only
   * - 0x008
     - ID
     - RO
     - 32'h4C50_4D01 for the base revision
   * - 0x010
     - CMD0_LO
     - RW
     - bits 31:0 of word 0
   * - 0x014
     - CMD0_HI
     - RW
     - bits 63:32 of word 0; pushes a one-word command
   * - 0x018
     - CMD1_LO
     - RW
     - bits 31:0 of word 1
   * - 0x01C
     - CMD1_HI
     - RW
     - bits 63:32 of word 1; pushes a two-word command

The holding registers read back as written. A write to CMD0_HI whose opcode
field names a one-word command pushes word 0, and one that names a two-word
command only holds it. A write to CMD1_HI pushes words 0 and 1 when CMD0_HI
names a two-word command, and returns SLVERR otherwise. A push that finds fewer
free rows than the command needs returns SLVERR, pushes nothing and leaves the
holding registers as they are. A push's last row and its commit enter the
buffer at the edge after the handshake, the first edge at which the master can
take the write response, so a STATUS read taken after that response reads
busy 1 until the command has executed, and counts its rows out of the free
rows until after the engine has taken it.

While a core reset or the table clear after it is in progress, the slave takes
no write (``s_axi_awready`` and ``s_axi_wready`` stay low), and reads still
work. The ready outputs are registers. Counting the first edge that samples
``rst_n`` low as edge 1, a write taken at edge 1 or 2 of a core reset is
answered as usual, and a command that it pushes is emptied from the buffer
with the rest. A write taken from edge 3 on is answered with SLVERR and changes
nothing.

The slave takes a write at most every third ``axi_clk`` cycle, and a push of a
two-word command raises its ready one cycle later, after the first row is
written; the ready is high for one cycle as for any write. Offsets must match exactly: an address with bit 1 or bit 0 set is
unmapped.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset alone
     - Responses due at edge 3 or earlier are still delivered, and requests
       taken up to edge 3 whose responses fall due later get none. The pipes hold
       ``cN_req_ready`` low and clear the short-prefix tables. The engine stops,
       the command buffer is emptied and a half-written command is dropped (the
       holding registers read 0). After
       the reset ends, the engine clears the tenant directory, level 16 and both
       bitmaps in 256 write slots, and each pipe's ready rises once the last of
       them has passed it. Every lookup then misses until routes are written. The
       AXI slave keeps answering reads, and takes no write until the clear has
       ended: counting from the first edge that samples ``rst_n`` high as edge
       1, STATUS.clearing reads 0 in a read taken at edge 260 or later, and the
       slave takes its first write at the first ``axi_clk`` edge from edge 262.
   * - AXI reset alone
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the pin's fall on.
       Counting the first ``axi_clk`` edge that samples ``axi_rst_n`` low as
       edge 1, the ready outputs fall after edge 2, so edge 3 and every later
       edge of the reset sample them low, and at edge 3 the slave is cleared: a
       transaction in progress is dropped with its response, ``s_axi_bresp``,
       ``s_axi_rresp`` and ``s_axi_rdata`` read OKAY and 0, and a half-written
       command is dropped (the holding registers read 0). A push is recorded
       whole or not at all, even where its valids fall at the edge at which its
       ready is high, and a push whose write was taken executes even where the
       reset drops its write response. Commands already pushed stay in the
       buffer and execute, and lookups go on.
   * - both together
     - as a core reset, and the slave starts from reset

Update bus of a pipe
--------------------

The pipes are identical partitions (``lpm_pipe``). Besides its copy of the
lookup ports (``req_*``, ``rsp_*``, with ``req_addr[95:0]`` carrying
``addr[127:64]`` in bits 95 to 32 and ``addr[31:0]`` in bits 31 to 0), each
takes one slot per cycle at most from the top's update bus and returns read
data to it.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``upd_valid``
     - 1
     - in
     - a slot is offered this cycle
   * - ``upd_wr_target``
     - 3
     - in
     - table written (see below), 0 for none
   * - ``upd_wr_addr``
     - 9
     - in
     - row written; for entry tables {chunk, entry[7:4], entry[3]}
   * - ``upd_wr_data``
     - 128
     - in
     - row data
   * - ``upd_bm_we``
     - 1
     - in
     - the bitmap of the written entry table is written too
   * - ``upd_bm_addr``
     - 7
     - in
     - bitmap row, {chunk, entry[7:5]}
   * - ``upd_bm_data``
     - 64
     - in
     - bitmap row data
   * - ``upd_rd_target``
     - 3
     - in
     - table read, 0 for none
   * - ``upd_rd_addr``
     - 9
     - in
     - row read
   * - ``upd_rd_sel``
     - 1
     - in
     - this pipe performs the read
   * - ``upd_clear_last``
     - 1
     - in
     - the last slot of the table clear
   * - ``rbk_valid``
     - 1
     - out
     - read data valid for one cycle
   * - ``rbk_data``
     - 128
     - out
     - read data, bits above the table's width zero

.. list-table:: Targets
   :header-rows: 1

   * - code
     - table
     - row address
     - data
   * - 1
     - tenant directory
     - ``[7:0]`` tenant
     - 63 bits
   * - 2
     - level 16
     - ``[7:0]`` bucket
     - 123 bits, three ways
   * - 3
     - level-24 entries
     - ``[8:1]`` {chunk, entry[7:4]}, ``[0]`` entry[3] selects the high macro
     - 8 entries of 16 bits
   * - 4
     - level-32 entries
     - as level 24
     - as level 24
   * - 5
     - short-prefix entry (write only)
     - ``[4:0]`` entry index
     - 44 bits
   * - 6
     - group table (write only), ignored by the base (see `Final revision`_)
     - ``[3:0]`` group
     - base and size
   * - 7
     - clear (write only): tenant directory and level-16 row ``[7:0]`` and, for rows below 128, both bitmap rows ``[6:0]`` are written with zeros
     - ``[7:0]``
     - none

A slot with a write target is a write slot. Every pipe drops its request ready
for one cycle for it, and the slot then moves down the pipe like a lookup, so
it writes each table at that table's own stage. A command sends a write slot
for every row that it writes, also where the row keeps its value. Only a
command that writes no row (a refused one, or a route hidden by longer routes)
sends none. A lookup therefore sees exactly
the writes that entered its pipe before it, and a read sees every earlier
write. The bitmap write of a slot goes to the bitmap of its entry table (target
3 or 4) and is ignored for other targets.

A slot may also carry a read of another table. Only the pipe whose
``upd_rd_sel`` is high performs it and drives ``rbk_valid`` and ``rbk_data``.
A slot whose read names the table that it writes performs the write and returns
the written row as it was before the write, whatever its read address says. For
targets 3 and 4 the table is both entry macros, so such a slot cannot read the
other macro of its level. The engine sends a read of another row of a written
table as a slot of its own.

Read slots
~~~~~~~~~~

A slot with only a read is a read slot, and only the selected pipe takes it. The
pipe performs the read in the first cycle after the slot's arrival in which it
takes no request. If a request is taken in that cycle, the pipe drops its ready
for the next cycle and reads then. A read slot therefore costs at most one
lookup in one pipe, and none where that pipe is idle. The engine sends no
further slot until the read data has returned.

The engine chooses the pipe for a read when it sends the slot, whether the read
has a slot of its own or rides on a write slot. It takes the lowest-numbered
pipe whose cluster offered no request (``cN_req_valid`` low) in the cycle
before, and where all four clusters offered one, the pipes take turns in the
order 0, 1, 2, 3. A read sent by turn moves the turn on even where it rides on a
write slot and costs no lookup. Under full load on all four clusters the lost
lookups therefore fall evenly on them, to within one read slot and a quarter of
the reads that rode on write slots.

Tables
~~~~~~

.. list-table:: Tenant directory row (target 1)
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - IPv4 default next hop
   * - 14
     - IPv4 default valid
   * - 28:15
     - IPv6 default next hop
   * - 29
     - IPv6 default valid
   * - 61:30
     - IPv6 root, ``addr[127:96]``
   * - 62
     - root valid

.. list-table:: Level-16 way w (0 to 2) at bits 41w+40 to 41w of the bucket row (target 2)
   :header-rows: 1

   * - bits of the way
     - field
   * - 13:0
     - next hop, or the level-24 chunk in bits 3:0 for a pivot
   * - 29:14
     - ``key[31:16]``
   * - 37:30
     - tenant
   * - 38
     - family
   * - 40:39
     - kind: 0 empty, 1 next hop, 2 pivot, 3 group (final revision)

The bucket of a /16 is

``bucket = key[23:16] ^ {key[28:24], key[31:29]} ^ {tenant[2:0], tenant[7:3]} ^ {7'b0, family}``

and a way matches when its kind is not empty and its family, tenant and
``key[31:16]`` equal the request's.

.. list-table:: Chunk entry (targets 3 and 4), lane l at bits 16l+15 to 16l
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - next hop, or the level-32 chunk in bits 3:0 for a level-24 pivot
   * - 15:14
     - kind: 0 empty, 1 next hop, 2 pivot (level 24 only), 3 group (final revision)

Entry *i* (0 to 255) of chunk *c* lies in row {c, i[7:4]} of the low macro when
``i[3]`` is 0 and of the high macro when it is 1, in lane ``i[2:0]``. Level 24
is indexed by ``key[15:8]`` and level 32 by ``key[7:0]``.

The bitmap of a level has two bits for each entry: entry *i* of chunk *c* is at
bits 2j+1 to 2j of bitmap row {c, i[7:5]}, with j = ``i[4:0]``. The code gives
the route's origin: 0 none, 1 the /16 above the chunk (level 3), 2 a level-24
route (level 4), 3 a level-32 route (level 5). A next-hop entry with code 0
reports its own level. The bitmap of a pivot entry is not read.

.. list-table:: Short-prefix entry (target 5)
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - next hop
   * - 15:14
     - kind: 0 free, 1 next hop, 3 group (final revision)
   * - 19:16
     - key length, 0 to 15
   * - 34:20
     - prefix, ``key[31:17]``; bits below the length are zero
   * - 42:35
     - tenant
   * - 43
     - family

A kind-3 entry reads as a next hop in the base revision, at every level.

Final revision
--------------

In the final revision a route may name one of 16 next-hop groups in place of a
next hop, and the request's flow hash picks the member of the group that
answers. This section gives what changes at the ports and in the registers.
Everything else is as described above for the base revision. The ID register
reads 32'h4C50_4D02 in the final revision, so that software can tell the two
apart.

Group results
~~~~~~~~~~~~~

A response is valid in the tenth cycle after its request is taken, so the
cluster samples it at the tenth rising edge. Responses keep request order, and
``cN_req_ready`` follows the rules of the base revision.

The route that answers is chosen as in `Lookup result`_. When that route names
a group, the group's size and base decide the response:

.. list-table::
   :header-rows: 1

   * - size of the group
     - ``cN_rsp_nexthop``
     - ``cN_rsp_level``
   * - 1 to 16
     - base + member
     - the level of the route (2 to 5)
   * - 0, empty
     - 0
     - 0, a miss

The member is

``member = (hash * size) >> 16``

where ``hash`` is the request's ``cN_req_hash`` and both operands are unsigned,
so the member is always below the size. Each member takes a contiguous range of
hash values, and the lengths of the ranges differ by at most one. A group of
size 1 always answers with its base, and a group of size 16 takes
``hash[15:12]`` as its member. This mapping stands until the hash definition is
approved.

Example: group 5 has base 1000 and size 3. Its members take the hash values
0x0000 to 0x5555 (21,846 values), 0x5556 to 0xAAAA and 0xAAAB to 0xFFFF (21,845
each).

.. list-table::
   :header-rows: 1

   * - ``cN_req_hash``
     - hash * 3
     - member
     - ``cN_rsp_nexthop``
   * - 0x0000
     - 0x00000
     - 0
     - 1000
   * - 0x5555
     - 0x0FFFF
     - 0
     - 1000
   * - 0x5556
     - 0x10002
     - 1
     - 1001
   * - 0xAAAA
     - 0x1FFFE
     - 1
     - 1001
   * - 0xAAAB
     - 0x20001
     - 2
     - 1002
   * - 0xFFFF
     - 0x2FFFD
     - 2
     - 1002

The group set 64'h8000_0005_0003_03E8 gives group 5 that base and size, and the
group route add 64'hA0E6_0005_0A01_0200 adds 10.1.2.0/24 → group 5 for IPv4 in
tenant 7. A lookup of 10.1.2.9 by tenant 7 then returns next hop 1001 at level 4
with hash 0x5556, and 1002 at level 4 with hash 0xFFFF. After the group set
64'h8000_0005_0000_0000 (size 0), both lookups return a miss.

The tenant's defaults remain next hops, so level 1 never names a group.

Group commands
~~~~~~~~~~~~~~

Opcodes 4 and 5 are accepted in the final revision. Both are one word.

.. list-table:: Group set (opcode 4)
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - opcode, 4
   * - 35:32
     - group
   * - 20:16
     - size, 0 to 16
   * - 13:0
     - base

.. list-table:: Group route add (opcode 5)
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - opcode, 5
   * - 60:53
     - tenant
   * - 52
     - family
   * - 51:46
     - key length, 0 to 32
   * - 35:32
     - group
   * - 31:0
     - key; bits below the key length are ignored

The group of a group route add stands where a route add has the low bits of its
next hop. All other bits of both commands are reserved and should be written as
zero. The engine does not read them, so a group set or group route add with
reserved bits set is accepted or refused, and changes the group table and the
routes, as the same command with those bits clear would. For example,
64'h9FFF_FFF5_FFE3_C3E8, a group set with every reserved bit at 1, gives group 5
base 1000 and size 3, as 64'h8000_0005_0003_03E8 does.

.. list-table:: Second word of a route delete, final revision
   :header-rows: 1

   * - bits
     - field
   * - 63
     - cover valid
   * - 62:57
     - cover key length
   * - 56:43
     - cover next hop, or the cover's group in bits 46:43 when bit 42 is set
   * - 42
     - the cover is a group route
   * - 41:0
     - zero

The command rules of the base revision hold, with these additions:

* A group set replaces the group's base and size together. A size of 0 empties
  the group.
* A group route add is a route add whose value is a group. It takes the same
  resources and sends the same slots, and it is refused for the same causes.
  Adding a route that already exists (same tenant, family, key length and key)
  replaces its value, whether that was a next hop or a group, by the group, and
  a route add over a group route replaces the group by its next hop.
* A route delete removes a group route like any other route, and its cover may
  be a group route. Only a cover of key length 16 or more is used, as before.
* The engine does not check that a group named by a route has been set, nor
  that a group being emptied is named by no route. Such a route answers as
  shown in `Group results`_.
* A group set is refused when its size exceeds 16 or its base plus its size
  exceeds 16384, with cause 8. A refused group set changes no group. For
  example, 64'h8000_000F_0004_3FFC (group 15, base 16380, size 4) is accepted
  and hash 0xC000 then answers 16383, while 64'h8000_000F_0005_3FFC (size 5) is
  refused.
* A tenant set cannot name a group.
* Opcodes 0, 6 and 7 remain refused with cause 1.

A group command takes one row of the command buffer and keeps ``STATUS.busy``
high like any other command. The ERROR register's cause field is 4 bits wide in
the final revision, so that cause 8 fits. Bit 27 reads 0 for causes 1 to 7, as
in the base revision.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description in the final revision
   * - 0x004
     - ERROR
     - RO
     - [15:0] refused commands, saturating, [22:16] buffer row of the first
       refused command, [23] a refusal was recorded, [27:24] cause of the first
       refusal, 1 to 8; cleared by a core reset only
   * - 0x008
     - ID
     - RO
     - 32'h4C50_4D02

.. list-table:: Refusal cause added
   :header-rows: 1

   * - cause
     - meaning
   * - 8
     - group set out of range: size above 16, or base plus size above 16384

Group table on the update bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipe holds 16 groups, and the engine writes a group with one write slot of
target 6 to all four pipes. The row address ``[3:0]`` is the group, and the row
data is:

.. list-table:: Group row (target 6)
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - base
   * - 20:16
     - size, 0 to 16

The other data bits are zero, and ``upd_bm_we`` is ignored for target 6. A read
of target 6 is ignored, and the group table has no read-back.

Kind 3 marks a group in a level-16 way, a chunk entry and a short-prefix entry.
Its value field holds the group in bits 3:0 and zeros in bits 13:4, and the pipe
reads bits 3:0 only. The bitmap code of a group entry gives its route's origin
as for a next-hop entry.

Ordering and throughput
~~~~~~~~~~~~~~~~~~~~~~~

A group set sends exactly one write slot, so each pipe drops
``cN_req_ready`` for one cycle for it, and the command costs one lookup in every
pipe with no read. In pipe N, requests taken before that cycle use the group's
old base and size, and requests taken after it use the new base and size
together. A lookup never uses the base of one group set with the size of
another. The pipes take the slot up to four cycles apart, so lookups taken in
different pipes in the same cycle may use different versions of a group. Once
a STATUS read returns busy 0, every lookup taken after its data is returned
uses every group set whose write response came before the read was taken.

A group route add sends the same slots as a route add of the same key length,
and the ordering rules of the base revision hold for it.

Resets in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset alone
     - As in the base revision, and every group becomes empty (size 0). The
       table clear does not write the group table.
   * - AXI reset alone
     - As in the base revision. The group table is unchanged, and group
       commands already pushed execute.
   * - both together
     - as a core reset, and the slave starts from reset
