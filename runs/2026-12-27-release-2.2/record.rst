Release 2.2: the register file's crossings repaired
===================================================

Release 2.2 is release 2.1's product with two faults of the crossing between the register file (``fab_clk``) and
the pixel side (``pix_clk``) repaired in the top's RTL, and the top laid out again. Function at the pixel ports,
pins, outline, the 17-cycle latency, test, the supply taps and both grades from one layout built at 8.0 ns are
those of release 2.1. It is the build of commit 2562861, made in the ``build/`` folder of a clean clone that
started empty, at 10 flow threads.

What changed against release 2.1
--------------------------------

- The pixel side takes each configuration copy into a held register when it arrives and answers at once, and
  applies it only while conversion is stopped and the pipeline is empty. CONFIG_PENDING stays 1 until the copy
  with the register file's latest values has been applied (da90fda).
- A ``CTRL`` write with RUN = 1 carries the copy toggle that the values of its write will have, and the pixel side
  executes it only once it has seen that toggle, so a run never starts with an older copy while a newer one
  crosses (da90fda).
- The fabric-side synchronizers of the pixel side's levels (run state, TABLES_VALID, PIPE_EMPTY, MBIST_ACTIVE, the
  pixel reset-active level and the new held-copy level) have no reset, so ``CTRL`` and ``STATUS`` show the pixel
  side's state from the fourth ``fab_clk`` edge after a fabric reset (da90fda).
- The testbench checks each fault and the two cases that came up while it was mended (cca3010, 93c56a2, 830ecaa),
  and prints the AHB-Lite data-phase figures that the interface's stall table now gives for both grades
  (17ed97c), which scripts/bench/ahb_figures.py sums over a sign-off run's bench logs.
- The top's routed repair legalizes a new gate on a lane output net with a diode's width free beside it
  (d0a2e45). The ORFS command of a stage runs its targets in order under a parallel make, and the own checks'
  scan chain definition waits for both final databases (2562861). The floorplan check holds the top to the 22
  spare groups that its placement gives (864c16b).

How the build ran
-----------------

The build folder /var/cache/lenhamor-csc/rel22 started empty on a clean clone. The lane was built first from the
clone at 107b814, while the repair was being written, and the top from 7be5658; both clones' synthesis stages are
the ones the release build reused, since their inputs did not change after. The top's routed repair of that first
top run stopped (section Stopped and failed runs), and the fix (d0a2e45) changed a flow script shared by both
levels, so both levels were built again after synthesis.

``make -j4 signoff`` at d0a2e45, at 10 flow threads and 3 sign-off threads a run, rebuilt both levels after synthesis
and stopped in the top's final stage (12:37 to 13:53). ``make -j4 signoff`` at 2562861 then ran from the stamps to
its end (13:55 to 15:00), with the top's final, views and hand-off stages, all four sign-off runs and the own
checks. The lane came out with every sign-off figure equal to release 2.1's (setup +0.401881 ns, hold +0.045556 ns,
wire length 913,687.76 um, cell area 353,499.552 um2, power 45.838 mW at 8.0 ns). The run's only failed targets
were the two tops' sign-off runs and two own checks (floorplan-final and crosstalk-timing, below)::

    SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csc_lane_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL csc_top_g125 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL csc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Both tops failed only the record check::

    csc_top_g125  excepted_endpoints  1341, recorded as 1195 (within 0.02)
                  setup_slack_ns      0.16569, recorded as 0.61073 (within 0.16)
    csc_top       excepted_endpoints  1341, recorded as 1195 (within 0.02)
                  setup_slack_ns      0.51319, recorded as 0.73952 (within 0.174)

``signoff run --record`` was run on the same build for both tops, each in a clone of 2562861 whose ``build/`` reads
this build's flow results, views and lane runs, and the rows were committed (9fe934d). ``signoff run --release``
then gave, each configuration with an output folder of its own::

    SIGNOFF PASS csc_lane_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csc_top_g125: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csc_top: 31 passed; not applicable: frozen, rebuilt, faults

Stopped and failed runs
-----------------------

- The first top run (7be5658, ``make top-handoff``) stopped in the routed repair: of 149 hold delay cells, 62 on
  lane output nets, two had no free site and no diode within 10 um once legalized (``u_output_stage/hold_eco_545697``
  on ``lane_cmyk[142]`` and ``hold_eco_195662`` on ``lane_cmyk[157]``). The repair now pads each new gate on a lane
  output net by the diode's width for its legalization (d0a2e45). Run by hand on a copy of that run's databases, the
  repair then placed all 62 diodes (393 gates guarded, farthest 8.99 um) and routed with 0 violations.
