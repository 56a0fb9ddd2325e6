The 1.1 GHz speed grade
=======================

The speed grade lays the final revision's RTL out again at 909 ps in the final revision's floorplan
(``make fast``). Three layouts decided its settings. Each was read by classes of paths, in the flow's
stage reports and in ``signoff run --only slack`` on its routed levels, and each fix below went into the
next layout. The sign-off figures at the end come from ``signoff run --record`` of ``lpm_pipe_fast`` and
``lpm_top_fast`` on the third layout, in a working checkout of commit 0ada4b7.

First layout: the final revision's settings
-------------------------------------------

Synthesis at 909 ps met its own estimate with 5 ps to spare at the partition (12,336 cells against the
final revision's 12,379), so every register-to-register path of the partition met at the routed stage,
the member select first at +48.8 ps. What failed were port paths, all in functional mode and all at cells
that repair could not touch::

    FAIL  slack        53 of 54 items passed, 193 s
          fail setup/func/SS: -0.004787 ns (at least 0), rst_n to u_table_row_clock_gate.u_icg/ENA;
          2 of 10828 endpoints miss, by 0.007008 ns in all

The reset reaches the clock gates' enables through its 550 ps budget, which counts from the registers'
mean clock arrival (228 ps), while the gate's clock pin sits at 100 ps, up at the top of the tree. With
the RVT gate's 67 ps setup the enable has about 123 ps inside, which the reset's buffer tree and one gate
took. The flow's own timing also showed the scan ports at -25.6 ps (``bucket_row[82]`` to
``scan_out[1]``), a path from an RVT SDFHx1 through three buffers to the pin. The command's timer gives
the same path +0.5 ps: the flow's timer counts an output delay that names a reference register from that
register's early arrival, some 27 ps more pessimistic at every output port. The top met at +51.4 ps
(flow).

Second layout: scan flip-flops for repair
-----------------------------------------

Scan insertion gives every flip-flop the drive and threshold voltage that synthesis chose, and the
platform's bars keep repair off the SDFH cells. At the grade repair may resize them and take them in LVT
and SLVT (``flow/grade_fast.tcl``). Repair upsized 347 to SDFHx2 and swapped 22 to SLVT. The clock gates
stayed RVT, since the builder treats them as part of the tree, and the reset path stayed the limit::

    figures: period_ns=0.909 setup_slack_ns=0.005831 hold_slack_ns=0.00355

Hold at FF was now +3.5 ps at a scan input (``scan_in[3]`` to ``u_front.notice_bitmap_data[19]``),
below the +4 ps that the grade asks, although the routed round had mended hold to its 5 ps on the flow's
extraction.

Third layout: clock gates, route margin and hold margin
-------------------------------------------------------

Three changes, all in the grade's own settings, so the 1.0 GHz revisions rebuild byte for byte:

- The clock gates are LVT, swapped before the tree is built so that it balances them (61 in the
  partition, 83 at the top). On the second layout's database this was worth 28 ps on every reset path
  into a gate's enable (SLVT gave 42 ps); LVT is enough and leaks less.
- Repair on global routes keeps the tree stage's 20 ps of setup margin, not 10 ps. Record r19 found that
  the 10 ps let the base top's repair size the update engine's cone down to that margin.
- The routed round mends hold to 8 ps.

