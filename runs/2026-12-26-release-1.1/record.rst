Release 1.1: notch clearance, strict antennas, port drivers, scan exit, spare cells and a contained ECO
====================================================================================================

Release 1.1 is the build of commit 67bd7ac (RTL c652a4b, 8 threads). The checkout was cloned clean and the
build folder started empty at commit b1af510, whose flow files equal 67bd7ac's but for the top's clock hook
below. Three ``make signoff`` runs went into that one folder, each after a commit that changed no lane file, so
the lane was built once and every later stage ran only where its inputs had changed:

- b1af510, stopped during the lane's sign-off to take in c251f20 (the own checks run whatever the sign-off's
  verdict). The lane's stages were then complete.
- c251f20: the lane signed off but for its record (figures moved by the design changes), and the top failed
  port skew by one register (below). ``signoff run --record`` on the lane, then ``--release``, gave SIGNOFF PASS.
- 67bd7ac: the top rebuilt from its floorplan with the late-register hook, then the sign-off of both levels and
  every own check.

The sign-off command's verdicts on the release build::

   make signoff (67bd7ac):
   SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL csc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
           fail cell_area_um2: 2.3224e+05, recorded as 2.2547e+05 (within 4.51e+03)

   signoff run --record, then --release, on the same build:
   SIGNOFF PASS csc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record, c251f20)
   SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults           (--release)
   SIGNOFF PASS csc_top: 30 passed; not applicable: frozen, rebuilt, faults, record           (--record)
   SIGNOFF PASS csc_top: 31 passed; not applicable: frozen, rebuilt, faults                   (--release)

What changed
------------

Port drivers in the hand-off constraints (a701dd5)
   The constraints of both levels already drove every input with ``sg13g2_buf_4`` and loaded every output with
   10 fF in the flow and at sign-off, but the session that writes a timing view leaves the driver out, since
   write_timing_model would count it into every arc, and the hand-off SDC came from that session without it. The
   session now sets the driver once the model is written, so the SDC of each mode and corner carries it. On the
   release 1.0 build the regenerated Liberty views were byte-identical and the SDCs gained only their
   ``set_driving_cell`` lines. The views check no longer reads the sign-off's drivers, and its self-test has a case
   for an SDC without them.

Leaving scan test (merge 453791e, c652a4b)
   The testbench's ``tap`` run and the shift simulation now put the block into scan test, shift and capture random
   data, leave as the integration notes give it, and then check bus reads, table and curve writes and a page of
   pixels against the reference model from the first transfer that the notes allow. On the top's final netlist the
   sign-off's gate-level simulation of the new ``tap`` run failed at once: shifting toggled each bank's BIST enable
   register next to macro accesses, which the SRAM's datasheet forbids, and shifted data drove a lookup and a loader
   write together. The lane bank now holds ``A_MEN`` and ``A_BIST_MEN`` low while ``scan_mode`` is 1, and its
   lookup/write assertion leaves scan mode out. This is the only RTL change since 07ce90e. It also leaves the
   SRAMs' pin checks untimed in shift mode, which is why the lane times 688 fewer endpoints (four macros of 172).
   The notes gained the missing steps (``scan_en`` to 0, ``scan_mode`` already 0 while the resets are low, clocks at
   their functional rates).

Notch clearance (merge d91711b)
   The rows, fill, grid and routing of the top now stop 2.88 um from the notch's two edges, prBoundary is drawn as
   the L, and the abstract gives the L on its OVERLAP layer. ``make notch-clearance`` reads the final GDS.

Antennas under the stricter deck (merges 7173890, d702c4e; 70acce4)
   Every lane input and every SRAM input that logic drives has a diode inside the lane, and the top puts a diode
   6 um outside the lane's edge beside every lane input. ``make antenna-strict`` runs the stricter deck on both GDS.

Spare cells (merges 89d8c24 and the one before it)
   Twelve groups of 19 cells in each lane and 18 at the top, tied off, dont_touch except the flip-flops, outside
   the chains.