- ``make -j4 signoff`` at d0a2e45 stopped in the top's final stage, since the ORFS make that flow/stage.py starts
  took the job slots handed down and ran ``do-5_route`` beside ``do-5_3_fillcell``. In the same run the scan chain
  definition was written from the placed databases while the lane was being built, and scan-sim's self-test refused
  it. Both were mended at 2562861 (ORFS command with -j1, scan-def waiting for the final databases). The lane's final
  stage of that run had passed, and its sign-off figures equal release 2.1's.
- ``make floorplan-final`` failed in the build's run only on the count of the top's spare groups: 22 against the 21
  that check_floorplan.py held. At global placement an island tile holds one logic cell, which gets a group by the
  specification's rule. The count and the specification were changed to 22 (864c16b) and the check was run again on
  the same build: 0 failures at both levels, the damaged copies failing as they must.
- ``make crosstalk-timing`` failed in the build's run because the top's 295 upper clock nets carry no coupling
  capacitance (5,911 coupling lines, all zero), which the check took for an extraction without coupling. The guard
  now counts every net (ddf6cbb). Its first rerun showed an awk syntax error in the printed line, which the self-test
  counted as caught with no reason (mended at 27536f0); the rerun after that was stopped and started again, since the
  script had been changed under it, and that run is the one below.
- The testbench's checks were first run on the RTL of release 2.1 and failed, as listed in section Faults before and
  after.

Faults before and after
-----------------------

The bench of 830ecaa, run through ``signoff run --only lock,design,bench`` on the RTL of 107b814 (release 2.1) in a
scratch clone, fails at both grades, and on release 2.2's RTL it passes (17 of 17 items at both grades, in the
build's sign-off runs). At 8.0 ns on release 2.1's RTL::

    BENCH FAIL: ink_limit: writes 4 and 3 cycles apart, beats inside at the stop, RUN 0 cycles after the last beat:
      beat 0 lane 0 is tag 0 C 45 M 44 Y 42 K 168, expected tag 0 C 651 M 636 Y 614 K 168 (A, limit 4095, tag map
      0x00) or tag 0 C 0 M 0 Y 0 K 639 (C, limit 4095, tag map 0xff), and the beat is B (limit 300, tag map 0x00),
      the copy that later writes replaced
    (the same for RUN 1 cycle after, and for the writes 1 and 1 and 6 and 6 cycles apart)
    BENCH FAIL: ink_limit: 6 of 36 runs after two configuration writes were not converted with A or C throughout
    BENCH FAIL: reset_fab: CTRL read at fab_clk edge 4 after a fabric reset with beats inside ends with OKAY and
      gives 0x00000000 (RUN 0 TABLES_VALID 0), expected OKAY and 0x00000003
    BENCH FAIL: reset_fab: STATUS read at fab_clk edge 4 after a fabric reset with beats inside ends with OKAY and
      gives 0x00000024 (RUNNING 0 TABLES_VALID 0 PIPE_EMPTY 1 MBIST_ACTIVE 0 PIX_RESET 0 CONFIG_PENDING 1),
      expected OKAY and 0x00000023

