Top mutants: what the proof steps of the survivors do
=====================================================

We watched the sign-off command's mutant check on both tops to see how its proofs of the short table's
length compare end. Three runs of ``signoff run signoff/lpm_top.toml --only mutants`` (and of
``lpm_top_final``) each had an ``--out`` of their own, on the RTL of commit a63d81d, while a script wrote
the process table every second (process, parent, elapsed seconds, CPU time, command line). A second script
copied each proof step's input, command and log as soon as it appeared, and we then ran the same proof
commands on those copies by hand, with a CPU limit of 900 s instead of the command's own.

What the command does with a survivor
-------------------------------------

Every drawn mutant first gets a short proof step. The benches then run, and a mutant that survives them
gets a second, deeper step and one or more ``spread`` steps, which judge whether the mutant changes only a
RAM's pins while idle::

    first:  prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof26.blif; strash; miter proof.aig;
            scleanup; &get; &lcorr; &scl; &put; orpos; comb; cone -O 0; dsat -C 1000'
    second: prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof26.blif; strash; miter proof.aig;
            scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
    spread: prlimit --cpu=29 --core=0 yosys-abc -c 'read_blif spread26.blif; strash; scleanup; &get;
            &lcorr; &scl; &put; pdr'

The second step writes to the same ``proof26.log`` as the first. ABC buffers its output to a file, so a
process that its CPU limit ends leaves an empty log, dated when the file was opened. The empty logs that
the earlier records put down to a step that never ran its prover are of this kind. The step ran and was
ended by its limit.

Steps of the short table's mutant and of the reset mutant of the update bus
---------------------------------------------------------------------------

Mutant 26 of the base top (``lpm_short_table.sv`` line 99, bit 0 of entry 25's length inverted in the
compare ``length > 3``) is mutant 29 of the final top. Mutant 11 of the base (``lpm_update_bus.sv`` line
119, ``~rst_n`` stuck at 0 in stage 3's load) is mutant 12 of the final top. Lines from the last base run
(``top_g``, 02:14 to 02:19) and the first final run (01:37 to 01:42), as first and last sample of each
process::

    base 11 first   02:15:18-02:15:31  10 s CPU  log: SATISFIABLE    Time =     0.07 sec
    base 26 first   02:15:43-02:15:52   8 s CPU  log: SATISFIABLE    Time =     0.05 sec
    base 11 spread  02:16:00-02:16:33  28 s CPU  gone at the next sample (limit 29 s)
    base 26 spread  02:16:14-02:16:45  28 s CPU  gone at the next sample (limit 29 s)
    base 11 spread  02:16:41-02:17:08  28 s CPU  gone at the next sample
    base 26 spread  02:16:46-02:17:14  28 s CPU  gone at the next sample
    base 11 second  02:17:09-02:17:29  19 s CPU  gone at the next sample (limit 20 s), log empty
    base 26 second  02:17:15-02:17:35  19 s CPU  gone at the next sample (limit 20 s), log empty
    final 12 second 01:41:26-01:41:46  19 s CPU  gone at the next sample, log empty
    final 29 second 01:41:34-01:41:54  19 s CPU  gone at the next sample, log empty
    final 29 spread 01:40:31-01:41:03  29 s CPU  gone; 01:41:05-01:41:33, 29 s CPU, gone

Each earlier run of the two tops (01:37 to 01:42 for the base too) showed the same pattern. Every second
step of these four mutants reached 19 s of CPU at its last sample and was gone one second later.

The same second step by hand, on the copied inputs, without the 20 s limit::

    base 26:  No output failed in 7 frames. / Reached limit on the number of timeframes (8).
              Networks are equivalent.   31.4 s CPU
    final 29: No output failed in 7 frames. / Reached limit on the number of timeframes (8).
              Networks are equivalent.   38.0 s CPU
    base 11:  Output 0 of miter "proof_proof_miter" was asserted in frame 0.
              Networks are not equivalent.   38.9 s CPU
    final 12: Output 0 of miter "proof_proof_miter" was asserted in frame 0.
              Networks are not equivalent.   25.9 s CPU

Most of that CPU time goes to reading the top and the correspondence passes before ``dprove`` (its own
part took 1.1 s and 9.5 s). The short table's mutant is therefore provably equivalent, but its proof needs
half as much CPU again as the step allows on the whole top. The reset mutant of the update bus is not
equivalent from the prover's start of zeros, as expected of a mutant that changes what a reset loads.

Patience
--------

The same runs with ``patience = 4`` added to copies of the two configurations (``top_p4`` and
``top_final_p4``) wrote the same command lines, ``prlimit --cpu=20`` for the second step and ``--cpu=29``
for the spread step, and the second steps of mutants 26 and 29 again ended at 19 s of CPU with empty
logs. The counts stayed at 25 of 30 and 18 of 20. The setting doesn't reach these limits, so the top
configurations don't set it.

Outcome
-------

Both tops stay at 25 of 30, and the short table's mutant is a survivor by the command's rule that a
mutant still undecided when its proof ends is one. The pending rows ``lpm_top:mutants:all`` and
``lpm_top_final:mutants:all`` now say what the command does: the step, its limit, how it ended, and the
hand run that decided it. They stay ``tool:`` rows, because this is an equivalent mutant that the
command's prover can't decide on the whole top within its own limits. ``make checks`` now runs the
smallest own check in its place, ``tools/mutant_proof.sh`` on
``tests/cases/checks/short_table_length_bit0.patch``: the equivalence tool proves ``lpm_short_table`` with
that mutation equal to the original module on both revisions, and ``scripts/self_test`` sees it fail on the
same compare with bit 2 inverted, which is not equivalent.

The spread steps of base mutants 11 and 26, run by hand on the largest of their inputs that the copying
script caught, were ended undecided by a CPU limit of 900 s, ``pdr`` at frame 235 and frame 203. The other
three survivors (2, 16 and 27 of the base) were not run by hand.
