ECO stage that routes only the patch's own nets
===============================================

The rehearsal of ``runs/r16_spares_eco.rst`` changed 27 nets, but its route changed the wires of 562, on
M1 to M6, and its frozen layers (V6, M7 to M9) were layers that the partition never uses. The check
therefore said nothing about which masks the change costs. The detailed router loads the wires already in
the design and moves them to make way, and none of the settings tried in r16 kept it from a pass over the
whole partition.

The stage now reads the final partition from the DEF that the final stage wrote beside its database, and
applies the patch as before. Every other net then has its wire taken off and its shapes put in as special
wire, which the router keeps to and routes around. The changed nets are routed on M1 to M4 (signal layers
M2 to M4, vias into pins on M1), and the held wires are put back as they were. The stage then runs the
router's check over the whole partition and ``check_wiring``, and stops on any violation or fault. It
compares every net's wires and every layer's shapes, special wires included, with the start, and stops
if a net outside the patch has changed. A layer counts as changed when any shape on it comes or goes. The
stage still refuses a patch that no spare can serve and still proves that no placed cell moved::

    eco: 4932 registers, the same names in the changed RTL's netlist
    eco: 18163 nets held, 27 routed
    eco: 0 routing violations, 0 wiring faults
    eco: 45 loads moved onto the spares' outputs, 27 nets changed by the patch
    eco: 27 nets rerouted: _02101_, _02102_, ..., eco1_hash_fold_8, eco1_hash_fold_9, spare_c05_tie_1_low, spare_d00_tie_1_low, spare_d00_tie_2_low
    eco: layers changed: M1, M2, M3, M4, M5, V1, V2, V3, V4

The changed nets took 218 um of new wire on M2 to M4 and 435 vias. M5 and V4 still change, though no new
wire lies on them. Four of the hash nets (``_02111_``, ``_02113_``, ``_02114_``, ``_02116_``) had a hop of
1.4 to 2.7 um on M5 between two VIA45, and their loads moved to the fold nets, so the hop goes with the
old wire. The frozen layers of ``lpm_pipe_eco1`` are now V5, M6, V6 and M7 to M9 with their vias.

Two ways of keeping M5 were tried and dropped:

- The hops, and the M4 that their vias land on, were left in place as unconnected metal in four special
  nets (``eco_unused_0`` to ``eco_unused_3``). The stage then found M5 and V4 unchanged. The sign-off
  run of that layout (``so_eco1_pipe_deadmetal``) gave SIGNOFF FAIL. The command pairs each wire with its
  net, so ``frozen`` failed ``layer/M5: 8 changes: _02111_ (wire gone from 57.036 56.892), ...,
  eco_unused_0 (wire 24 new at 57.036 56.88) and 3 more``, while ``layer/V4`` passed. ``routing`` found
  7 M4 markers (end-of-line keep-out, end-of-line spacing, metal and corner spacing) between the unused
  metal and new wires. The router and the stage's own check had treated the special wire more leniently.
- The hops were kept in their own nets' wires, for the router to finish each net from them. It routed
  those nets anew and dropped the hops, with M4 as the top routing layer and also with M5 as the top
  and ``set_net_routing -layers M2-M4`` on the changed nets.

Each new check of the stage was seen to fail on a bad input, in a scratch copy of the script. Releasing
one net outside the patch (``_02100_``) stopped the stage with ``eco: 1 nets outside the patch changed:
_02100_``. Holding no net at all left 96,381 violations and 26 wiring faults, and the stage stopped. The
first try at unused metal left three M4 islands under the minimum area, and the stage stopped with ``3
violations``. In a scratch session on the final DEF, a wire of ``_02101_`` drawn over an M2 wire of
``_02102_`` gave the router's check 8 violations (a short among them) and ``check_wiring`` 2 faults.

.. list-table:: The rehearsal partition before (r16) and after
   :header-rows: 1

   * - figure
     - r16
     - now
   * - nets rerouted, stage (sign-off ``nets_rerouted``)
     - 562 (562)
     - 27 (27)
   * - layers changed
     - M1 to M6, V1 to V5
     - M1 to M5, V1 to V4
   * - frozen layers, sign-off
     - V6, M7 to M9 (6 of 6 unchanged)
     - V5, M6, V6, M7 to M9 (8 of 8 unchanged)
   * - member select setup SS, to member registers / from hash registers (ps)
     - +85.1 / +267.7
     - +83.7 / +266.5
   * - member select hold SS / FF (ps)
     - +142.6 / +60.5
     - +144.1 / +61.2
   * - sign-off setup SS / hold FF (ps)
     - +69.9 / +10.3
     - +69.9 / +10.2
   * - ECO stage time, from its input hash to its log
     - 8 s
     - 9 s
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed

The member select slack is the stage's own, on the flow's extraction, and was +85.3 / +328.5 ps (setup)
and +116.7 / +53.9 ps (hold SS / FF) before the change in both runs. ``make eco`` ran only the ECO stage,
the partition's views and GDS and the rehearsal top. ``make check-identity-eco1 check-scan-pipe-eco1
check-flat-timing-eco1 check-eco-refusal`` passed. The rehearsal top was run with ``--only lock,design``
(both PASS), since it reads the changed partition's views. Its own layout timed as before (setup +66.4 ps
SS, hold +13.3 ps FF).

Not run or not judged: the rehearsal top's whole sign-off; M5 and V4 as frozen layers, which this patch
can't meet; the picture of the changed nets in the README, which ``make doc-pictures`` draws again and
which was not redrawn; the DRC deck samples 36 of 144 windows.