ECO (merge 2f63b14; 4cf66dd, b1af510)
   The ECO routes again only the nets of the cells it adds or resizes, and nothing when nothing needs a change.
   The 240 nets that the release 1.0 ECO routed again were readable: only the extraction's rewrite of the wires in
   the ECO's own session made them unreadable, and the ECO extracts in a session of its own. Its stop rule is now
   no slack worse than it found, and it pads register endpoints under 0.03 ns of hold.

.. list-table:: Sign-off figures of release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - csc_lane 1.0
     - csc_lane 1.1
     - csc_top 1.0
     - csc_top 1.1
   * - setup WNS, slow corner (func, capture, mbist)
     - +0.859 ns
     - +0.719 ns
     - +0.642 ns
     - +0.576 ns
   * - hold WNS, fast corner, all four modes
     - +0.049 ns
     - +0.064 ns
     - +0.069 ns
     - +0.068 ns
   * - clock-pin slew at the typical corner
     - 49 ps
     - 64 ps
     - 139 ps
     - 117 ps
   * - port skew (pix_clk, slow corner)
     - 0.374 ns
     - 0.378 ns
     - 0.228 ns
     - 0.405 ns
   * - IR drop at workload power
     - 0.087%
     - 0.071%
     - 0.726%
     - 0.769%
   * - workload power
     - 15.69 mW
     - 15.44 mW
     - 82.42 mW
     - 81.55 mW
   * - cell area
     - 347,697 um2
     - 352,347 um2
     - 225,468 um2
     - 232,238 um2
   * - logic cells (sign-off count)
     - 17,960
     - 17,841
     - about 6,450
     - 6,450 (block 77,814)
   * - DRC, LVS, antenna (kit's rule)
     - pass
     - pass
     - pass
     - pass

Worst paths of release 1.1 (sign-off, slow corner for setup, fast for hold)::

   csc_lane setup +0.719  adv to u_bank2/u_gate_capture/u_cell/GATE (func, capture, mbist)
   csc_lane hold  +0.064  node_data_q[5]$_DFF_P_/Q to u_bank1/u_sram/u_macro/A_DIN[5] (func, mbist)
   csc_top  setup +0.576  u_output_stage/adv$_DFF_PN0_/Q to u_input_stage/pipe_empty$_DFF_PN1_/D
   csc_top  hold  +0.068  u_ink_counters/count[39]$_DFF_PN0_/Q to u_ink_counters/g_snap[0].snap_q[39]$_DFF_PN0_/D

The lane times 20,652 endpoints against 21,340, because the SRAMs are held idle in shift mode and their 172 pin
checks each are then untimed there. Its setup figure moved from 0.933 ns in the record (an earlier build) to
0.719 ns, and the record was renewed with ``--record``. The top's cell area rose by 3% with the spares, the
diodes and the hold cells, and its record was renewed the same way.

Port skew at the top
--------------------

At c251f20 the top's sign-off failed port skew on one register::

   fail port_skew/func/slow_1p08V_125C/pix_clk: 1.0242 ns (at most 0.5), u_input_stage/pipe_empty$_DFF_PN1_/CLK at 4.44, mean 3.416

The register hung below ``max_length4255``, a buffer that the tree builder's repair of long clock wires put into
one branch (0.51 ns at the slow corner), and the clock fix-up then gave it a leaf buffer of its own (0.33 ns).
Hold repair answered the late clock with ten delay cells on the register's inputs (6.4 ns at the slow corner), and
setup there came to +0.121 ns. The top's new clock hook (flow/csc_top/late_registers.tcl, 67bd7ac) moves each port
register more than 0.25 ns after the mean of its clock's port registers up the tree, to the first net whose
driver's output arrives by that mean, before the fix-up. In the release build it moved that register alone
(4.089 ns against a mean of 3.530 ns at the tree), and the sign-off then read 0.405 ns of port skew, still on
``pipe_empty``, and setup +0.576 ns on the same path.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (clean build of 5a728e5)
     - Release 1.1
   * - shapes within 2.88 um of the notch (``check_notch.py``)
     - 12 layers, NWell 0.240 um into the notch, prBoundary the whole box
     - none, prBoundary the L (``check_notch: PASS``)
   * - gates over 200 / over 220, stricter antenna deck
     - top 30 / 4 (629.3, 247.4), lane 0 / 0
     - top 4 shapes of one gate at 317.8 / the same 4, lane 0 / 0
   * - antenna diodes
     - lane 1, top 370
     - lane 480 by its input hook (132 at its pins, 348 at the SRAMs' pins), none from the route's repair; top 524 beside
       the lanes' inputs and 16 from the route's repair
   * - ECO, nets routed again
     - lane not recorded, top 245 (238 thought unreadable), four rounds of antenna repair
     - lane 5, top 2 (the nets of the new delay cells), no antenna round; on its own output the ECO changed nothing,
       routed nothing and copied the database
   * - ECO, cells added
     - top 7 scan-link delay cells
     - lane 5 and top 2 scan-link delay cells, no register hold cell
   * - scan-link delay cells (tree step and ECO)
     - lane 132, top 196
     - lane 146, top 61
   * - spare cells
     - none
     - lane 12 groups, 228 cells, 3,222 um2; top 18 groups, 342 cells, 4,834 um2
   * - port drivers in the hand-off SDC
     - none (the views check added them)
     - ``set_driving_cell`` on every input in every mode and corner, and the views check reads no drivers of its own
   * - exit from scan test
     - not simulated
     - simulated on RTL (``tap`` run) and on the final netlists (shift simulation)

The empty-ECO run is the ECO stage run once more on the release top's own ECO output (FLOW_VARIANT
``eco_empty``)::

   cells_changed        0
   unreadable_nets      0
   nets_rerouted        0
   nets_new             0
   antenna_rounds       0
   database             copied unchanged

Own checks
----------

Every own check ran inside the ``make signoff`` of 67bd7ac, on the sign-off outputs of that run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - antenna-strict (stricter antenna deck)
     - FAIL: lane 0 gate shapes over 200; top 4 gate shapes of one gate at 317.8 (``u_output_stage/_1530_``,
       x = 1907.8, y = 1108.5 um), none between 200 and 220; self-test passes
   * - scan-sim
     - SCAN SHIFT PASS, 12 chains of 832 to 833, then the exit from scan test and a page against the model; the
       self-test fails the damaged netlists, the exit without resets and with ``scan_en`` left at 1
   * - flat-timing
     - PASS in every mode: setup +0.576 ns, hold +0.064 ns fast and +0.159 ns slow, 10,015 scan links at least
       0.074 ns; self-test passes
   * - scan-link-timing (top with the lanes' views)
     - 1,687 links, at least 0.090 ns
   * - tm2-spacing
     - 0 TM2.bR violations on 87 TopMetal2 polygons, 79 wider than 5 um
   * - notch-clearance
     - PASS, no shape within 2.88 um of the notch, prBoundary the L; self-test finds every damage
   * - current-density
     - PASS at both levels at 1.25 times workload power; top worst TopMetal2 19.7%, TopVia2 11.5% of the limit
   * - xprop-netlist
     - XPROP PASS on both final netlists
   * - floorplan-final
     - 0 failures (notch, lanes R0/MX, channels 30.2 um, pin sides, layers, lockups, chains 0.09% from the mean)
   * - views-check
     - VIEWS RESULT PASS 47 passed, setup within 3.6 ps and hold equal; self-test 11 of 11

Not run or not met
------------------

- The strict antenna check fails on one top gate (signoff/pending). Its net comes from a lane output or from a
  buffer of the top, and the top puts no diode beside the gates that a lane drives yet.
- The record check cannot pass in the first ``make signoff`` after a change that moves the figures by over 2%.
- The build was not repeated from an empty folder at 67bd7ac: the lane stages come from the b1af510 invocation,
  whose lane inputs are the same, and the stamps in the folder say so.
- The empty-ECO run was made on the top alone. The lane's ECO changed five cells in this build, and its empty run
  was shown on a development build (eco.tcl of 477c15e).
- Mutant survivor 31 (top) was proven equivalent in the ``make signoff`` run and left undecided in the ``--record``
  run at 6 cores, where the tool's proof met its time limit.

Pictures: ``top_routed.png`` and ``lane_routed.png`` (the flow's final images of this build, reduced).
