Lenhamor-CSC design review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it,
and findings R9 to R13 came from a second pass over the corrected plan. The specification was fixed for every
finding, and each has a covering test or run. The status column gives the result of those tests and runs so far.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 29 8 26 24 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Four 630 um lanes, three 30 um channels and a 60 um south margin make 2,670 um against a lower leg of
       2,650 um, so lane 3 ran 20 um into the notch over x = 1,224 to 1,880 um.
     - high
     - A 34 um north margin above the lanes, and the die derived from the lanes (specification, section Sizes).
       As built on lanes of 529.20 um at 52% utilization: lower leg 2,302.02 um, die 2,040.96 x 3,541.86 um,
       notch from y = 2,302.02 um.
     - floorplan check in CI (scripts/check_floorplan.py), top placement
     - met: the floorplan check passes on the placed top in CI and on the final databases of run record
       2026-12-25-closure (lanes inside the L, nothing in the notch, channels of 30.2 um)
   * - R2
     - The pixel side copied the configuration when a toggle differed from its last-seen bit, so a lone fabric
       reset copied reset values mid-page after one write and not after two, and a loader write caught by a pixel
       reset was performed after it.
     - high
     - Either domain's reset clears both ends of every handshake, an outstanding command ends with ERROR, and a
       full configuration copy follows each reset.
     - testbench runs ``reset_pix``, ``reset_fab``, ``reset_min``
     - met in RTL simulation: ``reset_pix``, ``reset_fab`` and ``reset_min`` pass
   * - R3
     - The rank rows summed to 17 against a stated 18, and two uncounted registers made 17, 18 or 19 possible.
     - medium
     - All 17 ranks listed, no feed or capture register, latency stated as exactly 17.
     - ``latency_cycles`` in every run without backpressure, goal ``bench_max_latency_cycles``
     - met: 17 cycles in every run without backpressure
   * - R4
     - The TAP could start the MBIST during conversion, so pixels left with March data, and loader writes during
       the MBIST were lost with OKAY. The macros forbid access next to a BIST enable change.
     - medium
     - Start only while stopped, empty and idle, else REFUSED. Table writes during the MBIST end with ERROR. One
       idle cycle on each side of each BIST enable change.
     - ``mbist``, ``mbist_interlock``, the SRAM wrapper's assertion on the macro pins
     - met in RTL simulation: ``mbist`` and ``mbist_interlock`` pass, and the wrapper's assertion never fired
   * - R5
     - The lane's lockup latch opens at 4.35 ns and reaches ``scan_out`` at about 4.9 ns against 4.945 ns, which
       fails by about 0.3 ns with the allowed port-register skew.
     - medium
     - Lane ``scan_out`` budget of 2.0 ns for the falling-edge launch, with its reason. Top chains end on a
       flip-flop near each ``scan_out`` pin.
     - lane timing in all four modes, flat timing (scripts/flat_timing.tcl)
     - met: lane and top timing pass in all four modes at sign-off, lane ``scan_out`` included, and flat timing
       passes in every mode at both corners, with every scan link at least 0.069 ns at the fast corner (run record
       2026-12-25-closure)
   * - R6
     - ``adv`` entered each lane on its west edge, about 4.5 mm from the east column, and a 192-bit ink snapshot
       had to cross a channel of about 95 usable tracks.
     - medium
     - ``adv`` enters on the lane's east edge as its one unregistered input. The ink snapshot is read as one
       selected 32-bit word.
     - placed timing of ``adv`` at both levels, flat timing, global-route overflow of the channels
     - met: ``adv`` meets timing in both levels' sign-off, global route of the top has no overflow, and read flat
       ``adv`` keeps 5.9 ns of setup and 0.28 ns of hold (run records 2026-12-25-top-second-pass and
       2026-12-25-final-pass; read flat on the closure build, 1.61 ns of setup and 0.95 ns of hold, run record
       2026-12-25-closure)
   * - R7
     - TDO changes at 40 ns, and a half-period output delay against the next rising edge leaves
       80 - 40 - 0.3 - 40 = -0.3 ns.
     - medium
     - ``tap_tdo`` and ``tap_tdo_en`` launch on the falling edge, and their budget counts from it.
     - top timing of the TAP ports in every mode, ``tap``
     - met: ``tap`` passes, and the routed top's sign-off timing, TAP ports included, passes in all four modes
       (run records 2026-12-25-final-pass and 2026-12-25-closure)
   * - R8
     - With N = 33 and the undercolor curve at 40 for position 32, the pixel C = 32, M = 500, Y = 500 gives
       C - 40, which wraps to 1,016 and spoils the ink sum.
     - low
     - Undercolor removal with a floor at zero.
     - ``ucr_floor``
     - met: ``ucr_floor`` passes
   * - R9
     - With the sink stalled, software stops conversion and loads new tables. The held beats then read new or mixed
       nodes and new curves, with no error.
     - high
     - Table and curve writes only while stopped with the pipeline, input skid included, empty, else ERROR.
       Configuration copies applied under the same condition.
     - ``table_load_errors``
     - met: ``table_load_errors`` passes
   * - R10
     - A pixel reset during conversion can damage SRAM words and clears the curves, but the register file still
       held RUN, so conversion restarted on bad tables.
     - high
     - A pixel reset clears RUN, TABLES_VALID and the curves. RUN = 1 is refused until TABLES_VALID is written
       again after a reload.
     - ``reset_pix``
     - met: ``reset_pix`` passes
   * - R11
     - Software sets RUN while the MBIST owns the macros, or as the start crosses, and beats convert against March
       data with ``cmyk_valid`` high.
     - medium
     - Run and MBIST arbitrated in the pixel domain. ``rgb_ready`` low and RUN = 1 answered with ERROR while the
       MBIST runs. On a tie the MBIST wins.
     - ``mbist_interlock``
     - met: ``mbist_interlock`` passes
   * - R12
     - A pixel reset clears an outstanding acknowledge to equal its request, and if that toggle's synchronizer
       resolves before the reset level's, the dropped write ends with OKAY. A fabric reset can fake a command
       alike.
     - medium
     - Reset levels cross in two stages and toggles in three, with reset priority. TAP-side toggles cleared
       asynchronously by ``trst_n``.
     - ``reset_min``, ``reset_pix``, ``reset_fab`` at each cycle of a loader write, and the clock-domain crossing
       check of the sign-off
     - met in RTL simulation (``reset_min`` found loader writes answered before the SRAMs took them, now answered after); the crossings check of the sign-off passes on the routed top (run records 2026-12-25-final-pass and 2026-12-25-closure)
   * - R13
     - A write in the first cycle after ``fab_rst_n`` rises meets a slave still held by its reset synchronizer
       and is lost with OKAY.
     - medium
     - A flip-flop on the raw fabric reset records the address phase, and the slave ends the transfer with a
       two-cycle ERROR.
     - ``reset_fab``, with ``ahb_ready`` driven apart from ``ahb_readyout``
     - met: ``reset_fab`` passes, with ``ahb_ready`` driven apart from ``ahb_readyout``

