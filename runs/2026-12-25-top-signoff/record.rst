First whole sign-off of the top
===============================

The routed top of run T11 (flow commit fd31ddf, RTL 07ce90e, lanes from flow 95b18fe) was judged by a whole
``signoff run signoff/csc_top.toml`` on 6 cores, from the tree of commit fd31ddf, in about 18 minutes, most of it
in DRC. Its verdict lines are in ``verdicts.txt`` beside this record.

Verdict ``SIGNOFF FAIL``: 22 checks passed, among them DRC, LVS, routing, antennas, grid, IR drop, power, gate-level
simulation of all twelve bench runs on the synthesized and final netlists (MBIST through the TAP included), sdc,
constrained and exceptions. Failed: equiv, rtl, structure, crossings, slack, clocks, electrical, levels and record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, capture, mbist, slow
     - +0.085 ns
   * - hold WNS, func, capture, mbist, fast
     - +0.053 ns
   * - hold WNS, shift, slow / fast
     - -2.222 / -1.097 ns (77 endpoints)
   * - static IR drop at workload power
     - 0.817% (limit 1.2%)
   * - workload power
     - 81.07 mW, of which 62.32 mW in the four lanes
   * - DRC markers, router violations
     - 0, 0
   * - cells, all levels
     - 78,290 (top 6,450 logic cells)
   * - clock latency, skew at the top's registers
     - 3.668 ns, 0.900 ns

The misses, each a row of signoff/pending:

- equiv and rtl: the twelve lane ``scan_in`` pins, which the scan stitching rewires after synthesis, are not named
  under ``[[inserted]]``.
- structure: ``ahb_trans[0]`` and ``ahb_wdata[31:30]`` are unread. They are now listed under ``[[allow]]`` with their
  reason; the check was not run again.
- crossings: the scan chain links from the first stage of the MBIST start synchronizer into a lockup latch.
- slack: hold in shift mode on fab_clk to pix_clk paths, which share one waveform in shift and are timed as
  ordinary paths; the flow repaired hold only in its own mode.
- clocks: one port register 0.505 ns from the mean arrival (limit 0.5 ns), and three clock pins at 447 ps of slew
  at the typical corner.
- electrical: nine driver pins up to 350 fF against 300 fF, and the ``tck`` tree's root buffer with a fanout of 16.
- levels: the lane's last whole run in build/signoff/csc_lane read FAIL on a pending row since removed.
- record: no recorded run of the top.
