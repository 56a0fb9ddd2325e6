Partition clock tree and hold cells
===================================

The first clock tree of ``lpm_pipe`` was built on the committed placement (24 short-prefix entries,
3,933 flip-flops) with SLVT buffers, clusters of 20 sinks within 30 um, a 20 ps skew limit and clock
wires priced as M5. It gave 242 to 252 ps of insertion in seven levels. Hold repair at the fast corner
then needed 2,597 buffers at a 10 ps margin, 25% more cells than the whole netlist.

Before the repair, 490 endpoints missed hold at FF. They fell into two groups: the inputs (request,
update bus and scan, about 340) whose minimum delay of 0 counts from the registers' mean arrival, and the
SRAM write data and address pins (153), which need about 58 ps of hold. Both are real, so the count of
endpoints could not fall; the cost per endpoint could. The platform bars every cell of fractional drive,
the HB hold buffers among them, so hold repair used strings of BUFx2. Freeing HB1 to HB4 for hold
repair alone, and lowering the margin to 5 ps, cut the cells as below.

.. list-table::
   :header-rows: 1

   * - tree and repair
     - latency, slow (ps)
     - hold cells
     - setup worst, slow (ps)
   * - BUFx2 only, hold margin 10 ps
     - 218.6 to 228.8
     - 1,696
     - 55.2
   * - HB cells for hold, margin 10 ps
     - 218.6 to 228.8
     - 1,036
     - 38.2
   * - HB cells for hold, margin 5 ps
     - 218.6 to 228.8
     - 817
     - 55.2

We also tried a first version that took the SRAM clock pins off the clock before the tree and hung them
on the nearest leaf afterwards. It left the SRAMs 70 ps late, because a 25 fF macro pin on a BUFx4 leaf
slows that leaf. Left on their nets, the SRAMs were clustered by the tree builder with the registers
around them and arrived 0.3 to 7.1 ps after the registers' mean (``4_cts.macro_clocks.rpt``), so the
flow keeps them there. Bigger buffers, larger clusters and a 40 ps skew limit all stayed between 200
and 250 ps of insertion: the clock gates sit at the second and third level, and the tree balances every
gated branch against the free ones.

Later the margins moved again: the repair tool pads every endpoint that meets hold narrowly unless the
margin is below zero, so the clock tree and global route stages now repair hold to -0.5 ps and only the
ECO on extracted wires keeps 5 ps (see the top's global route record).
