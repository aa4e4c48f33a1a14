First whole sign-off of the lane
================================

The lane was taken through clock tree, routing, fill and GDS (flow at commit 9c844fa, RTL at commit 07ce90e with
``CURVE_ENTRIES = 31``, outline 1,720.32 x 521.64 um) and judged by a whole ``signoff run signoff/csc_lane.toml``
on 6 cores, in about 7 minutes, from the tree of commit 3a8e4e0. An earlier whole run on the RTL with 24 entries had
also failed the structure check on the three lockup latches, which are now listed under ``[[allow]]``.

Verdict ``SIGNOFF FAIL``, 27 checks passed, 2 failed::

   FAIL  electrical   33 of 37 items passed, 112 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_bank2/u_sram/u_macro/A_DIN[27] 0.6993 ns (at most 0.5952), u_bank2/u_sram/u_macro/A_DIN[28] 0.6734 ns (at most 0.5952)
   PASS  slack        84 of 84 items passed, 113 s
   PASS  lvs          10 of 10 items passed, 204 s
   PASS  drc          3 of 3 items passed, 429 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for csc_lane: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, all modes and corners
     - +0.396 ns
   * - hold WNS, all modes and corners
     - +0.0005 ns
   * - logic cells / placed cells
     - 17,960 / 22,168
   * - utilization (cells, taps and macros over the core)
     - 74.1%
   * - router violations, DRC markers
     - 0, 0
   * - workload power
     - 15.58 mW (clock 7.62 mW, SRAMs 2.33 mW)
   * - static IR drop
     - 0.066% (limit 0.4%)

Diagnosis. The write data of every bank comes from one loader register in the lane's west part, and its nets reach
all four SRAMs along the row. Repair left three of them 0.08 to 0.1 ns over the SRAM's input slew limit at the slow
corner, which is the only electrical miss. The hold margin of 0.5 ps is real but thin. The record check needs a
recorded run (``--record``), which is made only on the run that is to be kept.

What follows. The flow's repair is to leave a slew margin on these nets, and the lane is resized for 31 curve
entries (the same outline gives 55.2% after global placement against the 52% target, since the curves grew). The
flat timing, scan shift simulation and current density checks were run on this lane only as parts of their own
tests; the top was not routed yet.

Picture: ``lane_routed.png``.

Recorded run
------------

After hold repair to 0.1 ns (flow commit 95b18fe, same RTL), the lane was run again whole with ``--record`` from the
tree of commit 2a92884, and its figures went into runs/signoff.csv. Setup WNS +0.379 ns, hold WNS +0.051 ns, 27
checks passed, and the electrical miss stood as an open item of signoff/pending::

   SIGNOFF FAIL csc_lane (not signed off): 27 passed; failed: record; open: electrical
           fail pending/*: nothing fails under the pending row csc_lane:record: remove the row

The record check failed only on the pending row for the record itself, which was then removed. The run was not
repeated after that, so the next verdict of the lane is expected to be ``SIGNOFF OPEN`` but has not been seen.
