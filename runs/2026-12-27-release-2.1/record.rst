Release 2.1: power at full rate, the grid for it, and release 2.0's open items
==============================================================================

Release 2.1 is release 2.0's product (function, pins, outline, the 17-cycle latency, test, and both grades from one
layout built at 8.0 ns) with its power, static IR drop and current density judged at full rate. It is the build of
commit 0aa33cd, made by one ``make signoff`` at 10 threads in the ``build/`` folder of a clean clone that started
empty. The measurement of release 2.0 at full rate and the trials of the grid and the repair that led to this
commit are in run record 2026-12-27-full-rate-power, and the other pages' power in 2026-12-27-page-power.

What changed against release 2.0
--------------------------------

- The lanes measure power in the workload's conversion window, as the tops do, so every ``power_mw`` is full-rate
  power. The four ``power_mw`` rows of runs/signoff.csv were renewed to release 2.0's layout measured that way
  before the build (0aa33cd).
- The top's grid: 20 um TopMetal2 pairs over the lanes and in the upper leg, 10 um pairs in the channels, 12 um
  TopMetal1 straps, and each south VSS tap 40 um west of its VDD tap (d5c326f).
- The top's routed repair takes hold targets from flat timing under Liberty 0.1.4 (8d090a4).
- The top's scan segments start and end on ``pix_clk`` flops, and the crossing entries for the scan paths into
  lanes 2 and 3 are gone (0b72ff8, d66a7c3).
- Spare groups go only to tiles that hold logic: 21 at the top instead of 41 (0b72ff8).
- The two grades' configurations of a level share one included file of modes, macros, ports, allowances and
  crossings, and differ only in their limits, design file, SDC and lane run (d66a7c3).

How the build ran
-----------------

The lane came out of the flow exactly as release 2.0's: every figure of its sign-off runs equals release 2.0's
(cell area, wire length, slacks and power). Its inputs differ only in scripts that do not act on the lane. The
top's stages ran in about 65 minutes, global routing converging with no rule dropped and detailed routing with no
marker. ``make signoff`` then ran the four sign-off runs and the own checks to the end, 3 hours 20 minutes in all
(01:08 to 04:28), its only failed targets the two tops' sign-off runs below::

    SIGNOFF PASS csc_lane_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL csc_top_g125 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL csc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Both tops failed only the record check, on two figures each that moved past its band::

    csc_top_g125  setup_slack_ns  0.61073, recorded as 0.97781 (within 0.16)
                  wire_length_um  1.317e+06, recorded as 1.2742e+06 (within 2.55e+04)

``signoff run --record`` was run on the same build for both tops, each in a clone of 0aa33cd whose ``build/`` reads
this build's flow results and lane runs, and the rows were committed (354cded). ``signoff run --release`` then
gave, each configuration with an output folder of its own::

    SIGNOFF PASS csc_lane_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csc_top_g125: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csc_top: 31 passed; not applicable: frozen, rebuilt, faults

Stopped and failed runs
-----------------------

- A first build of c0c106e was stopped by hand in the lane's detailed routing, 10 minutes in, so that the release
  commit would hold the renewed power rows of the sign-off record (0aa33cd); with the old rows both lanes' and both
  tops' record checks would have failed on ``power_mw`` alone. The build above started again from an empty folder.
- CI at 6f804fd's parent failed in the pixel-period check, whose self-test found that the check read no SDC once the
  modes had moved into the shared configuration files. The check was mended at 6f804fd. It is not part of ``make
  signoff`` and reads no build product, so the build of 0aa33cd is unaffected.
- The grid and the flat hold repair were tried before the build on release 2.0's routed top (run record
  2026-12-27-full-rate-power), not on a placed trial of this commit, and the own checks ran on this build only.

Own checks at 8.0 ns
--------------------

