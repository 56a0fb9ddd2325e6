Spare cells in every level, the ECO stage and the member-select rehearsal
=========================================================================

Neither level had a spare cell, and the flow had no stage that turned an RTL change into a metal-only
one. A stage after placement (``3_spares``) now puts a small cluster of 16 tied-off spares in every
20 um square of the core that is at least half rows, and a dense cluster at the member select's registers
in the partition and at the update engine's state registers at the top. Both revisions were laid out
again from it, and the ECO stage then patched the final partition for the rehearsal, a fold of the hash's
low byte into its high byte ahead of the multiply. The sign-off figures below come from ``signoff run
--record`` of each configuration in a working checkout of commit 0059d9c, which wrote
``runs/signoff.csv``.

Spares
------

::

    lpm_pipe:       spares: 317 cells in 17 clusters, 41.2 um2 with their ties; legalization moved 159 placed cells by 0.24 um on average, 1.46 um at most
    lpm_top:        spares: 286 cells in 15 clusters, 36.8 um2 with their ties; legalization moved 230 placed cells by 0.25 um on average, 1.13 um at most
    final lpm_pipe: spares: 317 cells in 17 clusters, 41.2 um2 with their ties; legalization moved 328 placed cells by 0.26 um on average, 1.35 um at most
    final lpm_top:  spares: 286 cells in 15 clusters, 36.8 um2 with their ties; legalization moved 247 placed cells by 0.23 um on average, 1.24 um at most

