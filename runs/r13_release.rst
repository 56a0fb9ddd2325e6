Release 1.0: make signoff of both revisions from a clean checkout
=================================================================

``make signoff`` ran on a fresh clone of commit 5327a38 with an empty build folder and an empty HOME,
in 68 minutes. It built the base and the final revision (the final one from the patches in ``eco/``
and the base's floorplan), signed off the two revisions side by side, each partition before its top,
at four threads and ``-j 4`` each, and then ran the own checks::

    pass  signoff-pipe         SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  signoff-top          SIGNOFF OPEN lpm_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    pass  signoff-pipe-final   SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass  signoff-top-final    SIGNOFF OPEN lpm_top_final (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    pass  checks               checks: 15 passed, 0 failed
    signoff: 0 steps failed

Every figure of all four levels came back within 2% of ``runs/signoff.csv`` (the record check), and the
final revision's frozen check found the base's pins, pin order and outline unchanged. The own checks
include ``scripts/check_identity``, which found both levels' outline, the four partition places and all
934 top pins and 531 partition pins of the two revisions identical.

The partitions of both revisions are signed off. Both tops pass every check but mutants: 25 of 30 caught
against a bar of 26, with the same five survivors in the base logic; the final revision's own logic lost
no mutant. One of the five is the short table's length compare ``length > 3`` with bit 0 inverted, which
cannot change the compare. The command's prover proved it equivalent in five runs of the first pass. In
this run its proof step again printed nothing::

    lpm_top/mutants/proofs/proof26.log.cmd   235 bytes  00:00:01.763
      ... prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof26.blif; strash; miter proof.aig;
      scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
    lpm_top/mutants/proofs/proof26.log         0 bytes  00:00:05.975
    lpm_top_final/mutants/proofs/proof29.log.cmd  241 bytes  00:05:02.262946000
    lpm_top_final/mutants/proofs/proof29.log        0 bytes  00:05:02.262946000

Every other proof step's log begins with its command line (``======== ABC command line "read_blif
proof25.blif; ...`` in proof25.log), so an empty log is a step that never ran its prover. The rows
``lpm_top:mutants:all`` and ``lpm_top_final:mutants:all`` in ``signoff/pending`` are therefore ``tool:``
rows. The other four survivors change no port in any cycle: the verification document gives the state
argument for each, and a port-by-port comparison of each mutated netlist with the RTL under every bench
run, from zeros, from ones and with resets at random times, found no difference. That comparison is not
a proof.

Release bars
------------

``signoff run --release`` then ran on each configuration, on the same commit's build in the working
checkout (the figures matched the clean run's to the last digit)::

    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_pipe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lpm_top_final (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The release bars allow nothing open, so the tops fail there on the same ``tool:`` row. Release 1.0 goes
on from these routed databases, marked not signed off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base partition
     - base top
     - final partition
     - final top
   * - setup slack, SS (ps)
     - +51.6
     - +72.1 (flat +58.3)
     - +36.7
     - +68.9 (flat +33.3)
   * - hold slack, FF (ps)
     - +10.2
     - +7.8 (flat +8.6)
     - +4.8
     - +7.2 (flat +5.8)
   * - IR drop VDD / VSS
     - 0.49% / 0.43%
     - 0.52% / 0.51%
     - 0.66% / 0.59%
     - 0.52% / 0.51%
   * - power, workload at TT (mW)
     - 40.2
     - 176.4 in all
     - 40.9
     - 179.3 in all
   * - cells as synthesized
     - 10,987
     - 17,680
     - 12,379
     - 17,859
   * - longest scan chain
     - 721
     - 643
     - 822
     - 644
   * - latency, throughput
     - 8, 4.000
     - 8, 4.000
     - 10, 4.000
     - 10, 4.000
   * - mutants, all / control
     - 27 / 19
     - 25 / 18
     - 29 / 19
     - 25 / 18

Flat timing puts the partition registers 21.6 ps ahead (SS) and 17.2 ps behind (FF) the top's mean in
the base, and 20.6 and 16.4 ps ahead in the final revision. The final partition's starting utilization is
55.5% against 49.4% in the base, in the same outline.

Not run or not judged: the DRC deck samples windows (36 of 144 in a partition, 164 of 819 at the top);
the SRAMs' views are typical only, so timing through them, power and IR are estimates; LVS traces metal
and vias to the cells' pins, since the kit has no LVS deck.

Corrections
-----------

Two statements above were wrong, and the figures stand as recorded.

The short table's mutant was not left unproved by a step that never ran. Its second proof step ran under
a CPU limit of 20 s and was ended by that limit, and ABC's buffered output left the empty log
(``runs/r14_top_mutant_proofs.rst``). The comparison of the other four survivors' netlists with the RTL
was run by hand and not kept, so it is not evidence and is no longer cited.

The verdicts above were not what a clean checkout gives. A later ``make signoff`` on a fresh clone of
a63d81d lost the final partition's sign-off: both sign-off chains reached the base partition's stage
rules, and one make removed the other's scratch file of the synthesis input hash. The final top then
failed ``levels`` and ``record`` for want of its partition's run. The cause was fixed in ``make signoff``
and in the stage hashes for release 1.1.
