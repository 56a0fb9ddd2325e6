AXI reset at the slave's pins, and the low-power top's abstract: every top laid out again
=======================================================================================

Three defects after release 1.4, two in the top's RTL, which every revision shares, and one in the
low-power revision's flow.

The write handshake. ``lpm_axi_slave`` formed ``write_handshake`` from the raw ``s_axi_awvalid`` and
``s_axi_wvalid`` and fed it, at the edge at which its write ready was high, to the response valid, the
holding-register gates and, through ``row_commit`` and ``row_write``, to each of the eight
``write_pointer`` flip-flops and the register file's write enable in ``lpm_cmd_buffer``. An AXI master
reset asynchronously drops its valids at once, possibly inside that edge's setup window, while the slave
sees the reset only two edges later. The pointer outlives the AXI reset, so some of its bits could take a
push and others not, and rows that were never pushed could execute. Now the write ready is high for one
cycle whatever the valids do, one register (``write_taken_q``) samples the valids at that edge, and the
response valid, the holding registers and a push's last row and commit follow from it in the next cycle.
The response is judged at the handshake edge from registers alone, as before. The command buffer's free
rows count a commit at the edge that makes it, so the free-row figure that a following write is judged by
is as early as before.

The response valids. ``s_axi_bvalid`` and ``s_axi_rvalid`` were masked only by the synchronized reset and
stayed high for two ``axi_clk`` edges after the pin fell. They now take the pin as well. The path from the
pin to these two outputs is a false path in the functional constraints, with its reason: the fall has no
edge to be timed against, and the rise cannot pass, since the synchronizer's output is the pin two edges
before and the interface asks for a reset of four cycles.

The low-power top's abstract. ``flow/grade_lp.tcl`` was read at both levels, so the low-power top's LEF
stated ``SYMMETRY X`` and its own clock gates were LVT. Both settings now apply to the partition alone.

Checks that failed before the change
------------------------------------

The locked bench's run ``test=resets``, in a work tree of the commit before the change
(``signoff run --only lock,design,bench``)::

    fail run/test=resets: BENCH FAIL, after: BENCH ERROR at 2394.0 ns (clk edge 2395): AXI response valid high while axi_rst_n is low, or ready high during the AXI reset
    fail run/test=resets,final=group_resets: BENCH FAIL, after: BENCH ERROR at 2398.0 ns (clk edge 2399): AXI response valid high while axi_rst_n is low, or ready high during the AXI reset

With the change both revisions' benches pass, 16 of 16 runs each.

``scripts/reset_cones`` (new) on the routed base top built before the change::

    FAIL  s_axi_awvalid: 10 registers in u_axi.*, 2 outside
          outside: u_cmd_buffer.u_regfile.u_ram
          outside: u_cmd_buffer.write_pointer
    FAIL  s_axi_wvalid: 10 registers in u_axi.*, 2 outside
    reset_cones: FAILED: 2 registers outside u_axi.* take s_axi_.* through logic alone

On the final top with the change it passes: the 65 bits of 9 pins reach registers of the slave alone, and
of these ``write_taken_q`` alone besides the write decode registers, whose decisions need a handshake at
the next edge, which the reset's four cycles rule out.

``scripts/check_identity``, which now compares SYMMETRY statements, on the low-power views as built
before the grade file changed::

    pass  abstract_outline       lpm_pipe: SIZE 77.922 BY 174.960, ORIGIN 0.000 0.000, no SYMMETRY in the base, SYMMETRY X in the final as declared
    FAIL  top_abstract_outline   lpm_top: SIZE 383.076 BY 200.340, no SYMMETRY
          no SYMMETRY in the base, SYMMETRY X in the final; the top states none
    check_identity: FAILED 1 of 9 items: top_abstract_outline

After it, all 9 items pass, and the low-power top's clock tree stage swaps no gate to LVT.

Layouts
-------

``make`` built every level again in one working build on a fresh machine. The partitions' RTL did not
change: the base, final, speed-grade and rehearsal partitions were built from the same inputs, and the
low-power partition, whose grade file changed, was laid out again and its routed DEF is byte for byte the
one built before the change. Their partition pictures did not change. Every top was laid out anew: base,
final, speed grade, derivative and low-power; the rehearsal top is the final top's layout, by
``check-identity-eco1``. No top had an ECO or metal change of its own, so none is left behind.

Sign-off
--------

