Lane with a slew margin on repair
=================================

The lane's one sign-off miss was the slew at three SRAM write-data pins of bank 2 (0.70 ns against the macro's
0.595 ns). Repair had met the limit on the global-route estimate, and routing added the rest, so we set
``SLEW_MARGIN = 20`` and ``CAP_MARGIN = 10`` in the lane's flow and rebuilt the lane from synthesis to GDS in a
clean clone of commit 57f43d9 with only that change (8 threads, 12 minutes), then ran a whole
``signoff run signoff/csc_lane.toml`` on it (6 cores, 8 minutes; the clone had no lock folder beside it, so lock
was not applicable there).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (95b18fe)
     - With the margin
   * - verdict
     - FAIL (electrical, record)
     - OPEN (electrical)
   * - SRAM input slew over the limit
     - 3 pins, worst 0.699 ns
     - 1 pin, 0.607 ns (``u_bank2/u_sram/u_macro/A_DIN[6]``)
   * - setup WNS / hold WNS
     - +0.379 / +0.051 ns
     - +0.515 / +0.063 ns
   * - cell area
     - 341,592 um2
     - 343,000 um2
   * - workload power
     - 15.58 mW
     - 15.63 mW

Sign-off's lines::

   OPEN  electrical   33 of 37 items passed, 104 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank2/u_sram/u_macro/A_DIN[6] 0.6071 ns (at most 0.5952)
   PASS  slack        84 of 84 items passed, 104 s
   SIGNOFF OPEN csc_lane (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, goals, faults

The margin is kept, since it removed two of the three misses and cost nothing in timing. The last pin is 12 ps
over, on the same net group, so it needs a repair on the routed database (an ECO stage with extracted parasitics)
rather than a larger margin everywhere. That ECO is not written yet.