Every own check ran in the build's ``make signoff``, after the four sign-off runs, on the 8.0 ns runs
(csc_lane_g125 and csc_top_g125); each ran its self-test first, and every self-test caught its damaged inputs.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Check
     - Result
     - Verdict
   * - ``make scan-sim``
     - 12 chains of 828 to 830 cycles give the pattern back, every element holds its bit; after the exit from scan
       test, 256 beats convert as the model at 17 cycles each
     - pass
   * - ``make flat-timing``
     - Liberty 0.1.3: setup +0.299, hold +0.093 (fast) / +0.269 (slow), scan links +0.102 ns. Liberty 0.1.4: setup
       +0.142, hold +0.046 (fast) / +0.230 (slow), scan links +0.074 ns, in every mode
     - pass
   * - ``make scan-link-timing`` (top with lane views)
     - 0.1.3: setup +0.611, hold +0.104, scan links +0.126 ns; 0.1.4: +0.378, +0.077, +0.091 ns
     - pass
   * - ``make crosstalk-timing``
     - upper clock nets' coupling doubled on late and dropped on early paths: lane +0.402 / +0.046 / scan +0.099,
       top +0.611 / +0.104 / +0.126, flat +0.299 / +0.093 / +0.102 ns
     - pass
   * - ``make clock-spacing``
     - 353 of 353 lane and 257 of 257 top upper clock nets with the rule, 0 router markers
     - pass
   * - ``make port-skew``
     - lane 0.270 ns, top 0.380 ns (at most 0.4)
     - pass
   * - ``make tm2-spacing``
     - 87 TopMetal2 polygons, 85 wider than 5 um, 0 TM2.bR violations
     - pass
   * - ``make notch-clearance``
     - no shape within 2.88 um of the notch on 39 layers, boundary drawn as the L
     - pass
   * - ``make current-density``
     - 1.25 times the 125 MHz currents: top 51.1% (Metal1 rails by the first south VSS tap), lane 38.5% (a clock
       gate's Metal1 pin)
     - pass
   * - ``make xprop-netlist``
     - four-state simulation of both final netlists: 0 unknown samples on the control outputs after reset
     - pass
   * - ``make floorplan-final``
     - 21 spare groups at the top (5 in the island) and 12 in the lane; every tile that holds logic has a group within
       300 um of route of its cells (farthest 268 um at the top, 255 um in the lane). Six island tiles hold logic in
       the final top, one more than at global placement, and that tile's cells are within reach. Lane utilization
       51.92% with the spares
     - pass
   * - ``make views-check``
     - 71 of 71 with the 125 MHz SDCs and 8 of 8 timing checks with the 115 MHz SDCs, setup and hold within 5 ps of
       each grade's sign-off; self-test 13 of 13
     - pass
   * - ``make antenna-strict``
     - lane no gate over 200; top two gates at 200.3 (Metal5 to TopMetal2 on one net near (118.9, 2394) um), within
       the 220 allowed
     - pass
   * - ``make eco-self-test``
     - the no-change and one-net ECO scripts on copies of both final databases leave every wire outside the edit as
       it was; a damaged copy fails the wire comparison
     - pass


Power, IR drop and current density at full rate
-----------------------------------------------

.. list-table:: Full-rate power and static drop of release 2.1 (sign-off, typical corner)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - lane 8.0 ns
     - lane 8.695 ns
     - top 8.0 ns
     - top 8.695 ns
   * - ``power_mw``
     - 45.84
     - 42.17
     - 202.08
     - 186.06
   * - clock / sequential / combinational group (mW)
     - 13.86 / 9.17 / 5.34
     - 12.75 / 8.44 / 4.91
     - 10.30 / 6.56 / 1.87
     - 9.55 / 6.10 / 1.72
   * - macro group (mW; SRAMs, four lanes at the top)
     - 17.47
     - 16.08
     - 183.35
     - 168.69
   * - static drop VDD / VSS
     - 0.120% / 0.107%
     - 0.111% / 0.099%
     - 0.780% / 0.548%
     - 0.718% / 0.504%

The top holds its 1.2% share with 0.42 points to spare at 8.0 ns, and the block's drop is 0.900% against 1.6%, 1.125%
at 1.25 times against 2%. The worst VDD point is in the east column beside lane 1, at the east ends of the lanes'
straps (``top_g125_ir_drop.png``). The breakdown of these four runs by unit and kind, generated by
scripts/power/breakdown.py, stands in ``csc_lane_power.rst``, ``csc_lane_g125_power.rst``, ``csc_top_power.rst`` and
``csc_top_g125_power.rst``. The top's own tree draws 9.50 mW at 8.695 ns against release 2.0's 10.49 mW, and its
delay cells 0.09 mW against 0.05 mW. ``check_current_density.py`` at 1.25 times the 125 MHz currents gives 51.1% of the DC limit at the top (Metal1 rails
beside the first south VSS tap) and 38.5% in the lane (a clock gate's Metal1 pin).

The other full-rate pages were measured on this build for the two that drew the most on release 2.0 (the page power
script's configurations, lane with ``--only power,ir,lvs`` and top with ``--only power,ir``):

.. list-table:: Pages that draw more than the workload, release 2.1 (mW)
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Page
     - lane 8.0 ns
     - top 8.0 ns
     - top drop VDD 8.0 ns
     - lane 8.695 ns
     - top 8.695 ns
   * - photographic (the workload)
     - 45.84
     - 202.08
     - 0.780%
     - 42.17
     - 186.06
   * - near-neutral
     - 48.97
     - 216.89
     - 0.839%
     - 45.06
     - 199.69
   * - lattice edges
     - 47.67
     - 211.35
     - 0.820%
     - 43.86
     - 194.61

At the near-neutral page's currents, 1.25 times, the worst supply segment is at 54.9% of its limit (Metal1 rails by
the first south tap), so the grid holds the page that draws the most as well.


Before and after
----------------

.. list-table:: Release 2.0 as published, release 2.0 measured at full rate, and release 2.1 (ns unless stated)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 published
     - Release 2.0 at full rate
     - Release 2.1
   * - power, lane (mW, 8.0 / 8.695 ns)
     - 16.22 / 15.36 (whole run)
     - 45.84 / 42.17
     - 45.84 / 42.17
   * - power, block (mW, 8.0 / 8.695 ns)
     - 84.49 / 79.60
     - 202.95 / 186.87
     - 202.08 / 186.06
   * - top's own clock / sequential / combinational group (mW, 8.0 ns)
     - 11.37 / 6.66 / 1.57
     - 11.37 / 6.66 / 1.57
     - 10.30 / 6.56 / 1.87
   * - macro group at the top (mW, 8.0 ns)
     - 64.89
     - 183.35
     - 183.35
   * - static drop, top VDD / VSS (8.0 ns)
     - 0.780% / 0.683%
     - 1.612% / 1.492%
     - 0.780% / 0.548%
   * - static drop, lane VDD (8.0 ns)
     - 0.071%
     - 0.120%
     - 0.120%
   * - current density, worst at 1.25 times (8.0 ns)
     - top 50.6%, lane 21.2%
     - top 83.5% (fail), lane 38.5%
     - top 51.1%, lane 38.5%
   * - setup, lane (8.0 / 8.695 ns)
     - +0.402 / +1.097
     - same layout
     - +0.402 / +1.097
   * - setup, top (8.0 / 8.695 ns)
     - +0.978 / +0.978
     - same layout
     - +0.611 / +0.740
   * - hold, lane / top (fast)
     - +0.046 / +0.061
     - same layout
     - +0.046 / +0.104
   * - flat, Liberty 0.1.3: setup / hold
     - +0.402 / +0.030
     - same layout
     - +0.299 / +0.093
   * - flat, Liberty 0.1.4: setup / hold
     - +0.142 / -0.020
     - same layout
     - +0.142 / +0.046
   * - scan links, flat 0.1.3 / 0.1.4
     - +0.103 / +0.060
     - same layout
     - +0.102 / +0.074
   * - port skew, lane / top
     - 0.270 / 0.334
     - same layout
     - 0.270 / 0.380
   * - insertion delay, top / lane (slow)
     - 3.26 / 1.89
     - same layout
     - 3.35 / 1.89
   * - clock-pin slew, lane / top (typical)
     - 42 / 118 ps
     - same layout
     - 42 / 66 ps
   * - crosstalk bound, top hold / scan
     - +0.061 / +0.102
     - same layout
     - +0.104 / +0.126
   * - upper clock nets under the rule, lane / top
     - 353 / 279
     - same layout
     - 353 / 257
   * - wire length, top (signal)
     - 1,274,146 um
     - same layout
     - 1,317,028 um
   * - vias, top
     - 80,400
     - same layout
     - 89,409
   * - cells, lane / top / block (logic)
     - 18,059 / 6,539 / 78,775
     - same layout
     - 18,059 / 6,539 / 78,775
   * - placed cells at the top
     - 12,306
     - same layout
     - 12,358
   * - cell area, lane / top
     - 353,500 / 237,527 um2
     - same layout
     - 353,500 / 237,935 um2
   * - lane utilization with spares
     - 51.92%
     - same layout
     - 51.92%
   * - spare groups, lane / top
     - 12 / 41
     - same layout
     - 12 / 21

What got worse, from the run:

- Top setup: the ink counters' paths in the east column and the AHB-Lite paths up the west column run longer, since
  the 12 um TopMetal1 straps' via stacks down to the cell rails (29 Via1 cuts wide, 10 before) take Metal2 to Metal5
  under each strap in the columns. The top's wire length rose 3.4% and its vias 11%, and global routing's hold repair
  added 89 buffers (27 in release 2.0), one of them in the worst path (section Worst paths by class).
- Port skew at the top, 0.380 ns, and its insertion delay, 3.35 ns, are 0.046 and 0.09 ns above release 2.0's, from
  the tree built on the new placement. Both stay within their limits (0.4 and 3.65 ns). The cause was not traced
  further.
- Top cell area +408 um2 (0.17%): global routing's hold repair added 89 buffers (27 in release 2.0) and the routed
  repair 121 delay cells (49), while 20 spare groups left the control island. How the sign-off's cell area counts
  the spares was not checked.
- Upper clock nets 279 to 257: the tree of the new placement has fewer nets above its leaves; every one carries the
  spacing rule.

Worst paths by class at 8.0 ns
------------------------------

Timed on the top's final database with its extraction, func mode, slow corner (scripts/probe/path_classes.sh with
stage 6_final, run on the release build from a clone of 0aa33cd). The lane's layout is release 2.0's, so its classes
are those of release 2.0's record (rank 9 binding at +0.402 ns).

.. list-table:: Top, 8.0 ns
   :header-rows: 1
   :widths: 34 10 10 46

   * - Class
     - Release 2.1
     - Release 2.0
     - Worst path in release 2.1
   * - ink readout, select into word
     - +0.757
     - +3.032
     - ``u_ink_counters/select_q[1]`` to ``u_ink_counters/ink_word[12]``
   * - ink counters' beat stage
     - +0.611
     - +1.386
     - ``u_output_stage/cmyk_data[21]`` to ``u_ink_counters/sum_a[23]`` (the top's worst)
   * - ``cmyk_ready`` port
     - +1.323
     - +1.442
     - ``cmyk_ready`` to the output stage's port clock gate
   * - ``adv`` to the lanes
     - +1.565
     - +2.260
     - ``u_output_stage/adv`` to ``u_lane3/adv``
   * - ``rgb_ready`` register, ``rgb_ready`` port
     - +2.014, +3.407
     - +2.292, +3.597
     - ``rgb_valid`` to ``u_input_stage/rgb_ready``
   * - other input ports, other output ports
     - +1.522, +0.982
     - +1.167, +1.224
     - ``scan_in[11]`` into the MBIST start synchronizer; ``cmyk_data[150]``
   * - lanes to the top, top to the lanes
     - +1.156, +0.635
     - +1.152, +1.399
     - ``u_lane3/scan_out[1]``; ``scan_lockup_11_2`` into ``u_lane3/scan_in[2]``
   * - ``pix_clk`` to ``fab_clk``, ``fab_clk`` to ``pix_clk`` (bounds)
     - +6.566, +4.518
     - +6.642, +4.544
     - ``answer_error`` to ``ahb_rdata[13]``; ``command_address[1]`` to ``node_data[20]``

The ink readout and the beat stage lie in the east column. The beat stage's path carries a flow hold cell
(``hold5411``, ``sg13g2_dlygate4sd3_1``, 0.60 ns), one of the 89 that global routing's hold repair added (27 in
release 2.0), and two ``buf_1`` repeaters at 0.88 ns of slew on 140 fF wires from the output stage. The 12 um
TopMetal1 straps' via stacks take Metal2 to Metal5 under each strap in the columns, so these wires run longer (the
top's wire length +3.4%, vias +11%). The scan path into lane 3 now starts at the ``pix_clk`` lockup latch that ends
its segment. The top's worst at 8.695 ns, +0.740 ns, is ``ahb_size[2]`` into the register file's ``readyout`` at
``fab_clk``, a path of the same kind as release 2.0's +0.978 ns.


Layout pictures: ``top_routed.png`` and ``lane_routed.png`` (the flow's final routing images of this build, scaled),
``top_g125_ir_drop.png`` (the sign-off's static drop of csc_top_g125 on the die, drawn by scripts/power/ir_picture.py).
Logs of the build stay in its folder; the lines above are copied from them.
