First whole sign-off of the top
===============================

The first ``signoff run signoff/lpm_top.toml -j 4`` (29 minutes) ran on the top routed with the
partition's views, after the partition's own whole run had passed on the same GDS and RTL. Timing,
layout, DRC, LVS by trace, power, IR, bench, coverage and gate simulation passed, 26 checks in all.
It failed on these:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause and action
   * - structure
     - ``fail unread_input: 128 unread inputs not listed ... c0_req_addr[32]``; ``fail constant_output:
       2 constant outputs not listed ... s_axi_bresp[0], s_axi_rresp[0]``; ``fail listed: 8 [[allow]]
       names that match no finding: unread_input c0_req_hash ...``
     - the allowance named bus ranges (``c0_req_addr[63:32]``), which the check does not expand, and the
       flow hashes, which the partitions' pins read. It now lists bits 32 to 63 by name. The responses'
       low bit is 0 by the interface (OKAY or SLVERR only), and is listed with that reason
   * - crossings
     - ``fail unlisted/capture: 420 crossings with no [[crossing]] entry: rst_n (clk) to
       u_cmd_buffer.write_pointer[7] (axi_clk) ...``
     - in the scan modes ``clk`` and ``axi_clk`` are two SDC clocks with aligned edges, which the check
       takes as unrelated unless told. The configuration now says they keep a fixed phase
       (``related_clocks``), as they do in every mode
   * - mutants
     - ``fail all: 83.333 % (at least 85), 25 of 30 caught``
     - the bench gained a check of the level-32 chunk under an offset-9 parent (mutant 12) and, once the
       interface stated the engine's choice of pipe for a read, a check that the four clusters lose
       lookups evenly under full load (mutant 20): 26 of 30
   * - record
     - no row for ``lpm_top`` in ``runs/signoff.csv``
     - written by a later run with ``--record``

A ``--only structure,crossings`` run then passed both, and a second whole run with ``--record`` passed
every check but mutants, whose pending row still stood after the bench had caught 26.

That run also read the static drop as close to its limit, at the partitions' pins::

    PASS  ir           2 of 2 items passed, 630 s
            drop/VDD 0.96857 % (at most 1), 6.78 mV at u_pipe2 (258.513, 108.627)
            drop/VSS 0.99386 % (at most 1), 6.96 mV at u_pipe0 (90.561, 108.243)

The top fed the partitions' M6 pins from one M7 strap of each net in every other gap between the
fabric's reserved tracks. It now has a VDD and a VSS strap in every gap. A ``--only power,ir,grid`` run
on the rebuilt top read the drop at the command buffer instead:

.. list-table::
   :header-rows: 1

   * - figure
     - one pair of straps in two gaps
     - a pair in every gap
   * - IR drop, VDD
     - 0.97%
     - 0.52%
   * - IR drop, VSS
     - 0.99%
     - 0.51%
   * - M7 strap shapes
     - 69
     - 132
   * - M7 tracks with the top's wires
     - 680 of 5,986
     - 553 of 5,986
   * - global route overflow
     - 13 tracks
     - 7 tracks
   * - setup worst, SS, flow (ps)
     - 66.1
     - 88.2
   * - hold worst, FF, flow (ps)
     - 6.6
     - 9.0

The top's sign-off times the partitions through their Liberty views, so the paths inside them are
left out there. ``scripts/flat_timing`` times the whole design flat on the rebuilt top: setup +63.7 ps
and hold +28.1 ps at SS, setup +257.8 ps and hold +5.0 ps at FF, with the partitions' registers 21.4 ps
ahead of the top's own at SS and 9.6 ps behind at FF. The DRC deck ran on 164 of the top's 819
windows.