Worst path of each class at SS, from ``flow/path_classes.tcl`` on the routed levels with the parasitics
of the command's slack run (the flow's timer, which reads a few ps low against the command's; the
final revision's column is release 1.2 at 1,000 ps with its own sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - class
     - final revision, 1,000 ps
     - speed grade, 909 ps
     - limiting path at the grade
   * - partition: scan ports in functional mode
     - +57.1
     - +10.5
     - ``scan_in[3]`` to ``u_front.notice_bitmap_data[19]/SI``
   * - partition: port into a clock gate's enable
     - +74.8
     - +33.5
     - ``req_valid`` to ``u_front.u_slot_clock_gate``
   * - partition: macro to row register
     - +614.2
     - +543.5
     - ``u_tenant_dir.u_ram`` to ``tenant_row[22]``
   * - partition: row register to next macro
     - +107.4
     - +105.5
     - ``bucket_row[74]`` to ``u_level24.u_entries_low.u_ram/ce_in``
   * - partition: S8 member select
     - +95.6
     - +57.3
     - ``u_result_select.choice_value[2]`` to ``u_group_result.s8_member[3]``
   * - top: port or register into a clock gate's enable
     - +164.2
     - +200.5
     - ``u_engine.emit_row[0]`` to ``u_engine.u_slot_gate``
   * - partition: cluster ports
     - +93.2
     - +48.5
     - ``req_valid`` to ``u_front.slot_read_level24``
   * - partition: update bus and read-back
     - +440.7
     - +351.3
     - ``upd_rd_target[0]`` to ``u_front.notice_valid``
   * - top: scan ports
     - +85.7
     - +63.2
     - ``u_pipe3/scan_out[2]`` to ``scan_out[20]``
   * - top: cluster ports
     - +124.3
     - +77.9
     - ``c0_req_valid`` to ``u_pipe0/req_valid``
   * - top: update bus to the partitions
     - +199.9
     - +181.2
     - ``u_pipe1/rbk_valid`` to ``u_bus.gen_merge[1].data_q[99]``
   * - top: AXI4-Lite (``axi_clk``)
     - +177.2
     - +66.5
     - ``rst_n`` to ``u_cmd_buffer.read_pointer_seen[1]``, through a copy of the reset bypass (review V5)
   * - top: update engine
     - +81.1
     - +77.4
     - ``u_engine.word0[49]`` to ``u_engine.found_match_index[0]``
   * - top: partition pins
     - +182.0
     - +121.6
     - ``u_core_reset_sync.second_stage`` to ``u_pipe3/rst_n``

The member select's sign-off slack, read from the command's own timing of every endpoint, is +96.4 ps in
the final revision (release 1.2) and +57.7 ps at the grade, both from ``choice_value[2]``; its hold at FF
is +51.9 and +67.6 ps. The grade's synthesis rebuilt the select for the shorter cycle, so the path lost
39 ps where the period lost 91.

Sign-off of the third layout
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - flat
   * - setup at SS
     - +10.8 ps
     - +66.5 ps (``rst_n`` to ``u_cmd_buffer.read_pointer_seen[1]``)
     - +48.1 ps (member select in ``u_pipe1``)
   * - hold at SS / FF
     - +30.4 / +7.4 ps
     - +33.1 / +12.9 ps
     - +31.1 / +11.4 ps
   * - partition registers against the top's mean
     - 
     - 
     - 17.0 ps late (SS), 19.1 ps late (FF)
   * - SLVT share
     - 5.5%
     - 5.2%
     - 
   * - cells placed, with spares, fill aside
     - 19,836
     - 25,373
     - 
   * - utilization, start / placed
     - 55.5% / 74.8%
     - 19.7% placed
     - 
   * - static IR drop, worst rail
     - 0.73%
     - 0.57%
     - 
   * - power, workload at TT
     - 44.9 mW
     - 17.3 mW, 197.1 mW with the four partitions
     - 

``lpm_pipe_fast`` passed every check but ``record`` in its first full run, which has no row until
``--record`` writes one, and gave SIGNOFF PASS in its record run. ``lpm_top_fast`` failed ``mutants``
(25 of 30, bar 26, the final top's five survivors under the same numbers, the short table's equivalent
mutant undecided by the command's prover) and ``levels``, because the partition's record run that judges
its GDS was still running when the top's began. The mutants are a pending ``tool:`` row, as at the final
top; ``levels`` passes when the partition is signed off first, as ``make signoff`` does. Flat timing, scan shift through every chain, four-state on the netlists, the
floorplan checks and the identity check with the final revision pass (``make checks``).

Not done
--------

- No change has been rehearsed on the grade's spares (review V2).
- The top's worst ``axi_clk`` path runs through a copy of the reset bypass that the exception does not
  name (review V5); it is timed though false, so the figure is pessimistic.
- Only the third layout was signed off in full; the first two were judged by the slack group alone.