Release 1.2 ECO
---------------

The near-neutral compare changes the architecture of the lattice unit, so its specification text and ECO plan
(specification, sections Neutral text and Release 1.2 ECO) had the same review before the patches were written,
independent of the change. Concrete pixels were traced through the ECO's netlist, its cone was proved against the
new rule with a SAT miter, and the plan's distances, loads and slacks were recomputed.

.. list-table:: Review findings of the release 1.2 ECO
   :header-rows: 1
   :widths: 5 29 8 26 24 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Only the RTL was patched. The model, its vectors and the bench still held the ten-bit rule, so pixel 8 of
       the ``tags`` case (tag 1, black-only, RGB 1, 0, 0) was expected as 329, 321, 306, 842 where the ECO's
       lattice gives 0, 0, 0, 1022, and ``+test=near_neutral`` did not exist.
     - high
     - Patches to the model and its tests, the regenerated vectors (228 pixels of ``tags`` change, a new
       ``near_neutral`` page of 2,048 pixels) and a ``near_neutral`` run in the bench, which also converts the
       ``tags`` page.
     - ``near_neutral`` and ``tap`` on the ECO's RTL, synthesized and final netlists; the same run on release
       1.1's netlists must fail
     - met: ``near_neutral`` and ``tap`` pass on the ECO's RTL and in the gate-level simulation of both ECO levels'
       synthesized and final netlists, and fail on release 1.1's netlists (run record 2026-12-26-release-1.2)
   * - E2
     - The plan gave the tie cell four loads after the ECO, where it has six (both multiplexers' data inputs and
       the two tied gate inputs).
     - low
     - The plan says six, within the kit's fanout limit of 8.
     - the sign-off's electrical check on the ECO lane (fanout)
     - met: the ECO lane's electrical check passes (run record 2026-12-26-release-1.2)
   * - E3
     - The plan's figures (the flag's slack, 161 rerouted nets) named no run.
     - low
     - The run record of the ECO gives them with the runs that made them.
     - run record 2026-12-26-release-1.2
     - met: run record 2026-12-26-release-1.2
   * - E4
     - The plan said the sign-off proves the ECO's netlist equal to the patched RTL, but its ``rtl`` check leaves
       20 of 6,918 compare points (the curve registers) to random runs, and both checks compare in functional
       mode with the scan outputs left out.
     - low
     - The plan says what each check proves and what rests on random runs and on the scan shift simulation.
     - the sign-off's ``equiv`` and ``rtl`` checks and the scan shift simulation on the ECO's final netlists
     - met: ``equiv`` and ``rtl`` pass on the ECO lane, and the shift simulation passes on the ECO's final netlists
       (run record 2026-12-26-release-1.2)
   * - E5
     - The spares' inputs load four nets that also feed the fraction sort and the bank addresses, and the plan
       gave only the flag's own slack. A separate timing session read the worst setup slack through ``rgb2_q[11]``
       fall from 3.411 to 3.184 ns.
     - low
     - The plan gives those paths and figures.
     - the sign-off's slack check on the ECO lane in all four modes
     - met: the ECO lane's slack check passes in all four modes; ``make eco-flag-timing`` gives the figures (run
       record 2026-12-26-release-1.2)
