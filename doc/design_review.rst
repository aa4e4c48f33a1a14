Lenhamor-CSC design review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it,
and findings R9 to R13 came from a second pass over the corrected plan. The release 1.2 ECO, the release 1.3 flow
changes and the 125 MHz grade had reviews of their own, below. The specification was fixed for every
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

Release 1.3 flow changes
------------------------

The respin changes the clock trees, the antenna protection at the top, the spare groups, the routed-database
repair and the timing checks, so the plan of those changes had the same review before the rebuild, independent of
the changes. It worked four cases through the plan: a lane output that drives a top gate 2 mm away, a port
register below a long-wire repair buffer, a clock net beside a signal in a full channel, and a spare group's reach
in the top's west column. Distances, loads and margins were recomputed from the kit's LEF, Liberty and antenna
deck.

.. list-table:: Review findings of the release 1.3 flow changes
   :header-rows: 1
   :widths: 5 29 8 26 24 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - A delay cell or buffer that a later stage puts on a lane-driven top net is a new gate without a diode: 600
       um of Metal2 (120 um2) into a ``sg13g2_dlygate4sd1_1`` input (0.1092 um2) gives a ratio of 1,099, and
       neither the router nor the sign-off counts lane-driven nets.
     - high
     - The diode pass runs again after global route's repair and in the routed-database repair, on the nets whose
       loads changed. The stricter deck runs on both levels' final GDS in ``make signoff``.
     - ``make antenna-strict`` on the release 1.3 layouts
     - met: the stricter deck finds no gate over 200 at either level, and the repair stage added no gate on a lane net (run record 2026-12-26-release-1.3)
   * - F2
     - The diode's pin has no fanout load in the Liberty, so the flow counts each diode as a load while the
       sign-off sets diodes aside. A lane net with 5 gates and their 5 diodes reads fanout 10 in the flow, and its
       repair would buffer the net.
     - medium
     - No lane output net drives more than 3 top gates, so such a net carries at most 6 pins with its diodes. The
       diode pass lists every net over the limit that holds a diode.
     - the diode pass's report at global routing, and the sign-off's electrical check
     - met: no net over fanout 8 because of lane output diodes at global routing, and the electrical check passes (run record 2026-12-26-release-1.3)
   * - F3
     - Diodes are legalized without their gate's fence, so a diode can land far from its gate (34 um in a trial)
       and join the gate's wire only on an upper layer.
     - medium
     - A diode is placed within 10 um of its gate's pin by free sites or by pushing neighbours, and the step fails
       otherwise; a diode that a later legalization moves further is placed again.
     - the diode pass's report at global routing and in the routed-database repair
     - met: 533 diodes, the farthest 9.86 um from its gate's pin after global route's repair (run record 2026-12-26-release-1.3)
   * - F4
     - A register below a long-wire repair buffer could move to a leaf that is itself below a repair buffer, or
       late or early, since the target was chosen by distance alone.
     - high
     - The fix-up moves such a register by arrival: to a leaf outside every repair buffer's subtree that arrives
       within 0.2 ns of its clock's mean, the nearest first. Each move is timed again, and the stage stops where
       no leaf fits.
     - the clock fix-up's report at the tree step, and ``make port-skew`` on the sign-off figures
     - met: ``pipe_empty`` and the three lockup latches moved by arrival, and the stage found a leaf for every such register (run record 2026-12-26-release-1.3)
   * - F5
     - The tree's placement estimate read ``pipe_empty`` 0.559 ns late where the sign-off read 1.024 ns, so no
       tree-stage threshold guarantees 0.4 ns at sign-off.
     - high
     - ``make port-skew`` holds the sign-off's worst port skew at each level to 0.4 ns (seen to fail on release
       1.2's top, 0.405 ns).
     - ``make port-skew`` in ``make signoff``
     - met: port skew 0.269 ns (lane) and 0.249 ns (top) at sign-off (run record 2026-12-26-release-1.3)
   * - F6
     - A move of up to 250 um breaks the tree's 60 um clusters and 100 um buffer spacing and adds about 25 fF to
       the target leaf, 54 ps at the slow corner behind a ``buf_2``.
     - medium
     - A leaf within 100 um takes the register, and a farther one feeds a new leaf buffer beside it. The target
       leaf's other registers are timed again and must end within 0.2 ns of the mean or no farther than before.
     - the sign-off's clocks check (slew at the typical corner) and ``make port-skew``
     - met: clock-pin slew 40 ps (lane) and 51 ps (top) at the typical corner; port skew as in F5 (run record 2026-12-26-release-1.3)
   * - F7
     - A single coupling factor on every net moves launch and capture together and never shows the worst hold
       case: a clock branch along a full 30 um channel with about 16 fF of coupling per 100 um can move one
       branch by about 34 ps at the fast corner.
     - high
     - ``make crosstalk-timing`` doubles the coupling of the trees' upper clock nets on late paths and drops it
       on early ones, so that launch and capture see opposite neighbours and pessimism removal gives back the
       shared part. The all-net readings are information only.
     - ``make crosstalk-timing`` on the release 1.3 outputs
     - not met at the top: the bound holds the lane (hold +0.036 ns, scan links +0.070 ns) and fails the top (hold -0.250 ns, scan link -0.233 ns); release 1.2's outputs, with the rule on 60 nets, failed it too (run record 2026-12-26-release-1.3)
   * - F8
     - A pass on slack at or above zero lets a scan link fall to 1 ps, and port skew and slew are not slacks.
     - medium
     - The crosstalk check holds scan links to 0.050 ns and every setup and hold slack to zero, and lists port
       skew. Glitch noise on the clock is not covered.
     - ``make crosstalk-timing``
     - not met at the top: the bound holds the lane (hold +0.036 ns, scan links +0.070 ns) and fails the top (hold -0.250 ns, scan link -0.233 ns); release 1.2's outputs, with the rule on 60 nets, failed it too (run record 2026-12-26-release-1.3)
   * - F9
     - The padding guard of 0.5 ns of setup covered one delay cell, but a pin may take two (0.88 ns at the slow
       corner), and the modes were not named.
     - medium
     - A pin's n-th delay cell needs n times the measured slow delay of the cell plus 0.1 ns of setup, taken as
       the worst over the flow's mode and the four sign-off modes; a pin without a setup figure stops the stage.
     - the repair stage's padding report; the sign-off's slack check in all four modes
     - met: the repair stage padded 23 lane and 40 top scan links and refused none, and the sign-off's slack check passes in all four modes (run record 2026-12-26-release-1.3)
   * - F10
     - Channels and margins hold top repeaters up to about 860 um from a top spare group, and the plan did not
       say which regions hold spares.
     - medium
     - The specification names the regions that hold spares and gives the reason for leaving channels and
       margins out (repeaters only); the floorplan check judges exactly those regions and notes cells outside.
     - ``make floorplan-final``
     - not met in one tile: the check judges the regions that hold spares and notes 466 cells outside them, and one control-island tile that held no logic at placement took two repair buffers 310 um from a group (run record 2026-12-26-release-1.3)
   * - F11
     - CI's floorplan check runs at global placement, before the spare groups exist.
     - low
     - The reach rule is judged on the placed and final databases in ``make floorplan-final``; CI checks the
       floorplan and chains only.
     - ``make floorplan-final``
     - met: the reach rule runs on the final databases, where it found the tile of F10 (run record 2026-12-26-release-1.3)
   * - F12
     - A threshold of 0.100 ns on a slack that already holds the 50 ps hold uncertainty counts the uncertainty
       twice.
     - medium
     - The scan-link margin is 0.050 ns of slack with the constraints' uncertainty in it, and a session whose
       worst link shows no uncertainty fails.
     - ``make flat-timing`` and ``make scan-link-timing``
     - met: every link at least 0.101 ns under 0.1.3 and 0.062 ns under 0.1.4, with the uncertainty in the slack (run record 2026-12-26-release-1.3)
   * - F13
     - Only scan-link hold was judged under Liberty 0.1.4, which is characterized anew for every cell.
     - medium
     - Flat timing judges setup and every hold under both revisions and lists port skew under both.
     - ``make flat-timing`` and ``make scan-link-timing``
     - met: under 0.1.4 setup 0.059 ns and hold 0.013 ns flat, port skew listed for both revisions (run record 2026-12-26-release-1.3)
   * - F14
     - A metal-only ECO cannot add a diode, so a spare joined to a long wire can break the antenna rule (300 um of
       Metal2 and Metal3 into a spare flop's D gives 549).
     - medium
     - Each spare group holds one ``sg13g2_antennanp`` on a tie net, for an ECO to join.
     - ``make floorplan-final`` (group composition)
     - met: 12 lane groups and 20 top groups, each with its diode (run record 2026-12-26-release-1.3)

Release 2.0: the 125 MHz grade
------------------------------

The grade runs the same function, pins, outline and test at an 8.0 ns pixel clock. Its plan (architecture, section
Speed grade at 125 MHz) had a review of its own before design work, findings G1 to G5. The plan of the RTL changes
and of the grade's clock trees then had one more, by working cases on release 1.3's routed databases through it:
the ink readout path cell by cell, the carry-save rows at the largest weights and nodes, a curve-table write
between ranks 9 and 10, a SNAPSHOT pulse among beats, and the top tree's lane-pin arrivals. Those are findings G6
to G12. Slacks at 8.0 ns in the failing cases are release 1.3's routed slacks less 0.695 ns, unless a run is named.

.. list-table:: Review findings of the 125 MHz grade
   :header-rows: 1
   :widths: 5 29 8 26 24 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The ink readout path from ``u_ink_counters/select_q`` into ``ink_word`` (release 1.3's worst top path,
       +0.198 ns) fails at 8.0 ns: -0.497 ns when release 1.3's routed top is timed at 8.0 ns.
     - high
     - Closed at its cause with no pixel rank added (G6 found the cause).
     - grade top sign-off, flat timing under both Liberty revisions, the bench's ink readout checks
     - met: the readout path reads +3.032 ns at 8.0 ns on the routed top, the top signs off at 8.0 ns, and the bench's ink readout checks pass (run record 2026-12-26-release-2.0)
   * - G2
     - Moving both the products' add (rank 7) and the minimum of C, M and Y (rank 9) into rank 8 puts them in
       series, about 1.7 ns against about 0.4 ns in hand.
     - high
     - Rank 8 takes only the products' add; rank 9 keeps the minimum, and its low/high swap goes to rank 10 (G8).
     - the lane's routed setup by rank, the bench's exact 17-cycle latency
     - met: routed at 8.0 ns rank 7 +0.911, rank 8 +3.480, rank 9 +0.402, rank 10 +0.666 ns, latency 17 cycles (run record 2026-12-26-release-2.0)
   * - G3
     - Carry-save products held in registers add about 190 flip-flops a lane, which breaks the lane's 52% on the
       held outline or the die-area goals.
     - high
     - No change adds register bits to the products, and every change is costed in cell area.
     - the floorplan check (52% within half a row), the goals check
     - met: rank-7 register bits 204 to 180 a lane, lane 51.92% with its spares (half a row 51.42% to 52.58%), goals check passes (run record 2026-12-26-release-2.0)
   * - G4
     - Cutting the lane's ``adv`` budget from 3.5 ns to 2.0 ns leaves the top about 0.84 ns short on routed lane
       views.
     - medium
     - The budget stays at 3.5 ns; the lane's repair sizes the ``adv`` input tree with a 0.3 ns setup margin.
     - grade lane and top sign-off, flat timing
     - met: the lane signs off at 8.0 ns with ``adv`` into the macro enable at +0.661 ns, the top's ``adv`` to the lanes at +2.260 ns (run record 2026-12-26-release-2.0)
   * - G5
     - A spacing rule on 60 of the top's clock nets left the branch that set the crosstalk bound's hold miss
       uncovered (release 1.2, -0.329 ns).
     - medium
     - The rule goes on every net that the bound counts as upper, those added after the tree included, and the
       route stage fails on such a net without it or with a spacing conflict.
     - ``make clock-spacing`` (with its self-test), ``make crosstalk-timing`` at both levels
     - met: 353 lane and 279 top upper nets under the rule with no router marker, ``make clock-spacing`` passes and its self-test fails both damaged inputs; the crosstalk bound passes at both levels and flat (run record 2026-12-26-release-2.0)
   * - G6
     - The plan put the ink readout's 8.1 ns of data in a run to the control island, and added a register for it.
       On release 1.3's routed top, ``select_q``, ``ink_word`` and the snapshot registers all stand in the east
       column; the path is eight ``buf_1`` in series on the select fanout (3.64 ns), the multiplexer (1.0 ns) and
       five hold cells (3.49 ns) that the routed clocks do not need (0.911 ns of hold slack through each), and
       ``ink_word``'s clock arrives 0.70 ns late through two long-wire repair buffers.
     - high
     - No readout register is added. The clock fix-up moves registers below long-wire repair buffers to a normal
       leaf, and the path's sizing and hold padding are judged on the grade's tree.
     - grade top sign-off and flat timing, worst path by class in the release record
     - met: no readout register was added; the routed readout path has +3.032 ns at 8.0 ns (run record 2026-12-26-release-2.0)
   * - G7
     - The plan derived the top tree's insertion delay from 100 um stages that release 1.3's tree does not have:
       lane 0's pin is six buffers from the port (1.865 ns), most of it in three long nets, and the top's registers
       are balanced to the lanes by 11 delay buffers (1.4 ns) at the port.
     - high
     - The insertion target is set from the lane branch's own timing in a trial build, and the branch's long nets
       are cut (section Clock trees of the specification).
     - the tree stage's report of lane-pin arrivals, the sign-off's clock latency
     - met: the top's insertion delay is 3.26 ns at slow against release 1.3's 3.75 ns (the specification's target at most 3.65 ns) (run record 2026-12-26-release-2.0)
   * - G8
     - Cutting rank 9 after the one-hot entry selects moves about 1.9 ns of routed logic (select fanout, table
       read, swap) into rank 10, which has about 1.71 ns at 8.0 ns.
     - high
     - Rank 9 keeps the table read and registers the even and odd entries, the segment's parity and the fraction
       XOR that parity (81 bits against 80); rank 10 builds each blend row from the even or odd entry directly.
     - the lane's routed setup by rank, the bench
     - met: rank 9 +0.402 ns and rank 10 +0.666 ns routed at 8.0 ns, bench 12 of 12 (run record 2026-12-26-release-2.0)
   * - G9
     - The products' change was budgeted on the probe's estimate (+0.328 ns); routed, rank 7 reads -0.131 ns at
       8.0 ns, 3.3 ns of it in the weight bit's fanout through ``buf_1`` cells.
     - medium
     - The change is kept (about 0.4 ns) and the weight fanout is left to repair at the grade's period; rank 7 is
       budgeted on routed figures.
     - the lane's routed setup by rank
     - met: rank 7 +0.911 ns routed at 8.0 ns (release 1.3's products at 8.0 ns: -0.131 ns) (run record 2026-12-26-release-2.0)
   * - G10
     - The ``cmyk_ready`` path into the beat sum has about +1.04 ns at 8.0 ns routed, so its change buys little for
       51 flip-flops.
     - medium
     - Kept: the port's budget then ends at one flip-flop beside the port, whatever the tree's mean does. Costed
       at 2,415 um2 of synthesized cell area at the top.
     - the grade top's port paths, the bench's snapshot and clear checks
     - met in sign-off: the ink counters' beat stage reads +1.386 ns and the bench's snapshot and clear checks pass. Not met in flat timing under Liberty 0.1.4: the new three-gate path from ``cmyk_ready`` into ``fire_a`` misses hold by 0.020 ns there (tb/pending) (run record 2026-12-26-release-2.0)
   * - G11
     - The tree plan's port-register example did not reach its own 0.2 ns trigger and missed the sign-off's worst
       port register (``u_input_stage/skid_data[22]``, 0.249 ns early).
     - medium
     - The rule is stated on the grade's tree estimates with the input stage's registers, and the port skew is
       held by ``make port-skew``.
     - the tree stage's port-register report, ``make port-skew``
     - met: port skew 0.334 ns at the top and 0.270 ns in the lane (``make port-skew``) (run record 2026-12-26-release-2.0)
   * - G12
     - Text errors: a cycle figure credited to the wrong change, the count of carry-propagate adds removed (four a
       colorant, 12 a lane), and the ink counters' area.
     - low
     - Corrected in the specification's Interpolation and Ink counters sections.
     - reading of the specification
     - met: the specification gives the new snapshot in ``ink_word`` from cycle j + 7 and the interpolator's rows

Release 2.1: power at full rate
-------------------------------

Release 2.1 corrects the power measurement and what it exposes, and lays the ground for power recovery. Its plan
(architecture, section Power at full rate, then power recovery) was given, with the requirements, the
specification, the RTL, the flow settings and release 2.0's record, to a review that worked cases on release 2.0's
figures through it. Findings P1 to P5 follow.

.. list-table:: Review findings of the power plan
   :header-rows: 1
   :widths: 5 29 8 26 24 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The tops measure power from ``workload_start_ns`` to ``workload_end_ns``, the lanes over the whole run, of
       which the conversion (15,077 to 24,121 ns) is about 37%. Four banks at 36.0 pJ a read draw 16.6 mW at full
       rate at 8.695 ns against the lane's 2.33 mW of SRAM power, so the block's power, static drop and current
       density were judged below full rate.
     - high
     - Every level measures in the conversion window; release 2.0 is measured again at all four configurations, and
       the grid is fixed at its cause where it fails.
     - the sign-off's power and IR checks at all four configurations and the current-density check, on the corrected
       windows
     - met: the lanes measure in the conversion window; release 2.0 measured again at all four configurations (top 1.612% at 202.95 mW, over its share); release 2.1's grid gives the top 0.780% (VDD) and 0.548% (VSS) at 202.08 mW, the lane 0.120%, and current density passes at 1.25 times (run records 2026-12-27-full-rate-power and 2026-12-27-release-2.1)
   * - P2
     - Skipping a bank read that repeats its last address saves 76.8% of reads on the photographic page and 0.2% on
       the random one, so a detailed page would draw about 1.6 times the workload's power and the grid would no
       longer be judged at the worst case.
     - high
     - No lever whose saving depends on the picture; the other held full-rate runs are measured the same way.
     - the page measurements in the run record
     - met: no lever in the specification depends on the picture; the near-neutral page draws 6.8% (lane) and 7.3% (top) more than the workload, and on release 2.1 its top drop is 0.839% and its worst current 54.9% of the limit (run records 2026-12-27-page-power and 2026-12-27-release-2.1)
   * - P3
     - Release 2.0's flat setup at 8.0 ns is +0.402 ns under Liberty 0.1.3 and +0.142 ns under 0.1.4; a sizing
       floor of +0.2 ns under 0.1.3 reads about -0.06 ns flat under 0.1.4.
     - high
     - Sizing for power keeps +0.2 ns as flat timing reads it under 0.1.4 (specification, section Power).
     - ``make flat-timing`` under both revisions
     - met in the specification, section Power: the sizing lever keeps +0.2 ns under Liberty 0.1.4; release 2.1 reads +0.142 ns flat there, in the lane (``make flat-timing``, run record 2026-12-27-release-2.1)
   * - P4
     - The sign-off holds the fanout limit of 8 on clock nets, and the lane's 2,060 clock sinks already need at
       least 258 leaves, so larger clusters fail the electrical check.
     - medium
     - The tree lever works on the upper tree and the leaf buffers' size, within 150 ps of clock-pin slew and 0.39 ns
       more lane insertion delay (specification, section Power).
     - the electrical check, the clock-pin slew figure, the insertion-delay table
     - met in the specification, section Power: the tree lever keeps 8 sinks a leaf; the electrical check passes at all four configurations and the top's clock-pin slew is 66 ps (run record 2026-12-27-release-2.1)
   * - P5
     - The flat 0.1.4 hold miss of -0.020 ns is at the ``cmyk_ready`` port into ``u_ink_counters/fire_a``, which the
       top with its lane views reads at +0.061 ns (0.1.3) and +0.028 ns (0.1.4); only a -0.001 ns path lies at a lane
       edge, so padding lane-boundary endpoints alone leaves the miss.
     - medium
     - The top's routed repair takes its hold targets from the flat 0.1.4 run at every top endpoint under margin,
       port inputs included (specification, section Routing grid).
     - ``make flat-timing`` under 0.1.4 with no row in tb/pending
     - met: the top's repair padded 72 endpoints to their flat 0.1.4 targets, ``fire_a`` among them; flat hold is +0.046 ns under 0.1.4 and +0.093 ns under 0.1.3, and tb/pending has no row (run record 2026-12-27-release-2.1)

Release 2.2: register-file crossings
------------------------------------

Two faults of the crossing between the register file and the pixel side were seen at the ports of ``csc_top`` in
RTL simulation at both grades. Their repair changes only the top's RTL, and release 2.2 is its new layout. C3 and
C4 came up while the repair was tested.

.. list-table:: Faults of the register file's crossings
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Two configuration writes while conversion runs, then a stop and RUN = 1: the pixel side held the first copy
       and applied it at the stop before the newer copy had been sent, so the whole next run was converted with a
       pair of values that no register held (INK_LIMIT 300 with the old tag map).
     - high
     - The pixel side takes each copy on arrival and answers at once, applies it only when stopped and empty, and
       CONFIG_PENDING stays 1 until the latest copy is applied (specification, section Configuration copies).
     - bench ``ink_limit``: 36 cases of the writes 1, 4 and 6 cycles apart, with the pipeline empty or beats
       inside at the stop and RUN = 1 at six delays; every beat must be the old or the newest configuration
     - met
   * - C2
     - A ``CTRL`` or ``STATUS`` read at the fourth ``fab_clk`` edge after a fabric reset, the first that completes
       normally, showed the synchronizers' reset values (``CTRL`` 0x0, ``STATUS`` 0x24) while a page was printing.
     - high
     - The fabric-side synchronizers of the pixel side's levels have no reset and keep sampling through a fabric
       reset (specification, section Handshakes across a reset).
     - bench ``reset_fab``: reads of ``CTRL`` and ``STATUS`` with their address phase at the fourth edge, beats
       inside
     - met
   * - C3
     - ``INK_LIMIT`` and ``TAG_MAP`` written while stopped and RUN = 1 right behind them: the run started with the
       first copy alone, since RUN = 1 was executed before the newer copy arrived.
     - medium
     - A RUN = 1 command carries the copy toggle that the values of its write will have, and the pixel side executes
       it only once it has seen that toggle (specification, section Configuration copies).
     - bench ``ink_limit``: ten cases of the writes while stopped and RUN = 1 pipelined or 1 to 3 cycles behind
     - met
   * - C4
     - A mutant that lets every command wait for a crossing copy survived, since the wait stays inside the 20-cycle
       stall limit.
     - low
     - none in the design; the test was missing
     - bench ``ink_limit``: a stop 1 to 3 cycles behind two pipelined configuration writes must stall at most 8
       cycles
     - met
