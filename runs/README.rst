Runs
====

One row for each run that decided something. Slack is at the slow corner for setup and at the fast corner for
hold, in ns, at 8.695 ns unless a row says 8.0 ns. "GR" marks a figure from the global-route estimate after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `2026-12-25-trial-synthesis <2026-12-25-trial-synthesis.rst>`_
     - csc_lane
     - synthesis, 12 curve sizes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,857 logic cells at 24 entries
   * - `2026-12-25-place <2026-12-25-place/record.rst>`_
     - csc_lane
     - detailed placement
     - +0.098 (GR -0.73)
     - 0 (GR -21.2)
     - -0.196, ideal clocks
     - 0
     - not routed
     - 1,720.32 x 521.64 um, 54.1%
   * - `2026-12-25-place <2026-12-25-place/record.rst>`_
     - csc_top
     - detailed placement
     - -0.317 (GR -3.99)
     - -0.317 (GR -33.3)
     - -0.598, ideal clocks
     - 386
     - not routed
     - 2,040.96 x 3,496.50 um, 6.7%
   * - `2026-12-25-lane-signoff <2026-12-25-lane-signoff/record.rst>`_
     - csc_lane
     - GDS, whole sign-off run (FAIL: electrical, record)
     - +0.396
     - 0
     - +0.0005
     - 0
     - 0
     - 1,720.32 x 521.64 um, 17,960 logic cells
   * - `2026-12-25-top-route <2026-12-25-top-route/record.rst>`_
     - csc_top
     - clock tree, global route failed (T8)
     - -0.385 after the tree
     - -2.71
     - +0.100
     - 120
     - not routed
     - 2,040.96 x 3,496.50 um
   * - `2026-12-25-lane-signoff <2026-12-25-lane-signoff/record.rst>`_ (recorded)
     - csc_lane
     - GDS, whole sign-off run with --record (electrical open)
     - +0.379
     - 0
     - +0.051
     - 0
     - 0
     - 1,720.32 x 521.64 um, 17,960 logic cells
   * - `2026-12-25-lane-slew-margin <2026-12-25-lane-slew-margin/record.rst>`_
     - csc_lane
     - GDS, whole sign-off run (OPEN: one SRAM pin 12 ps over)
     - +0.515
     - 0
     - +0.063
     - 0
     - 0
     - 1,720.32 x 521.64 um
   * - `2026-12-25-top-route <2026-12-25-top-route/record.rst>`_ (T11)
     - csc_top
     - GDS
     - +0.085 (func)
     - 0 (func)
     - +0.053 func, -1.097 shift
     - 0
     - 0
     - 2,040.96 x 3,496.50 um
   * - `2026-12-25-top-signoff <2026-12-25-top-signoff/record.rst>`_
     - csc_top
     - GDS, whole sign-off run (FAIL, 22 checks pass)
     - +0.085
     - 0
     - +0.053 func, -2.222 shift
     - 0
     - 0
     - 2,040.96 x 3,496.50 um, 78,290 cells in all
   * - `2026-12-25-lane-second-pass <2026-12-25-lane-second-pass/record.rst>`_
     - csc_lane
     - GDS after the ECO stage, whole sign-off run with --record (PASS)
     - +0.543
     - 0
     - +0.035
     - 0
     - 0
     - 1,720.32 x 521.64 um, 17,960 logic cells, 343,462 um2
   * - `2026-12-25-top-second-pass <2026-12-25-top-second-pass/record.rst>`_
     - csc_top
     - GDS, whole sign-off run (FAIL: clock slew at 3 pins, port_hold)
     - +0.441
     - 0
     - +0.022
     - 0
     - 0
     - 2,040.96 x 3,496.50 um, 223,240 um2
   * - `2026-12-25-final-pass <2026-12-25-final-pass/record.rst>`_
     - csc_lane
     - GDS, whole sign-off run with --record (PASS)
     - +0.619
     - 0
     - +0.038
     - 0
     - 0
     - 1,720.32 x 521.64 um, 343,479 um2
   * - `2026-12-25-final-pass <2026-12-25-final-pass/record.rst>`_
     - csc_top
     - GDS after the ECO stage, whole sign-off run with --record (PASS)
     - +0.614
     - 0
     - +0.018
     - 0
     - 0
     - 2,040.96 x 3,496.50 um, 225,307 um2, 78,290 cells in all
   * - `2026-12-25-final-pass <2026-12-25-final-pass/record.rst>`_ (build of 6168cfc)
     - csc_top
     - ECO stage stopped on its own check (10 electrical misses after, 2 before)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not checked
     - 2,040.96 x 3,496.50 um
   * - `2026-12-25-final-pass <2026-12-25-final-pass/record.rst>`_ (build of 88f37af, hold margin 0.15 ns)
     - csc_top
     - global route; stopped in detailed routing
     - +0.102 (GR)
     - not recorded
     - -0.089 (GR)
     - not recorded
     - not routed
     - 2,040.96 x 3,496.50 um
   * - `2026-12-25-closure <2026-12-25-closure/record.rst>`_ (build of 0183484 to 488d04c)
     - csc_lane
     - GDS, whole sign-off run with --record (PASS)
     - +0.933
     - 0
     - +0.048
     - 0
     - 0
     - 1,720.32 x 529.20 um, 345,880 um2
   * - `2026-12-25-closure <2026-12-25-closure/record.rst>`_ (build of 0183484 to 488d04c)
     - csc_top
     - GDS, whole sign-off run (FAIL: slack)
     - -0.165
     - -0.165
     - +0.051
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 233,355 um2
   * - `2026-12-25-closure <2026-12-25-closure/record.rst>`_ (build of d9cb449)
     - csc_top
     - ECO stage stopped on its own check (3 electrical misses after, 1 before)
     - +0.207 (ECO)
     - not recorded
     - +0.033 (ECO)
     - 0
     - not checked
     - 2,040.96 x 3,541.86 um
   * - `2026-12-25-closure <2026-12-25-closure/record.rst>`_ (clean build of 4b3323e)
     - csc_top
     - GDS, whole sign-off run (FAIL: antenna, record)
     - +0.643
     - 0
     - +0.069
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 225,350 um2
   * - `2026-12-25-closure <2026-12-25-closure/record.rst>`_ (clean build of 5a728e5)
     - csc_lane
     - GDS, whole sign-off run in make signoff (PASS), and --release (PASS)
     - +0.859
     - 0
     - +0.049
     - 0
     - 0
     - 1,720.32 x 529.20 um, 347,697 um2, 51.8% at the floorplan
   * - `2026-12-25-closure <2026-12-25-closure/record.rst>`_ (clean build of 5a728e5)
     - csc_top
     - GDS after the ECO, whole sign-off run (FAIL: record only), then --record (PASS) and --release (PASS)
     - +0.642
     - 0
     - +0.069
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 225,468 um2, 78,290 cells in all
   * - `2026-12-26-notch <2026-12-26-notch/record.rst>`_ (rebuild from the floorplan, 4 threads)
     - csc_top
     - GDS after the ECO stopped on its own end check (hold -0.135 ns, two-corner session); sign-off drc, lvs,
       routing, grid, placement, macros and slack pass; notch check passes
     - +0.036
     - 0
     - +0.011
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 237,340 um2
   * - `2026-12-26-antenna-strict <2026-12-26-antenna-strict/record.rst>`_ (lane and SRAM input diodes)
     - csc_lane
     - GDS and views, from global route; flow figures, no sign-off run
     - +0.792
     - 0
     - +0.047
     - 0
     - 0
     - 1,720.32 x 529.20 um, 350,464 um2, 488 diodes
   * - `2026-12-26-antenna-strict <2026-12-26-antenna-strict/record.rst>`_ (lane and SRAM input diodes)
     - csc_top
     - ECO failed on hold (-0.072 ns); GDS made for the antenna check only
     - +0.199
     - 0
     - -0.072
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 223,400 um2, 48 diodes
   * - `2026-12-26-antenna-strict <2026-12-26-antenna-strict/record.rst>`_ (diodes beside the lanes' inputs, ECO hold padding)
     - csc_top
     - from global route; stricter deck PASS (4 shapes at 201.2); sign-off slack only
     - +0.446
     - 0
     - +0.037
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 524 diodes beside the lanes' inputs
   * - `2026-12-26-release-1.1 <2026-12-26-release-1.1/record.rst>`_ (c251f20)
     - csc_top
     - whole sign-off run: FAIL on clocks (port skew 1.024 ns at u_input_stage/pipe_empty), levels and record
     - +0.121
     - 0
     - +0.075
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 232,860 um2
   * - `2026-12-26-release-1.1 <2026-12-26-release-1.1/record.rst>`_ (release 1.1, 67bd7ac)
     - csc_lane
     - whole sign-off run PASS (30 checks), --record and --release PASS
     - +0.719
     - 0
     - +0.064
     - 0
     - 0
     - 1,720.32 x 529.20 um, 352,347 um2, 17,841 logic cells
   * - `2026-12-26-release-1.1 <2026-12-26-release-1.1/record.rst>`_ (release 1.1, 67bd7ac)
     - csc_top
     - whole sign-off run (FAIL: record only), then --record PASS and --release; own checks pass but antenna-strict
     - +0.576
     - 0
     - +0.068
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 232,238 um2, 77,814 cells in all
   * - `2026-12-26-eco-bench <2026-12-26-eco-bench.rst>`_
     - csc_top_eco, csc_lane_eco
     - ECO model, vectors and bench: 12 runs pass on the patched RTL, near_neutral fails on release 1.1's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `2026-12-26-release-1.2 <2026-12-26-release-1.2/record.rst>`_ (343d825)
     - csc_lane, csc_top
     - rebuild of release 1.1 from an empty folder: final databases equal to release 1.1's, both SIGNOFF PASS
     - +0.719, +0.576
     - 0
     - +0.064, +0.068
     - 0
     - 0
     - as release 1.1
   * - `2026-12-26-release-1.2 <2026-12-26-release-1.2/record.rst>`_ (4364dc7)
     - csc_lane_eco
     - first ECO: sign-off FAIL on record only, but the router gave 95 unrelated nets new shapes (161 rerouted);
       superseded
     - +0.719
     - 0
     - +0.064
     - 0
     - 0
     - 352,347 um2, no cell added or moved
   * - `2026-12-26-release-1.2 <2026-12-26-release-1.2/record.rst>`_ (release 1.2, 4e98dee)
     - csc_lane_eco
     - whole sign-off run (FAIL: record only), then --record PASS (30 checks) and --release PASS (31); 12 nets
       rerouted, no cell added or moved
     - +0.719
     - 0
     - +0.064
     - 0
     - 0
     - 1,720.32 x 529.20 um, 352,347 um2
   * - `2026-12-26-release-1.2 <2026-12-26-release-1.2/record.rst>`_ (release 1.2, 4e98dee)
     - csc_top_eco
     - whole sign-off run (FAIL: levels and record only), then --record PASS (31 checks) and --release PASS
       (32); 1 net rerouted, no cell added or moved; own checks pass, stricter antenna deck none over 200
     - +0.577
     - 0
     - +0.068
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 232,238 um2
   * - `2026-12-26-probe-125mhz <2026-12-26-probe-125mhz.rst>`_
     - csc_lane, csc_top
     - 125 MHz probe through the tree and its repair (estimates, no sign-off)
     - +0.057 lane, -0.016 top at 8.0 ns
     - n/a
     - +0.097 lane, +0.096 top
     - n/a
     - n/a
     - n/a
   * - `2026-12-26-release-1.3 <2026-12-26-release-1.3/record.rst>`_ (release 1.3, e28280f)
     - csc_lane
     - full rebuild from synthesis: sign-off PASS (30 checks), --release PASS (30)
     - +0.564
     - 0
     - +0.061
     - 0
     - 0
     - 1,720.32 x 529.20 um, 356,867 um2
   * - `2026-12-26-release-1.3 <2026-12-26-release-1.3/record.rst>`_ (release 1.3, e28280f)
     - csc_top
     - full rebuild from synthesis: sign-off FAIL on record only, --record PASS (30), --release PASS (31); own
       checks pass but the crosstalk bound and one spare tile
     - +0.198
     - 0
     - +0.062
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 248,146 um2
   * - `2026-12-26-grade-flow <2026-12-26-grade-flow/record.rst>`_ (88c4387 lane, cf25afe top)
     - csc_lane
     - at 8.0 ns, routed to the views and the hand-off stage, with the ``adv`` margin; no sign-off
     - +0.058 at 8.0 ns
     - 0
     - +0.045
     - 0
     - 0
     - 1,720.32 x 529.20 um, 357,116 um2
   * - `2026-12-26-grade-flow <2026-12-26-grade-flow/record.rst>`_ (88c4387 lane, cf25afe top)
     - csc_top
     - at 8.0 ns, through the tree (estimates), chains starting on pix_clk and 41 spare groups; no sign-off
     - +0.07 at 8.0 ns, func
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - `2026-12-26-grade125-clock-trees <2026-12-26-grade125-clock-trees.rst>`_ (8.0 ns, bf99127)
     - csc_lane
     - final database, flow's extraction, no sign-off
     - +0.075
     - 0
     - +0.037
     - 0
     - 0
     - design area 675,471 um2 with the macros (flow report)
   * - `2026-12-26-grade125-clock-trees <2026-12-26-grade125-clock-trees.rst>`_ (8.0 ns, bf99127)
     - csc_top
     - final database, flow's extraction, no sign-off; flat hold -0.005 ns under the crosstalk check
     - +0.932
     - 0
     - +0.023
     - 0
     - 0
     - design area 3,872,050 um2 with the lanes (flow report)
   * - `2026-12-26-release-2.0 <2026-12-26-release-2.0/record.rst>`_ (first build, 9af9961)
     - csc_top
     - stopped in global routing's repair (GRT-0232) where the west column meets the channel between lanes 2 and 3
     - n/a
     - n/a
     - n/a
     - congestion after repair
     - not routed
     - n/a
   * - `2026-12-26-release-2.0 <2026-12-26-release-2.0/record.rst>`_ (8f40d22)
     - csc_lane
     - signed off as csc_lane_g125 (8.0 ns) and csc_lane (8.695 ns), ``--release`` PASS at both
     - +0.402 at 8.0 ns, +1.097 at 8.695 ns
     - 0
     - +0.046
     - 0
     - 0
     - 1,720.32 x 529.20 um, 353,500 um2
   * - `2026-12-26-release-2.0 <2026-12-26-release-2.0/record.rst>`_ (8f40d22)
     - csc_top
     - signed off as csc_top_g125 and csc_top, ``--release`` PASS at both after the crossing entry of bb28061
     - +0.978 at both periods (fab_clk path)
     - 0
     - +0.061
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 237,527 um2
   * - `2026-12-27-full-rate-power <2026-12-27-full-rate-power/record.rst>`_ (release 2.0 build of 8f40d22)
     - csc_lane, csc_top
     - power and IR drop at full rate at all four configurations: the top's static drop 1.612% (VDD, 8.0 ns) against
       its 1.2% share; nine grid trials on the routed top, the chosen one 0.797%; the flat hold repair trial
     - n/a
     - n/a
     - -0.073 flat before the trial repair, +0.019 after
     - n/a
     - n/a
     - n/a
   * - `2026-12-27-page-power <2026-12-27-page-power/record.rst>`_ (release 2.0 build of 8f40d22)
     - csc_lane, csc_top
     - power and IR drop of 10 pages at both grades. The near-neutral page draws 6.8% (lane) and 7.3% (top) over the
       photographic page, and every top is over its 1.2% drop share
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `2026-12-27-release-2.1 <2026-12-27-release-2.1/record.rst>`_ (0aa33cd)
     - csc_lane
     - signed off as csc_lane_g125 and csc_lane, ``--release`` PASS at both; the layout is release 2.0's
     - +0.402 at 8.0 ns, +1.097 at 8.695 ns
     - 0
     - +0.046
     - 0
     - 0
     - 1,720.32 x 529.20 um, 353,500 um2
   * - `2026-12-27-release-2.1 <2026-12-27-release-2.1/record.rst>`_ (0aa33cd)
     - csc_top
     - signed off as csc_top_g125 and csc_top after ``--record`` on the same build; full-rate static drop 0.780%
     - +0.611 at 8.0 ns, +0.740 at 8.695 ns (fab_clk path)
     - 0
     - +0.104
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 237,935 um2
   * - `2026-12-27-release-2.2 <2026-12-27-release-2.2/record.rst>`_ (2562861)
     - csc_lane
     - signed off as csc_lane_g125 and csc_lane, ``--release`` PASS at both; every figure equal to release 2.1's
     - +0.402 at 8.0 ns, +1.097 at 8.695 ns
     - 0
     - +0.046
     - 0
     - 0
     - 1,720.32 x 529.20 um, 353,500 um2
   * - `2026-12-27-release-2.2 <2026-12-27-release-2.2/record.rst>`_ (2562861)
     - csc_top
     - the register file's crossings repaired; signed off as csc_top_g125 and csc_top after ``--record`` on the same
       build; full-rate static drop 0.774%
     - +0.166 at 8.0 ns (``scan_in[4]`` into a skid register's scan input), +0.513 at 8.695 ns
     - 0
     - +0.088
     - 0
     - 0
     - 2,040.96 x 3,541.86 um, 238,345 um2
   * - `2026-12-27-configuration-wait <2026-12-27-configuration-wait/record.rst>`_ (1277534)
     - csc_control (RTL)
     - probe of a ``CTRL`` write that meets a crossing configuration copy: 8 to 14 stall cycles at 8.695 ns and 8
       to 13 at 8.0 ns, answered or refused; 18 and 16 with every synchronizer a stage longer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