The five partitions were signed off first, side by side, each with ``-j 4`` (23:07 to 23:28), and each
gave SIGNOFF PASS with ``record`` passing, so no partition figure moved::

    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Then the six tops with ``--record``, three side by side, each with ``-j 4`` (23:28 to 00:52)::

    SIGNOFF OPEN lpm_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_final (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_lp (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_fast (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_2x2 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Every top stops on its mutant ``tool:`` row alone, 25 of 30 against a bar of 26 (18 of 20 in control).
The survivors are those of release 1.4 under the same numbers: in the base top 2, 11, 16, 27 and the short
table's equivalent mutant 26, which the prover again left undecided within its limit; in the final,
speed-grade, rehearsal, derivative and low-power tops 2, 12, 19, 29 and 30 (19 in the low-power top is
the SRAM gate's inverted test enable, as in r24). Of the changed logic the draw holds mutant 109,
the response error's loaded value stuck at 1, caught in both revisions; ``write_taken_q`` and the pin mask
drew none. The
exceptions rose from 5 to 6 at every top, the new false path, which the ``exceptions`` check found with a
reason and matching paths.

``make checks`` in the same build passed 47 of 47 steps, the five new ``reset_cones`` steps among them.

.. list-table:: Figures of the tops: release 1.4's records (r16, r20, r22, r24) and this one's
   :header-rows: 1

   * - top
     - records
     - setup SS (ps)
     - hold SS / FF (ps)
     - flat setup SS / hold FF (ps)
     - power (mW)
     - IR, worst rail
     - SLVT
     - cells as synthesized
     - cell area (um2)
   * - base
     - release 1.4
     - +60.9
     - not recorded / +11.8
     - +42.4 / +10.8
     - 177.0
     - 0.52%
     - 5.6%
     - 17,680
     - 3,401.5
   * - base
     - r25
     - +55.0
     - +31.4 / +13.4
     - +41.1 / +11.3
     - 177.0
     - 0.52%
     - 3.6%
     - 17,573
     - 3,460.5
   * - final
     - release 1.4
     - +87.0
     - not recorded / +11.0
     - +66.4 / +11.0
     - 180.2
     - 0.53%
     - 4.3%
     - 17,859
     - 3,438.1
   * - final
     - r25
     - +88.2
     - +29.3 / +11.4
     - +80.0 / +11.0
     - 180.1
     - 0.53%
     - 4.2%
     - 17,673
     - 3,439.8
   * - speed grade
     - release 1.4
     - +66.5
     - +33.1 / +12.9
     - +48.1 / +11.4
     - 197.1
     - 0.57%
     - 5.2%
     - 17,655
     - 3,429.9
   * - speed grade
     - r25
     - +57.0
     - +32.1 / +12.7
     - +42.2 / +11.4
     - 197.0
     - 0.58%
     - 5.2%
     - 17,790
     - 3,445.4
   * - derivative
     - release 1.4
     - +118.1
     - +23.0 / +9.4
     - +85.3 / +11.0
     - 180.3
     - 0.79% (VSS)
     - 3.5%
     - 17,859
     - 3,579.3
   * - derivative
     - r25
     - +104.9
     - +28.6 / +12.6
     - +85.3 / +11.0
     - 180.1
     - 0.79% (VSS)
     - 3.7%
     - 17,673
     - 3,554.8
   * - low-power
     - release 1.4
     - +84.7
     - +30.0 / +10.3
     - +69.8 / +10.9
     - 118.3
     - 0.52%
     - 4.5%
     - 17,859
     - 3,410.2
   * - low-power
     - r25
     - +80.0
     - +29.7 / +11.3
     - +69.8 / +10.9
     - 118.4
     - 0.52%
     - 6.1%
     - 17,673
     - 3,443.8

The flat partition clock against the top's, SS and FF: base -27.3 / +23.5 ps, final -26.4 / -16.4,
speed grade -22.6 / +20.3, derivative -14.9 / +10.7, low-power -25.1 / +13.0, each within 30 ps.

A negative clock figure is a partition register ahead of the top's mean. The lowest flat figure is the
final top's hold in shift at FF, +2.6 ps, from ``rst_n`` through the core reset's test bypass into
``u_cmd_buffer.read_pointer_seen[0]``; the sign-off's own shift timing of that top gives +11.4 ps. The
cells as synthesized fell by 107 in the base top and by 186 in the final, derivative and low-power tops,
and rose by 135 in the speed grade's, which synthesis maps at 909 ps. The top's longest chain is 643
(base) and 644 flip-flops, as before. M7:
634, 622, 627, 553 (of 3,171) and 603 of 5,986 tracks used, each with the reserved third free.

``runs/signoff.csv`` was renewed by the six top runs; the partitions' rows did not change.

Not run: a clean ``make signoff`` of a commit with this change, the ``--release`` runs and ``make
handoff``.
