Page power: every full-rate page of the held testbench, on the release 2.0 layout
==================================================================================

The specification takes a photographic page converted at full rate as the page that draws the most current, and
judges IR drop and current density at its power. We measured every other page that the held testbench converts in
the same way, each in its own conversion window, on the release 2.0 build (the layout of 8f40d22, both grades), to
see whether that holds on this design. It does not. The near-neutral page draws about 7% more at both levels and
both grades.

How the pages were measured
---------------------------

``scripts/power/page_windows.py`` builds the held bench on RTL with Verilator, as the sign-off's bench check does,
with a trace of the ``csc_top`` ports alone. A page is the set of beats that one ``CTRL`` write with ``RUN`` set
lets in, read from the AHB-Lite ports, and its window runs from its first accepted input beat to its last delivered
output beat, rounded out to whole ns as the bench rounds its own workload figures. The script checks the photographic
window against the bench's ``workload_start_ns`` and ``workload_end_ns`` (15,077 to 24,121 ns at 8.695 ns and 14,664
to 22,985 ns at 8.0 ns) and the beats it counts in each run against the bench's own count.

``scripts/power/page_power.py`` writes, for each page and grade, copies of the committed lane and top
configurations whose shared file differs in ``[power]`` alone (the run, and the window as numbers). It checks that
the merged copies differ from the committed ones only there, then runs the lane with ``--only power,ir,lvs`` and
the top with ``--only power,ir`` and ``-D lane_run=`` naming that page's lane run, so that the top counts its four
lanes with the page's own lane figure. The table step takes each report's window and run length from the power
check's note and fails where they differ from the RTL trace. They agreed for all 20 pages and grades, so the netlist
runs saw exactly the windows that the RTL trace gave. The photographic page, run the same way with numeric windows,
gave the same figures as the committed configurations (lane 42.17 and 45.84 mW, top 186.87 and 202.95 mW).

Pages of the held runs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Run
     - Pages converted
     - Measured
   * - ``workload``
     - ``photo``, 1,024 beats at full rate
     - yes
   * - ``backpressure``, seed 3
     - ``random``, 512 beats under random backpressure and input gaps, 0.426 beats a cycle from the first to the
       last accepted beat
     - yes, though not at full rate
   * - ``ink_limit``
     - ``ink_low`` and ``ink_high``, 256 beats each at full rate
     - yes
   * - ``ucr_floor``
     - ``ucr_floor``, 128 beats at full rate, then 87 one-beat probes
     - the page
   * - ``table_load_errors``
     - ``ink_high`` beats 0 to 147 and a probe, with pauses and a stopped sink, ``ink_low`` beats 0 to 127 and a
       probe at full rate, a probe, then 4,200 beats of black text at full rate
     - the black text page (``black_text``)
   * - ``reset_pix``
     - ``ink_high`` beats 0 to 36 before the pixel reset, 17 of them lost inside, probes, then beats 128 to 255 at
       full rate
     - no
   * - ``reset_fab``
     - ``ink_high`` beats 0 to 191 at full rate across the fabric reset, probes, then beats 192 to 255
     - no
   * - ``reset_min``, seed 7
     - ``ink_high`` in 64-beat parts under random backpressure, 16 beats at full rate after each reset, then 849 to
       852 beats of read-back in conversions of 1 to 8 beats
     - no
   * - ``mbist``
     - ``lattice_edges``, 256 beats at full rate after the MBIST and a reload
     - yes
   * - ``tap``
     - ``ink_high`` under random backpressure until scan test drops it, then ``tags``, 256 beats at full rate
     - the tags page (``tags_after_scan``)
   * - ``mbist_interlock``
     - ``ink_high`` beats 0 to 127 while an MBIST start is refused, then 20 more that fill the pipeline while
       the sink is stopped
     - no
   * - ``near_neutral``
     - ``near_neutral``, 512 beats, then ``tags``, 256 beats, both at full rate
     - yes

The parts of ``ink_high`` and ``ink_low`` in the reset, error and interlock runs were not measured, since both pages
were measured whole in ``ink_limit``. Neither were the probes and read-back conversions.

Results
-------

