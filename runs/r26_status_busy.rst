STATUS busy from the slave's own terms, and test-mode hold at the top: every top laid out again
===============================================================================================

Two defects in the STATUS word of ``lpm_axi_slave``, which every revision's top carries, and one gap in
the top's layout flow that the new layouts showed.

STATUS.busy was the engine's ``busy`` alone. A push is counted in the free rows at its commit edge, the
``axi_clk`` edge after its handshake, which is also the first edge at which the master can take the write
response; the engine counts it two ``clk`` edges later (``write_pointer_seen``, then ``cmd_count``). A
STATUS read taken one ``axi_clk`` cycle after the response therefore read 0x0000007F, rows in use with
busy 0, and a lookup after it could miss the push. In a core reset the slave's clearing term takes the
synchronized reset, which reads low from edge 2, while the engine's registers change only at edge 3, so a
read taken at edge 3 read clearing 1 with busy 0. The slave now forms busy as the engine's busy, or its
own clearing term, or rows counted out of the free rows (``free_rows != 128``): each term is the register
that shows its state first on the AXI side. The free rows stay below 128 until after the engine has popped
the command, by when the engine's busy holds, so busy never drops between a commit and the end of the
command. The write handshake is as before: the write pointer, the register file and the holding registers
take a push from ``write_taken_q`` alone.

The same lag was looked for wherever STATUS or ERROR shows state that another module or domain updates.
STATUS has three fields: the free rows (the command buffer's ``axi_clk`` register, which counts a commit at
its edge and a pop late, so it errs towards fewer free rows), clearing (the synchronized core reset and
the engine's clearing register, which covers the clear until the engine is idle) and busy, now formed from
the other two and the engine's busy, so that clearing 1 with busy 0 cannot be read. The ERROR register's
count, row and cause are set at the edge at which the engine leaves its refusal state, two ``clk`` edges
before its busy can fall, so an ERROR read after a STATUS read of busy 0 shows the refusal. Nothing else
in the slave reads another module's state.

The test-mode hold. With the STATUS change the low-power top was laid out again, and ``make checks`` failed
on its flat timing: hold in shift and capture at FF missed by 5.2 ps, from ``rst_n`` through a copy of the
core reset's test bypass (an OA222 that synthesis built with the pin on an input that ``test_mode``
selects) into ``u_cmd_buffer.read_pointer_seen``. The flow repaired hold in functional mode alone, where
``test_mode`` is 0 and those paths are cut, so nothing in the flow had seen them; the final top of r25 had
passed the same path by 2.6 ps. The top's ECO round now also times hold with ``test_mode`` at 1 and the
bypass false path lifted, and mends misses from the reset pins with hold buffers right behind the pins'
input buffers. The stock hold repair was tried first on the low-power top's routed database: it buffered
the bypass copy's output, which functional paths share, and took the flow's setup at SS from +84.8 to
+17.9 ps. The round as committed added one buffer there and left setup and functional hold as they were
(+84.8 / +10.8 ps in the flow), with hold at +9.6 ps in that view. In the other tops it found no miss
from the reset pins and added nothing.

Checks that failed before the change
------------------------------------

The locked bench, with the slave as it was (commit 99e7a72, ``signoff run --only bench``)::

    base:  fail run/test=resets: BENCH FAIL, after: BENCH ERROR at 3718.0 ns (clk edge 3719): STATUS 00000280: clearing without busy
           fail run/test=axi: BENCH FAIL, after: BENCH ERROR at 998.0 ns (clk edge 999): STATUS 0000007f idle with rows in use
    final: fail run/test=resets,final=group_resets: BENCH FAIL, after: BENCH ERROR at 3724.0 ns (clk edge 3725): STATUS 00000280: clearing without busy
           fail run/test=axi: BENCH FAIL, after: BENCH ERROR at 1004.0 ns (clk edge 1005): STATUS 0000007f idle with rows in use

With the change both revisions' benches pass, 16 of 16 runs each.

``make checks`` on the low-power top laid out with the STATUS change and the flow before the ECO round's
change::

    FAIL  shift fast setup wns 3727.5 tns 0.0 hold wns -5.2 tns -18.6 clock offset 14.2 ps
          hold rst_n to u_cmd_buffer.read_pointer_seen[6]$_DFF_P_/D
    FAIL  capture fast setup wns 3727.5 tns 0.0 hold wns -5.2 tns -18.6 clock offset 14.2 ps
    flat_timing lpm_top: FAILED (2 of 6 mode and corner runs miss)
    checks: 46 passed, 1 failed

After it the same check gives +10.5 ps in shift and capture at FF, and ``make checks`` passes 47 of 47.

