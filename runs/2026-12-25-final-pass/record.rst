Final pass: both levels signed off
==================================

Both levels were rebuilt from synthesis to GDS at flow commit 5b93996 (RTL 07ce90e, 8 threads), the lane first and
the top on its views, and each was judged by a whole ``signoff run --record`` with all four modes at the slow,
typical and fast corners. Both give SIGNOFF PASS. The top's first run of this build failed only on its pending row
for clock slew, under which nothing failed any more, and the run repeated at commit 86d4bbf with that row removed
passed::

   SIGNOFF PASS csc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS csc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check's line is in ``lane_verdicts.txt`` and ``top_verdicts.txt``, and both runs recorded their figures into
runs/signoff.csv. The project's own checks were run on the same layouts and sign-off
outputs.

What changed since the second pass
----------------------------------

* Registers and lockup latches left on a branch net of a tree get a local leaf buffer beside them (114 registers
  and latches, 46 buffers at the top; 4 and 2 in the lane), in place of being moved to far leaves.
* Each lane clock pin that shared its net gets a buffer at the pin (4 at the top), and the tck root, which the tree
  builder gave 16 loads this time, is split over 2 buffers.
* The shift exception starts at the ``fab_clk`` registers, not the clock, so the ports keep their hold checks.
* The ECO stage judges slew and capacitance only. In the lane it found nothing; at the top it found one driver at
  330 fF, resized or buffered 8 cells, routed 241 nets again and left no miss::

     ECO: 8 cells added or resized, 241 nets routed again, electrical misses 1 before and 0 after

  Its stop on a worse result acted once, on the build of 6168cfc (``ECO: 10 electrical misses after the repair,
  against 2 before``), where it had repaired fanout misses that were antenna diodes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - csc_lane
     - csc_top
   * - verdict
     - PASS, 28 checks
     - PASS, 30 checks
   * - setup WNS, slow corner (func, capture, mbist)
     - +0.619 ns
     - +0.614 ns
   * - hold WNS, fast corner, all four modes
     - +0.038 ns
     - +0.018 ns
   * - clock-pin slew at the typical corner
     - 68 ps
     - 136 ps
   * - port skew
     - 0.338 ns
     - 0.335 ns
   * - IR drop at workload power
     - 0.098%
     - 0.756%
   * - workload power
     - 15.35 mW
     - 80.74 mW, lanes included
   * - cell area
     - 343,479 um2
     - 225,307 um2 of the top's own cells
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 100%, 100% (lane modules)
     - 98.9%, 94.5%

The top's first run of this build, with the lane's report of the same build::

   FAIL  clocks       44 of 45 items passed, 69 s
           fail pending/slew/*: nothing fails under the pending row csc_top:clocks:slew/*: remove the row
   SIGNOFF FAIL csc_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The mutants check passed in both runs of the top, with survivor 31 in the draw over all modules: ``chosen[4]``
stuck at 0 in a lane divider step (``chosen[j] & trial[j][i]``). The mutants record lists a mutant of the same
expression that the tool proved equivalent, since the trial's two low bits are always 0. This one the tool left
undecided within its minute in both runs, which shared the machine with a CI run and a rebuild, so it counts as a
survivor, and no test was added for it.

Correction, from later runs (runs/2026-12-25-mutants.rst): the equivalence that the mutants record gave was
decided before RTL freeze, and on the frozen RTL survivor 31 stays undecided in every run, with one, three or
eight cores, since the tool's proof stops at its 20 s CPU limit. A proof on the divider step alone shows that
no test can show it.

Own checks
----------

All were run on this build: the scan definition and shift simulation on the final databases, the rest on the
sign-off outputs of the top's first run of this build and the lane's run.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - scan shift through every chain, final netlists
     - ``make scan-sim``
     - pass: all 12 chains give the pattern back after 832 to 833 cycles; the self-test fails exactly the damaged
       chains 0, 1, 2, 5, 8 and 11
   * - floorplan and scan targets, final databases
     - ``scripts/check_floorplan.py csc_top`` on both 6_final.odb
     - pass: notch empty, lanes R0, MX, R0, MX, channels 30.2 um, pins on their sides, top signals up to
       TopMetal1, a lockup latch at every tree change, chains within 0.09% of the mean
   * - TopMetal2 spacing beside wide lines (TM2.bR), top GDS
     - ``scripts/check_tm2_spacing.py``
     - pass: 76 polygons, 68 wider than 5 um, 0 violations; self-test passes
   * - supply current density at 1.25 times workload power
     - ``scripts/check_current_density.py`` on both levels
     - pass: 0 segments or vias over 70% of the limit and 0 rows unread at either level (top worst TopMetal2 20.3%,
       TopVia2 11.9%); the self-test with the currents times 100 fails, as it must
   * - four-state reset check, final netlists
     - ``scripts/xprop/run_xprop.sh --netlist`` (top and lane)
     - pass: 0 unknown samples on the control outputs after the resets
   * - flat timing across the hierarchy, 4 modes x 2 corners
     - ``scripts/flat_timing.sh``
     - fail: setup meets (+0.534 ns), hold misses by 6 ps at the slow corner and 20 ps at the fast one, in every
       mode; the self-test catches its three damaged inputs

Flat timing::

   mode     corner setup_wns   setup_tns  hold_wns    hold_tns cross_set cross_hld  result
   func     slow      0.534       0.000    -0.006      -0.006     1.261     0.103  FAIL
   func     fast      2.946       0.000    -0.020      -0.051     2.946     0.061  FAIL
   shift    slow     16.208       0.000    -0.006      -0.006    16.914     0.103  FAIL
   shift    fast     18.039       0.000    -0.020      -0.051    18.599     0.061  FAIL

The misses are the scan links from the input stage's skid registers to its head registers (``skid_data[72]`` to
``head_data[75]`` SCD and four more), which the top's own sign-off times at +0.018 ns. Read flat, the launch clock
arrives 20 ps earlier and the capture clock 18 ps later on the same path, through the top's own tree. Every path
across the lane boundary meets (adv hold 0.140 ns, lane inputs 0.290 ns, lane outputs 0.061 ns). A top rebuilt with
a hold margin of 0.15 ns in place of 0.1 ns was tried at 88f37af: repair at global route then stopped at -0.090 ns
on ``u_lane0/in_rgb[29]`` (RSZ-0064), so that build was stopped in detailed routing and the margin went back
(542713b). The miss stays open, in signoff/pending.

Pictures: ``top_routed.png`` and ``lane_routed.png`` (the flow's final images, reduced).

Rebuilt from synthesis at 3dd84e0, after the clock fix-up's three buffer insertions were made one procedure and the
ECO's search for unreadable nets was limited to runs with a miss, both levels gave final databases byte-identical to
those above (``6_final.odb`` sha1 69cdcbd5 for the lane and d311b929 for the top), with the same 237 unreadable nets
and 8 ECO cells at the top.
