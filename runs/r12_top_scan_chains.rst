Top re-laid out with 32 scan chains
===================================

The first full pass left the top with three ``clk`` chains of about 1,500 flip-flops, twice the
partition's 721, so the top's chains set the tester's shift time. The top's scan ports grew from
``scan_in[27:0]`` to ``scan_in[31:0]`` (and ``scan_out`` with them), with seven chains on ``clk`` and one
on ``axi_clk``, and the top was rebuilt from synthesis (commit b843e78). The floorplan check then read::

    pass  scan_chains            32 chains from scan_in to scan_out, planned 8 on this level's flip-flops and 24 through the partitions
    pass  scan_domains           clock domains by chain: 24:clk 25:clk 26:clk 27:clk 28:clk 29:clk 30:clk 31:axi_clk
    pass  scan_chain_length      longest chain 643 flip-flops against a limit of 850 and the partition's longest 721

The partition did not change (its DEF and views hashed the same before and after).

Margins after the re-layout
---------------------------

The new placement moved the clock tree. A quick sign-off (``--only slack,electrical,clocks``) and flat
timing on the first re-layout gave hold at FF of +3.3 ps at the top, below the +4.2 ps of the release
run, and the partitions' registers 25.9 ps ahead of the top's mean at SS, 4 ps inside the limit::

    figures: period_ns=1 setup_slack_ns=0.094517 hold_slack_ns=0.003278
    pass  func slow setup wns 63.7 ... clock offset -25.9 ps     (u_pipe1 at 291.2, top mean 317.1)

The hold path runs from ``s_axi_wdata[9]`` to ``u_axi.wdata_q[9]``, whose clock comes through the
write-data clock gate 27 ps after the mean. The routed round repaired it to its 2 ps margin on the flow's
own extraction, which reads it 2 ps better than sign-off. The clock offset came from the tree builder,
which balances the four partition pins only within its 20 ps skew target: u_pipe1's pin arrived 12 ps
before the others, so its registers sat 18 ps ahead of the top's mean at SS.

Two fixes went into the next run (commit 3142709). The clock-tree stage now puts a delay buffer at a
partition's clock pin while its registers' middle arrival, from the slow view, lies more than half a
buffer ahead of the top's mean; one BUFx4 there moves the registers by 20 to 23 ps, and the first try,
which counted any gap, put a buffer on every pin and left u_pipe0 19 ps late. The routed round keeps
5 ps of hold at FF instead of 2.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (cf20f79)
     - 32 chains (b843e78)
     - pin buffers, hold 5 ps (3142709)
   * - longest top chain (flip-flops)
     - 1,500
     - 643
     - 643
   * - sign-off setup, SS (ps)
     - +100.0
     - +94.5
     - +72.1
   * - sign-off hold, FF (ps)
     - +4.2
     - +3.3
     - +7.8
   * - flat setup, SS (ps)
     - +63.7
     - +63.7
     - +58.3
   * - flat hold, FF (ps)
     - +5.0
     - +4.4
     - +8.6
   * - partition registers against the top's mean, SS / FF (ps)
     - -21.4 / +9.6
     - -25.9 / -13.8
     - -21.6 / +17.2

The sign-off figures come from ``--only slack`` runs and the flat figures from ``scripts/flat_timing``
on each run's final netlists. Setup at SS fell to +72.1 ps at sign-off and +58.3 ps flat, on an engine
path (``u_engine.pass[41]`` to ``u_engine.row_dirty[1]``) that the new placement lengthened, and stays
above the 50 ps asked of this pass. DRC, IR and the function checks of this layout come from the next
whole sign-off run.