The first try placed a cluster wherever the placed cells filled a window, which gave 13 clusters in the
base partition and 17 in the final one. The windows now follow the rows alone, so both revisions get the
same 17. A first legalization followed by ``optimize_mirroring`` moved 1,015 cells at the top; without
the mirroring it moves 230. The first sign-off of the spares stopped in ``structure``, ``equiv`` and
``rtl`` on ``Cannot add cell `\spare_c00_tie_0' because a signal with the same name was already
created``: each tie cell and its net had the same name. The nets are now ``spare_*_tie_N_low``.

The floorplan check and the scan-shift check counted the 20 spare flip-flops of each level as scan
flip-flops on no chain, and flat timing counted their tied SE pins as untimed loads of ``scan_en``
(``24795 of 24895 loads of scan_en are timed``). All three now count the spares apart, and the
self-test cases carry a spare beside a stray flip-flop, which must still fail.

The rehearsal's patch
---------------------

The hash registers are scan flip-flops with QN alone, and the multiplier's gates already take the inverted
hash bits, so the fold is an XNOR2 of the two registers' QN nets rather than the XOR2 of the RTL. The dense
partition cluster was changed from 12 XOR2 and 4 XNOR2 to 8 of each before the layouts were made again.

::

    eco: 4932 registers, the same names in the changed RTL's netlist
    eco: 8 spares used: spare_c05_xnor2x1_0, spare_d00_xnor2x1_0, spare_d00_xnor2x1_1, spare_d00_xnor2x1_5, spare_d00_xnor2x1_6, spare_d00_xnor2x1_4, spare_d00_xnor2x1_2, spare_d00_xnor2x1_3
    eco: 45 loads moved onto the spares' outputs, 27 nets changed by the patch
    eco: 562 nets rerouted: _00393_, _00493_, _00541_, ...
    eco: layers changed: M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5

Seven of the eight spares are in the dense cluster, 2.2 to 6.3 um from the centre of their nets' pins,
and the eighth is in the small cluster ``c05`` nearby. The 27 changed nets are the 16 hash nets, the 8
fold outputs and 3 tie nets.

The router does more than the patch asks. ``detailed_route`` first routes the changed nets, and then runs a
pass over the whole partition that starts from 251 M1 spacing markers and ends clean, after adding M1 pin
patches on 520 nets and moving wires on M2 to M6 of about 200. A check of the start database with
``detailed_route -check_only`` finds nothing, and the same edit with ``-no_timing``, ``-quick``,
``-skip_antennas``, ``-droute_end_iter 8``, dont_touch on every other net, the fill taken out and put
back, or ``follow_edits -detailed`` gave the same pass and 561 to 564 nets. ``finish_route`` alone leaves
the new nets open (``check_wiring: 27 faults``). openroad's detailed router, given the same edit on the
DEF, routed the whole partition anew and stopped with DRT-1231 after five minutes. The rehearsal's frozen
layers are therefore those above M6 (V6, M7 to M9 and their vias), which the partition does not use.

.. list-table:: Nets whose wires changed, by layer (the start DEF against the rehearsal's)
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
   * - nets
     - 520
     - 195
     - 87
     - 61
     - 24
     - 4

The command refused the first top configuration with ``frozen.start is the final layout itself``: the
rehearsal top's DEF is the final top's byte for byte. Its start is now the final top's netlist, which
judges ports, netlist and clock tree, and ``check-identity-eco1`` compares the two DEFs whole and their
outline, placements and pins.

Member select
-------------

The ECO stage times the S8 paths on the flow's own extraction before and after the change, in ps:

.. list-table::
   :header-rows: 1

   * - check
     - to the member registers, before
     - after
     - from the hash registers, before
     - after
   * - setup SS
     - +85.3
     - +85.1
     - +328.5
     - +267.7
   * - hold SS
     - +116.7
     - +142.6
     - +116.7
     - +142.6
   * - setup FF
     - +486.1
     - +486.0
     - +637.7
     - +615.0
   * - hold FF
     - +53.9
     - +60.5
     - +53.9
     - +60.5

The fold costs the hash's paths 61 ps at SS, and the latest path to the member registers still runs
through the size select. The sign-off reports list only each check's worst paths, which lie elsewhere, so
the member select's own slack was not read from them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS (ps)
     - hold SS / FF (ps)
     - IR VDD / VSS
     - power (mW)
   * - ``lpm_pipe``
     - SIGNOFF PASS
     - +59.8
     - +38.8 / +10.7
     - 0.56% / 0.52%
     - 40.3
   * - ``lpm_pipe_final``
     - SIGNOFF PASS
     - +69.9
     - +21.0 / +10.2
     - 0.63% / 0.58%
     - 41.1
   * - ``lpm_pipe_eco1``
     - SIGNOFF PASS, frozen 10 of 10
     - +69.9
     - +21.0 / +10.3
     - 0.63% / 0.58%
     - 41.1

.. list-table:: Tops
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS (ps)
     - hold SS / FF (ps)
     - IR VDD / VSS
     - power in all (mW)
   * - ``lpm_top``
     - SIGNOFF PASS, mutants 26 of 30
     - +60.9
     - +32.0 / +11.8
     - 0.52% / 0.51%
     - 177.0
   * - ``lpm_top_final``
     - SIGNOFF OPEN, mutants 25 of 30
     - +87.0
     - +30.0 / +11.0
     - 0.53% / 0.51%
     - 180.2
   * - ``lpm_top_eco1``
     - SIGNOFF OPEN, mutants 25 of 30
     - +87.0
     - +30.0 / +11.0
     - 0.53% / 0.51%
     - 180.2

The base top passed because the prover's second step decided the short table's equivalent mutant within
its 20 s CPU limit this time (3 proved equivalent, 26 of 30 caught). The final and rehearsal tops have the
same mutant, which it did not decide, and they stop on the ``tool:`` row as in release 1.1. The rehearsal
top's draw holds one mutant in the fold (``folded[8]`` inverted), which the bench caught. Its frozen
items (ports, netlist, clock tree) show no change, with 0 cells added, removed or resized.

The base top lost setup slack against release 1.1 (+104.2 to +60.9 ps). Its worst path at the flow's own
timing runs from ``u_engine.group[1]`` to ``u_engine.row_read[3]`` with the capturing register's clock
45.7 ps earlier than the launching one's. The update engine is where the top's dense spare cluster and
its six flip-flops sit, but whether they moved the tree there was not looked into, since the margin stays
above +30 ps. Flat timing (``make checks``) puts the base partition's registers 27.6 ps (SS) and 26.1 ps (FF)
behind the top's mean, against 24.8 and 24.4 ps in release 1.1 and a limit of 30 ps.

Against release 1.1 the partitions' setup moved from +69.1 to +59.8 ps (base) and from +36.4 to +69.9 ps
(final), and their hold at FF from +5.4 to +10.7 ps and from +6.4 to +10.2 ps. The mutants are as in
release 1.1: 27 of 30 and 19 of 20 in the base partition, 29 and 19 in the final one and the rehearsal.

Not run or not judged: the member select's sign-off slack (above); the DRC deck samples windows; the
SRAMs' views are typical only.