The prover's row was tried again with this sign-off version (1.6d): in the base top's mutant run the short
table's equivalent mutant 26 again ended at the 20 s CPU limit of its second proof step with an empty log,
and its spread step (pdr, under a limit of 29 s of CPU) had reached frame 7 at 24 s when it ended.

Layouts
-------

One working build. The partitions' RTL did not change. Their ECO stage ran again, since it reads the
changed ECO script, and wrote routed databases, DEFs and views byte for byte those signed off before; their
pictures did not change. Every top was laid out
anew: base, final, speed grade, derivative and low-power; the rehearsal top is the final top's layout, by
``check-identity-eco1``. No top has an ECO script or metal change of its own, so none is left behind.

Sign-off
--------

The five partitions first, since a top's ``levels`` check fails when a design file has changed since its
partition's run; a base top run made before them failed ``levels`` (besides its open mutant row) and was made
again. Each with ``-j 4``, three at a time (04:35 to 05:13)::

    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lpm_pipe_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lpm_pipe_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lpm_pipe_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lpm_pipe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Then the six tops with ``--record``, each after its partition's run, three at a time, each with ``-j 4``
(04:57 to 06:24)::

    SIGNOFF OPEN lpm_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_final (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_lp (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_2x2 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_fast (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN lpm_top_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Every top stops on its mutant ``tool:`` row alone, 25 of 30 against a bar of 26 (18 of 20 in control),
with the survivors of r25 under the same numbers: in the base top 2, 11, 16, 27 and the short table's
equivalent mutant 26; in the others 2, 12, 19, 29 and 30 (19 in the low-power top is the SRAM gate's
inverted test enable). The draw holds no mutant of the new busy term.

``make checks`` in the same build passed 47 of 47 steps.

.. list-table:: Figures of the tops, sign-off and flat (SS / FF), r25 and this record
   :header-rows: 1

   * - top
     - record
     - setup SS (ps)
     - hold SS / FF (ps)
     - flat setup SS / hold FF (ps)
     - power (mW)
     - IR, worst rail
     - SLVT
     - cells as synthesized
     - cell area (um2)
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
   * - base
     - r26
     - +103.2
     - +27.2 / +7.5
     - +88.2 / +7.5
     - 176.9
     - 0.52%
     - 4.3%
     - 17,555
     - 3,406.1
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
   * - final
     - r26
     - +99.7
     - +31.8 / +12.0
     - +85.3 / +11.0
     - 180.2
     - 0.53%
     - 4.1%
     - 17,712
     - 3,442.3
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
   * - speed grade
     - r26
     - +77.2
     - +30.5 / +9.2
     - +48.1 / +10.3
     - 197.0
     - 0.58%
     - 6.4%
     - 17,809
     - 3,421.8
   * - rehearsal
     - r26
     - +99.7
     - +31.8 / +12.0
     - +83.7 / +11.0
     - 180.3
     - 0.53%
     - the final top's
     - 17,712
     - 3,442.3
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
   * - derivative
     - r26
     - +126.7
     - +26.5 / +9.8
     - +85.3 / +9.8
     - 180.2
     - 0.79% (VSS)
     - 5.7%
     - 17,712
     - 3,536.0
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
   * - low-power
     - r26
     - +70.6
     - +26.1 / +9.4
     - +69.8 / +10.5
     - 118.4
     - 0.52%
     - 8.9%
     - 17,712
     - 3,454.6

The flat hold figure is the lowest over the functional, shift and capture modes. The rehearsal top is the
final top's layout timed with the rehearsal partition's views. The SLVT share is the floorplan check's,
over every standard cell placed at the top. The cells as synthesized fell by 18 in the base top and rose
by 39 in the final revision's tops and by 19 in the speed grade's.

The flat partition clock against the top's, SS and FF: base -23.9 / +12.6 ps, final +21.9 / +17.8, speed
grade -14.1 / +11.8, derivative -18.8 / +12.5, low-power -18.1 / +14.2, each within 30 ps. A negative
figure is a partition register ahead of the top's mean. The lowest flat hold is the base top's +7.5 ps at
FF, the AXI write address into ``u_axi.write_register_q``, the same path as sign-off's +7.5 ps. The
top's longest chain is 643 (base) and 644 flip-flops, as before. M7: 608, 598, 617, 517 (of 3,171) and
603 of 5,986 tracks used, each with the reserved third free.

``runs/signoff.csv`` was renewed by the five partition runs and the six top runs.

Not run: a clean ``make signoff`` of a commit with this change, the ``--release`` runs and ``make
handoff``.