Power is the sign-off's figure at the typical corner, in mW, and the IR drop is its static drop in percent of the
supply. The table is ``build/page_power/table.txt`` as ``make page-power-table`` wrote it from the runs
``build/signoff/pages_GRADE_PAGE_lane`` and ``build/signoff/pages_GRADE_PAGE_top``::

   grade  page            run                                window ns beats  rate  busy  lane mW  clock    seq   comb  macro   top mW IR lane % IR top % lane/photo top/photo
   g115   photo           test=workload                    15077-24121  1024 1.000 0.984    42.17  12.75   8.44   4.91  16.08   186.87     0.111   1.484*      1.000     1.000
   g115   random          test=backpressure,seed=3       165301-175901   512 0.426 0.420    18.94   7.93   5.03   2.98   2.99    90.79     0.072    0.796      0.449     0.486
   g115   ink_low         test=ink_limit                   14938-17304   256 1.000 0.941    39.36  12.38   7.97   4.31  14.70   173.98     0.106   1.376*      0.933     0.931
   g115   ink_high        test=ink_limit                   17973-20339   256 1.000 0.941    39.80  12.38   8.05   4.67  14.70   177.01     0.106   1.405*      0.944     0.947
   g115   ucr_floor       test=ucr_floor                 135851-137104   128 1.000 0.888    41.44  11.93   9.76   6.59  13.16   185.05     0.106   1.467*      0.983     0.990
   g115   black_text      test=table_load_errors           31276-67935  4200 1.000 0.996    36.16  12.85   6.87   0.00  16.44   160.04     0.097   1.266*      0.857     0.856
   g115   lattice_edges   test=mbist                     212141-214507   256 1.000 0.941    43.86  12.38  10.15   6.59  14.74   195.31     0.111   1.553*      1.040     1.045
   g115   near_neutral    test=near_neutral              138320-142912   512 1.000 0.969    45.06  12.62  10.35   6.46  15.63   200.43     0.114   1.592*      1.068     1.073
   g115   tags            test=near_neutral              143442-145808   256 1.000 0.941    38.02  12.38   7.74   3.19  14.71   169.87     0.099   1.347*      0.902     0.909
   g115   tags_after_scan test=tap                       165840-168206   256 1.000 0.941    38.02  12.38   7.73   3.20  14.71   169.85     0.099   1.347*      0.901     0.909
   g125   photo           test=workload                    14664-22985  1024 1.000 0.984    45.84  13.86   9.17   5.34  17.47   202.95     0.120   1.612*      1.000     1.000
   g125   random          test=backpressure,seed=3       159264-169017   512 0.426 0.420    20.58   8.62   5.47   3.24   3.25    98.52     0.078    0.865      0.449     0.485
   g125   ink_low         test=ink_limit                   14560-16737   256 1.000 0.941    42.78  13.45   8.66   4.68  15.98   188.92     0.116   1.495*      0.933     0.931
   g125   ink_high        test=ink_limit                   17400-19577   256 1.000 0.941    43.25  13.45   8.75   5.07  15.98   192.21     0.116   1.527*      0.944     0.947
   g125   ucr_floor       test=ucr_floor                 132280-133433   128 1.000 0.888    45.04  12.97  10.61   7.16  14.30   200.93     0.115   1.594*      0.982     0.990
   g125   black_text      test=table_load_errors           30400-64129  4200 1.000 0.996    39.30  13.96   7.47   0.00  17.87   173.79     0.105   1.376*      0.857     0.856
   g125   lattice_edges   test=mbist                     203640-205817   256 1.000 0.941    47.67  13.45  11.04   7.16  16.02   212.10     0.121   1.687*      1.040     1.045
   g125   near_neutral    test=near_neutral              134624-138849   512 1.000 0.969    48.97  13.72  11.25   7.02  16.99   217.68     0.124   1.729*      1.068     1.073
   g125   tags            test=near_neutral              139336-141513   256 1.000 0.941    41.32  13.45   8.41   3.47  15.99   184.45     0.108   1.464*      0.902     0.909
   g125   tags_after_scan test=tap                       164848-167025   256 1.000 0.941    41.32  13.45   8.40   3.48  15.99   184.45     0.108   1.464*      0.901     0.909

   Power in mW in each page's own window, typical corner; IR drop in % of the supply, static. * marks a drop over the level's limit.
   rate: accepted beats per cycle from the first to the last accepted beat; busy: beats per cycle of the whole window, which also holds the pipeline's fill and drain.

At 8.695 ns the near-neutral page draws the most at both levels: lane 45.06 mW against 42.17 mW (6.8% more) and top
200.43 mW against 186.87 mW (7.3% more), with 1.592% of top drop against 1.484%. The lattice-edge page is next,
4.0% above the photographic page at the lane and 4.5% at the top. At 8.0 ns the ratios are the same: near-neutral
lane 48.97 mW against 45.84 mW, top 217.68 mW against 202.95 mW, top drop 1.729% against 1.612%. Both pages spend the
difference in sequential and combinational power, the groups that follow the data, while their SRAM and clock
power stay slightly below the photographic page's.

Every top run fails the IR-drop check against the top's 1.2% share, the photographic page included, so this is not a
new failure. The near-neutral page adds about 0.11 points at each grade. Every lane drop stays at or below 0.124%,
against 0.4%.

Notes and weaknesses
--------------------

The window holds the pipeline's fill and drain of 17 cycles, so a short page is less busy over its window (0.888 for
``ucr_floor``, 0.941 for a 256-beat page, 0.984 for ``photo``). Scaled to the photographic page's busy fraction,
``ucr_floor``, ``lattice_edges`` and ``near_neutral`` all come out near 45.8 to 45.9 mW at 8.695 ns. That is an
estimate only, because part of the clock power does not scale with occupancy. Measuring it would need longer pages of
those kinds, and the bench is held.

The random page runs at 0.426 beats a cycle under backpressure, and its 18.94 mW (8.695 ns) is not full-rate power.
Its SRAM power (2.99 mW) is lower than its beat rate alone would give, and we did not look into why.

The black text page repeats one pixel, so its combinational power is 0.004 mW, while its SRAM power (16.44 mW) is
as high as the photographic page's. Black-only pixels still read all four banks.

The RTL trace takes the clock gate cell from a short model of ours (a latch and an AND) and the SRAM from the kit's
model. The sign-off's netlist runs agreed with its windows and run lengths for every page.

The list of pages in ``page_windows.py`` is kept by hand, in bench order. Each page's beat count is checked, so a
change of order is caught, but a page added to the bench is only listed among the runs' conversions. It gets no row
in the table until it is added to the list.

What was not run
----------------

``make page-power`` did not run end to end in one call. ``make page-windows`` ran as committed, with its
self-test. The sign-off runs ran as the target's ``page_power.py run`` step, in three calls for the same pages and
grades, two runs side by side at 3 cores each. The table self-test ran by hand with the target's command, and the
table ran as ``make page-power-table``. The target's ``lane-handoff`` and ``top-handoff`` prerequisites were not
made, because the build folder holds release 2.0's flow results.

Current density was not judged at the new pages, because ``make current-density`` reads the committed runs' folders.
