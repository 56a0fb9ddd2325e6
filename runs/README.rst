Runs
====

Each row is a run that decided something; its record beside this file gives the
report lines, the cause and the fix. Setup is at SS and hold at FF, as worst slack (positive when met),
from the flow's own timing unless the stage is a sign-off run. DRC counts the router's violations in the
layout stages and, in a sign-off run, the deck's markers outside the classes that stock blocks also
break. A figure the record does not give reads "not recorded".

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - setup WNS, SS (ps)
     - TNS (ps)
     - hold WNS, FF (ps)
     - global route overflow
     - DRC
     - cell area (um2)
     - outcome
   * - r01_pipe_clock_tree
     - lpm_pipe
     - clock tree
     - +55.2
     - 0
     - not recorded
     - not run
     - not run
     - not recorded
     - tree built on M5 with the SRAMs on the register tree
   * - r02_pipe_global_route
     - lpm_pipe
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 277, then 13 tracks (1 with 32 entries)
     - not run
     - not recorded
     - overflow at the foot of the middle column, cured by the M6 reserve and a south channel
   * - r03_pipe_detailed_route
     - lpm_pipe
     - detailed route
     - +55.3 (sign-off +28.4)
     - 0
     - +10.0 (sign-off +6.5)
     - not recorded
     - 3, then 0 router violations
     - not recorded
     - M4 spacing at stacked SRAMs; routed stages read their SPEF back
   * - r04_top_global_route
     - lpm_top
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - 23,977, then 10 tracks
     - 0 router violations
     - not recorded
     - south strip widened, strip density cap, partitions on the M5 pitch
   * - r05_pipe_signoff_quick
     - lpm_pipe
     - sign-off: slack, clocks, electrical
     - +28.4, then +33.4
     - 0
     - +6.5, then +5.9
     - not run
     - not run
     - not recorded
     - slew on the scan enable tree found and repaired
   * - r06_pipe_signoff_first
     - lpm_pipe
     - whole sign-off
     - +33.4
     - 0
     - +5.9
     - not recorded
     - 109 markers outside the stock classes
     - 2,274.7
     - DRC at SRAM pins and one via rule, RTL mismatch after the short-table change
   * - r07_short_entries_32
     - lpm_pipe
     - ECO
     - +51.2
     - 0
     - +11.2
     - 1 track
     - 0 router violations
     - 1,940.4 (synthesis)
     - outline 77.92 x 174.96 um, starting utilization 49.4%
   * - r08_pipe_drc_vias
     - lpm_pipe
     - whole sign-off
     - +53.9, then +51.6
     - 0
     - +10.8, then +10.2
     - 1 track
     - 1, then 0 markers outside the stock classes
     - 2,589.4, then 2,597.6
     - last DRC marker removed; SIGNOFF PASS recorded in signoff.csv
   * - r09_pipe_rebuilt
     - lpm_pipe
     - whole sign-off
     - +51.6
     - 0
     - +10.2
     - 1 track
     - 0 markers outside the stock classes
     - 2,597.6
     - rebuilt from an empty build folder; SIGNOFF PASS, figures equal to the record
   * - r10_top_signoff_first
     - lpm_top
     - whole sign-off
     - +83.3 (flat +63.7)
     - 0
     - +7.2 (flat +5.6)
     - 13, then 7 tracks
     - 0 markers outside the stock classes
     - 3,351.2
     - structure, crossings and mutants failed and were mended; IR 0.99% halved by a denser M7 grid
   * - r11_release_signoff
     - both
     - make signoff from a clean checkout
     - +51.6 partition, +100.0 top
     - 0
     - +10.2 partition, +4.2 top
     - 1 track partition, 7 tracks top
     - 0 markers outside the stock classes
     - 2,597.6 partition, 3,352.0 top
     - partition SIGNOFF PASS; top SIGNOFF FAIL on mutants (25 of 30); own checks pass
   * - r12_top_scan_chains
     - lpm_top
     - sign-off timing
     - +72.1 (flat +58.3)
     - 0
     - +7.8 (flat +8.6)
     - not recorded
     - not run
     - not recorded
     - 32 scan chains, longest top chain 643; a delay buffer at u_pipe1's clock pin; hold margin 5 ps
   * - r13_release
     - both revisions
     - make signoff from a clean checkout, then --release
     - +51.6 / +72.1 base, +36.7 / +68.9 final
     - 0
     - +10.2 / +7.8 base, +4.8 / +7.2 final
     - not recorded
     - 0 markers outside the stock classes
     - 2,597.6 / 3,375.8 base, 2,902.6 / 3,393.2 final
     - partitions SIGNOFF PASS; tops SIGNOFF OPEN on a tool row (mutants 25 of 30); own checks 15 of 15
       (a later clean run of a63d81d lost the final partition's run to a make race; see the record's
       corrections)
   * - r14_top_mutant_proofs
     - both tops
     - mutants only, with the process table sampled
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - the short table's mutant is ended by the prover's 20 s CPU limit and proves equivalent by hand
       in 31 s (base) and 38 s (final); patience does not raise the limit
   * - r15_release
     - both revisions
     - make signoff from a clean checkout, then --release and make handoff
     - +69.1 / +104.2 base, +36.4 / +104.7 final
     - 0
     - +5.4 / +11.8 base, +6.4 / +8.9 final
     - not recorded
     - 0 markers outside the stock classes
     - 2,569.8 / 3,374.1 base, 2,926.7 / 3,401.8 final
     - partitions SIGNOFF PASS; tops SIGNOFF OPEN on the tool row (mutants 25 of 30); own checks 17 of 17;
       scan enable timed in shift
   * - r16_spares_eco
     - both revisions and the rehearsal
     - spare stage, ECO stage, signoff run --record of six configurations
     - +59.8 / +60.9 base, +69.9 / +87.0 final, +69.9 / +87.0 rehearsal
     - 0
     - +10.7 / +11.8 base, +10.2 / +11.0 final, +10.3 / +11.0 rehearsal
     - not recorded
     - 0 markers outside the stock classes
     - 2,628.7 / 3,401.5 base, 2,969.9 / 3,438.1 final and rehearsal
     - partitions and rehearsal SIGNOFF PASS (frozen 10 of 10); base top SIGNOFF PASS (the prover decided the
       short table's mutant); final and rehearsal tops SIGNOFF OPEN on the tool row; 8 spares, 27 nets
       changed, 562 rerouted, M1 to M6 changed
   * - r17_release
     - both revisions and the rehearsal
     - make signoff from a clean checkout, then --release and make handoff
     - +59.8 / +60.9 base, +69.9 / +87.0 final, +69.9 / +87.0 rehearsal
     - 0
     - +10.7 / +11.8 base, +10.2 / +11.0 final, +10.3 / +11.0 rehearsal
     - not recorded
     - 0 markers outside the stock classes
     - as r16
     - the verdicts of r16, every record figure equal; own checks 21 of 21; --release PASS at the three
       partitions, FAIL at the three tops on the mutant row
   * - r19_base_top_setup
     - lpm_top (base, release 1.1 and 1.2 layouts)
     - clock tree and global route again on copies, sign-off slack
     - +60.9 release 1.2; +93.5 with 20 ps of margin on global routes
     - 0
     - +11.8; +12.5 with the 20 ps margin
     - not recorded
     - 0 (router)
     - 59,692; 59,686
     - the 43 ps came from the global-route repair's sizing toward its 10 ps margin, not from the spares or
       the skew; base and final keep the setting, the speed grade takes 20 ps
   * - r18_eco_held_nets
     - lpm_pipe (rehearsal)
     - ECO stage with every other net held, sign-off
     - +69.9
     - 0
     - +10.2
     - not recorded
     - 0 markers outside the stock classes
     - as r16
     - 27 nets rerouted instead of 562, layers changed M1 to M5 and V1 to V4; V5 and up frozen; SIGNOFF PASS
   * - r20_speed_grade
     - lpm_pipe_fast, lpm_top_fast
     - three layouts at 909 ps, sign-off of the third with --record
     - first layout -4.8 (partition, sign-off slack); third +10.8 / +66.5, +48.1 flat
     - 0
     - +3.5 (second layout); third +7.4 / +12.9, +11.4 flat
     - not recorded
     - 0 markers outside the stock classes
     - 2,976 (partition), 3,430 (top's own)
     - partition SIGNOFF PASS; top fails on the mutant row (pending) and, in that run only, levels
   * - r21_release
     - three revisions and the rehearsal
     - make signoff from a clean checkout of cd289fd, then --release and make handoff
     - as r16, r18 and r20
     - 0
     - as r16, r18 and r20
     - not recorded
     - 0 markers outside the stock classes
     - as r16 and r20
     - every DEF byte for byte; partitions PASS, tops OPEN on the mutant row but the grade's top, which
       failed record on a power figure that 4c2bf77 renews; own checks 28 of 28; handoff 3 x 59 files
   * - r22_two_row
     - lpm_top_2x2
     - three layouts at the 12 um channel, two bus probes, five widths; the 18.9 um layout signed off with
       --record
     - not timed at 12 um (global route failed); 18.9 um: +118.1 (sign-off), +85.3 flat
     - 0
     - 18.9 um: +9.4 (sign-off), +11.0 flat
     - 12 um: 46,082 to 77,900 tracks; 17.82 um: 4,263; 18.90 um: 0
     - 0 markers outside the stock classes
     - 3,579 (top's own, placed)
     - SIGNOFF FAIL on the mutant row until its pending row; channel 18.9 um against 12 um, pending
   * - r23_release
     - three revisions, the rehearsal and the derivative
     - make signoff from a clean checkout of 944c222, --release of every configuration and make handoff
     - as r16, r18, r20 and r22
     - 0
     - as r16, r18, r20 and r22
     - not recorded
     - 0 markers outside the stock classes
     - as r16, r20 and r22
     - partitions PASS, every top OPEN on the mutant row, record passed everywhere; own checks 33 of 33;
       --release PASS at the four partitions, FAIL at the five tops on the mutant row; handoff 4 x 59 files
   * - r24_low_power
     - lpm_pipe_lp, lpm_top_lp
     - sign-off (record)
     - +16.4 (partition), +84.7 (top)
     - 0
     - +10.4 (partition), +10.3 (top)
     - not recorded
     - 0
     - 3,004.4 (partition), 3,410.2 (top)
     - partition PASS at 25.6 mW (goal 37.0), top 118.3 mW (goal 162.0) failing the mutants alone, 25 of 30,
       pending row; the four earlier partitions signed off again with record passing
   * - r25_axi_reset
     - every top (base, final, speed grade, rehearsal, derivative, low-power)
     - sign-off (record)
     - +55.0, +88.2, +57.0, +88.2, +104.9, +80.0
     - 0
     - +13.4, +11.4, +12.7, +11.4, +12.6, +11.3
     - not recorded
     - 0
     - 3,460.5, 3,439.8, 3,445.4, 3,439.8, 3,554.8, 3,443.8
     - the AXI write taken by one register and the response valids masked by the reset pin, the low-power
       top's abstract without SYMMETRY: every top laid out again, each OPEN on its mutant row alone (25 of
       30), five partitions PASS with record passing; own checks 47 of 47
   * - r26_status_busy
     - every partition and top
     - sign-off (record)
     - +103.2, +99.7, +77.2, +99.7, +126.7, +70.6 (tops)
     - 0
     - +7.5, +12.0, +9.2, +12.0, +9.8, +9.4 (tops)
     - not recorded
     - 0
     - 3,406.1, 3,442.3, 3,421.8, 3,442.3, 3,536.0, 3,454.6
     - STATUS.busy formed from the engine's busy, the free rows and the clearing term; the top's ECO round
       mends hold with test_mode at 1 behind the reset pins (the low-power top's flat hold had missed by
       5.2 ps); every top laid out again, each OPEN on its mutant row alone (25 of 30), five partitions
       PASS; own checks 47 of 47