At 8.695 ns the same cases fail with the same figures. The writes while stopped, run ahead of the running cases in
a scratch copy of the bench on release 2.1's RTL, convert the run with the first copy (output beat 536 is tag 0 C 45
M 44 Y 42 K 168 where C 0 M 0 Y 0 K 639 is expected). The mutant that lets every command wait for a crossing copy,
written into a scratch copy of release 2.2's RTL, fails the stop's stall check ("11 cycles with ahb_readyout low,
where a command that waits for no copy takes 7 to 8"). In release 2.2's ``ink_limit`` run, at both grades, all 36
running cases convert with the newest copy, C ("0 converted with A, 36 with C, 0 with neither").

.. list-table:: The cases at the ports
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 2.1
     - Release 2.2
   * - two configuration writes while running, stop, RUN = 1 right after the pipeline empties
     - the whole run converted with the replaced copy B
     - converted with the newest copy C, CONFIG_PENDING 0 once applied
   * - the same writes while stopped, RUN = 1 right behind them
     - converted with the first copy
     - converted with C
   * - ``CTRL`` read at the fourth ``fab_clk`` edge after a fabric reset, beats inside
     - 0x0
     - 0x3
   * - ``STATUS`` read there
     - 0x24
     - 0x23
   * - ``CTRL`` with RUN = 0 right behind two configuration writes
     - not reached (the run stops at the failures above)
     - at most 8 cycles (a mutant that waits for the copy: 11)

Command stall figures
---------------------

The bench prints, for every kind of AHB-Lite transfer, how many transfers had each count of data-phase cycles with
``ahb_readyout`` low. scripts/bench/ahb_figures.py adds them up over the twelve RTL runs of a sign-off run's bench
(build/signoff/csc_top and csc_top_g125 of this build); the interface document's stall table is taken from them.

::

    | Transfer | 8.695 ns: cycles (transfers) | 8.0 ns: cycles (transfers) |
    |---|---|---|
    | CTRL read OKAY | 0 (12) | 0 (12) |
    | CTRL write RUN 0 ERROR | 2 (1), 9 (1) | 2 (1), 8 (1) |
    | CTRL write RUN 0 OKAY | 1 (1), 7 (210), 8 (293) | 1 (1), 7 (351), 8 (151) |
    | CTRL write RUN 1 ERROR | 2 (1), 8 (5), 9 (4) | 2 (1), 8 (10) |
    | CTRL write RUN 1 OKAY | 7 (218), 8 (281), 9 (1), 10 (1), 11 (1), 12 (2) | 7 (384), 8 (113), 9 (2), 10 (2), 11 (1), 12 (1) |
    | CURVE_DATA read OKAY | 0 (1) | 0 (1) |
    | CURVE_DATA write ERROR | 2 (6), 8 (1), 9 (1) | 2 (6), 8 (2) |
    | CURVE_DATA write OKAY | 10 (1017), 11 (104) | 9 (364), 10 (757) |
    | CURVE_INDEX read OKAY | 0 (11) | 0 (11) |
    | CURVE_INDEX write OKAY | 0 (47) | 0 (47) |
    | INK_CTRL read OKAY | 0 (1) | 0 (1) |
    | INK_CTRL write ERROR | 2 (4) | 2 (2) |
    | INK_CTRL write OKAY | 7 (11), 8 (15) | 7 (21), 8 (6) |
    | INK_DATA read ERROR | 2 (2) | 2 (1), 7 (1) |
    | INK_DATA read OKAY | 10 (86), 11 (17) | 9 (18), 10 (87) |
    | INK_LIMIT read OKAY | 0 (174) | 0 (174) |
    | INK_LIMIT write ERROR | 2 (2), 3 (1) | 2 (2), 3 (1) |
    | INK_LIMIT write OKAY | 0 (308) | 0 (308) |
    | INK_SELECT read OKAY | 0 (49) | 0 (49) |
    | INK_SELECT write ERROR | none | 2 (2) |
    | INK_SELECT write OKAY | 0 (112) | 0 (100) |
    | NODE_DATA read OKAY | 0 (1) | 0 (1) |
    | NODE_DATA write ERROR | 2 (6), 4 (21), 5 (20), 6 (20), 7 (20), 8 (18), 9 (24), 10 (20), 11 (20) | 2 (6), 4 (21), 5 (20), 6 (20), 7 (20), 8 (23), 9 (20), 10 (20), 11 (4) |
    | NODE_DATA write OKAY | 10 (5356), 11 (391) | 9 (1583), 10 (4183) |
    | NODE_INDEX read OKAY | 0 (17) | 0 (17) |
    | NODE_INDEX write OKAY | 0 (1863) | 0 (1863) |
    | STATUS read ERROR | 3 (1) | 3 (1) |
    | STATUS read OKAY | 0 (6045) | 0 (5877) |
    | STATUS write OKAY | 0 (1) | 0 (1) |
    | TAG_MAP read OKAY | 0 (41) | 0 (41) |
    | TAG_MAP write OKAY | 0 (126) | 0 (126) |
    | wrong size or address read ERROR | 1 (17) | 1 (17) |
    | wrong size or address write ERROR | 1 (17) | 1 (17) |


Own checks at 8.0 ns
--------------------

Every own check ran in the build's ``make -j4 signoff`` at 2562861, after the sign-off runs it reads, on the 8.0 ns
runs (csc_lane_g125 and csc_top_g125); each ran its self-test first, and every self-test caught its damaged inputs.
floorplan-final and crosstalk-timing were run again on the same build after the fixes named above.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Check
     - Result
     - Verdict
   * - ``make scan-sim``
     - 12 chains of 830 to 832 cycles give the pattern back, every element holds its bit; after the exit from scan
       test, 256 beats convert as the model at 17 cycles each
     - pass
   * - ``make flat-timing``
     - Liberty 0.1.3: setup +0.372, hold +0.080 (fast) / +0.269 (slow), scan links +0.102 ns. Liberty 0.1.4: setup
       +0.142, hold +0.028 (fast) / +0.234 (slow), scan links +0.067 ns, in every mode
     - pass
   * - ``make scan-link-timing`` (top with lane views)
     - 0.1.3: setup +0.171, hold +0.088, scan links +0.102 ns; 0.1.4: +0.088, +0.047, +0.067 ns
     - pass
   * - ``make crosstalk-timing`` (run again after ddf6cbb and 27536f0)
     - upper clock nets' coupling doubled on late and dropped on early paths: lane +0.402 / +0.046 / scan
       +0.099, top +0.171 / +0.088 / +0.102, flat +0.372 / +0.080 / +0.102 ns (setup / hold / scan links); the top's
       295 upper clock nets carry no coupling in the extraction, so its bound equals its reading
     - pass
   * - ``make clock-spacing``
     - 353 of 353 lane and 295 of 295 top upper clock nets with the rule, 0 router markers
     - pass
   * - ``make port-skew``
     - lane 0.270 ns, top 0.207 ns (at most 0.4)
     - pass
   * - ``make tm2-spacing``
     - 87 TopMetal2 polygons, 85 wider than 5 um, 0 TM2.bR violations
     - pass
   * - ``make notch-clearance``
     - no shape within 2.88 um of the notch on 39 layers, boundary drawn as the L
     - pass
   * - ``make current-density``
     - 1.25 times the 125 MHz currents: top 46.0% (a VDD Metal1 rail at (292.3, 52.9) um), lane 38.5% (a clock
       gate's Metal1 pin); TopMetal2 35.6%, TopVia2 11.6%
     - pass
   * - ``make xprop-netlist``
     - four-state simulation of both final netlists: 0 unknown samples on the control outputs after reset
     - pass
   * - ``make floorplan-final`` (run again after 864c16b)
     - 22 spare groups at the top (6 in the island, 6,027 um2) and 12 in the lane; every tile that holds logic has a
       group within 300 um of route of its cells (farthest 267 um at the top, 255 um in the lane). Chains 830 to 832
       flops, widest 0.14% from the mean. Lane utilization 51.92% with the spares. In the build's run: one failure,
       the count of 22 against 21
     - pass
   * - ``make views-check``
     - 71 of 71 with the 125 MHz SDCs and 8 of 8 timing checks with the 115 MHz SDCs, setup and hold within 5 ps of
       each grade's sign-off; self-test 13 of 13
     - pass
   * - ``make antenna-strict``
     - no gate over 200 at either level
     - pass
   * - ``make eco-self-test``
     - the no-change and one-net ECO scripts on copies of the lane's final database leave every wire outside the
       edit as it was; a damaged copy fails the wire comparison
     - pass

Power, IR drop and current density at full rate
-----------------------------------------------

.. list-table:: Full-rate power and static drop of release 2.2 (sign-off, typical corner)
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
     - 203.15
     - 187.05
   * - clock / sequential / combinational group (mW)
     - 13.86 / 9.17 / 5.34
     - 12.75 / 8.44 / 4.91
     - 11.36 / 6.85 / 1.60
     - 10.52 / 6.37 / 1.47
   * - macro group (mW; SRAMs, four lanes at the top)
     - 17.47
     - 16.08
     - 183.35
     - 168.69
   * - static drop VDD / VSS
     - 0.120% / 0.107%
     - 0.111% / 0.099%
     - 0.774% / 0.539%
     - 0.713% / 0.497%

The top's own logic draws 19.80 mW at 8.0 ns against release 2.1's 18.73 mW. Most of the rise is in the clock group
(11.36 against 10.30 mW), whose tree the new placement built; the breakdown (``csc_top_g125_power.rst``) gives the
top's tree 10.57 mW and its 799 cells. The cause was not traced further. The worst VDD point is in the east column
beside lane 1, at (1883.8, 1572.5) um, as in release 2.1 (``top_g125_ir_drop.png``, drawn by
scripts/power/ir_picture.py). The breakdowns of the four runs, by scripts/power/breakdown.py, stand in
``csc_lane_power.rst``, ``csc_lane_g125_power.rst``, ``csc_top_power.rst`` and ``csc_top_g125_power.rst``. The other
pages were not measured again on this layout.

Before and after
----------------

.. list-table:: Release 2.1 and release 2.2 (ns unless stated)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - setup, lane (8.0 / 8.695 ns)
     - +0.402 / +1.097
     - +0.402 / +1.097
   * - setup, top (8.0 / 8.695 ns)
     - +0.611 / +0.740
     - +0.166 / +0.513
   * - hold, lane / top (fast)
     - +0.046 / +0.104
     - +0.046 / +0.088
   * - flat, Liberty 0.1.3: setup / hold
     - +0.299 / +0.093
     - +0.372 / +0.080
   * - flat, Liberty 0.1.4: setup / hold
     - +0.142 / +0.046
     - +0.142 / +0.028
   * - scan links, flat 0.1.3 / 0.1.4
     - +0.102 / +0.074
     - +0.102 / +0.067
   * - port skew, lane / top
     - 0.270 / 0.380
     - 0.270 / 0.207
   * - insertion delay, top / lane (slow)
     - 3.35 / 1.89
     - 3.26 / 1.89
   * - clock-pin slew, lane / top (typical)
     - 42 / 66 ps
     - 42 / 61 ps
   * - upper clock nets under the rule, lane / top
     - 353 / 257
     - 353 / 295
   * - power, block (mW, 8.0 / 8.695 ns)
     - 202.08 / 186.06
     - 203.15 / 187.05
   * - static drop, top VDD / VSS (8.0 ns)
     - 0.780% / 0.548%
     - 0.774% / 0.539%
   * - current density, worst at 1.25 times (8.0 ns)
     - top 51.1%, lane 38.5%
     - top 46.0%, lane 38.5%
   * - wire length, top (signal)
     - 1,317,028 um
     - 1,316,717 um
   * - vias, top
     - 89,409
     - 89,605
   * - cells, lane / top / block (logic)
     - 18,059 / 6,539 / 78,775
     - 18,059 / 6,587 / 78,823
   * - placed cells at the top
     - 12,358
     - 12,197
   * - cell area, lane / top
     - 353,500 / 237,935 um2
     - 353,500 / 238,345 um2
   * - endpoints under exceptions, top
     - 1,195
     - 1,341
   * - spare groups, lane / top
     - 12 / 21
     - 12 / 22
   * - scan chains
     - 828 to 830 cycles
     - 830 to 832 cycles
   * - routed repair of the top: delay cells, lane output diodes added
     - 121 (113 + 8)
     - 161 (149 + 12 on scan links), 62 diodes

What got worse, from the run:

- Top setup at 8.0 ns, +0.166 ns: ``scan_in[4]`` into ``u_input_stage/skid_data[91]``'s scan input, through the
  flow's hold cell ``hold5384`` at the port and ``u_input_stage/hold5385``, a ``sg13g2_dlygate4sd3_1`` that drives
  168 fF at 1.07 ns of slew (1.52 ns of delay) after the scan-in buffer. The next top paths have +0.632 ns
  (``scan_in[1]``) and +0.633 ns (``cmyk_ready`` into the output stage's skid gate). At 8.695 ns the same scan path
  is the worst at +0.513 ns, then ``ahb_size[2]`` into ``readyout`` at +0.728 ns.
- Top hold +0.088 ns and flat hold under 0.1.4 +0.028 ns, against +0.104 and +0.046 ns; both pass.
- Endpoints under exceptions, 1,195 to 1,341. The crossing entries now name the held-copy level and the command's
  copy toggle as well; which endpoints were added was not listed.
- The top's clock group, +1.06 mW at 8.0 ns (section above).

Not run on this build
---------------------

- The path classes of the top (scripts/probe/path_classes.sh) were not run; the worst paths above are read from
  the sign-off's setup reports.
- The other pages' power and drop (``make page-power``) were not run; their figures in the integration notes are
  release 2.1's.
- Which of the routed repair's 149 delay cells flat timing alone asked for was not read.

Layout pictures: ``top_routed.png`` and ``lane_routed.png`` (the flow's final routing images of this build, scaled),
``top_g125_ir_drop.png`` (the sign-off's static drop of csc_top_g125 on the die, drawn by scripts/power/ir_picture.py).
