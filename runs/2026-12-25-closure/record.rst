Closure: lanes at 52%, scan-link hold margin, antenna values in the abstracts
===========================================================================

Both levels were rebuilt from an empty build folder on a clean checkout of commit 5a728e5 (RTL 07ce90e, 8
threads) by one ``make signoff``: the lane to GDS and its views, the lane's sign-off, the top on those views to
GDS, the top's sign-off and then the project's own checks. Three earlier builds of the same work decided the
fixes below and are described in their own sections. The figures of this record come from the clean build
unless a section says otherwise.

The sign-off command's verdicts on the clean build::

   SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL csc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
           fail cell_area_um2: 2.2547e+05, recorded as 2.3336e+05 (within 4.67e+03)
           fail setup_slack_ns: 0.6424, recorded as -0.16451 (within 0.174)

The top's record held the figures of the first build of this outline, whose setup failed. ``signoff run --record``
on the same build, with its own output folder, passed and wrote the figures into runs/signoff.csv::

   SIGNOFF PASS csc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff`` stops its own checks that need the top's sign-off when that fails, so flat timing, the top timed
with the lanes' views, current density, the four-state check on the final netlists and the views check were run
by ``make -k -o signoff-top ...`` on the same build and sign-off outputs afterwards. The scan definition and shift
simulation, TM2.bR and the floorplan check on the final databases ran inside ``make signoff``.

.. list-table:: Sign-off figures of the clean build
   :header-rows: 1

   * - Figure
     - csc_lane
     - csc_top
   * - setup WNS, slow corner (func, capture, mbist)
     - +0.859 ns
     - +0.642 ns
   * - hold WNS, fast corner, all four modes
     - +0.049 ns
     - +0.069 ns
   * - clock-pin slew at the typical corner
     - 49 ps
     - 139 ps
   * - port skew
     - 0.374 ns
     - 0.228 ns
   * - IR drop at workload power
     - 0.087%
     - 0.726%
   * - workload power
     - 15.69 mW
     - 82.42 mW with the lanes
   * - die area (goal)
     - 910,393 um2 (903,800 to 917,000)
     - 7,228,795 um2 (7,182,000 to 7,283,000)
   * - cell area
     - 347,697 um2
     - 225,468 um2
   * - DRC, LVS
     - 0, pass
     - 0, pass

Before, at the final pass of flow 5b93996: lane setup +0.619 ns and hold +0.038 ns, top +0.614 ns and
+0.018 ns, the lane 521.64 um high at 53.1% and the die 2,040.96 x 3,496.50 um.

What changed
------------

* The lane is 529.20 um high (86 rows), so that its standard cells fill 51.8% of the rows below the macro row at
  the floorplan (52% within half a row, which the floorplan check now requires). The die is 2,040.96 x 3,541.86 um.
* Flat timing reads the standard cells' Liberty that the flow and the sign-off read (see below).
* Every scan link keeps 50 ps of hold slack beyond the uncertainty at the fast corner: the tree's step pads
  links under 130 ps on placement estimates, and the ECO pads links under 70 ps on the extracted wires.
* The abstracts carry each pin's gate and diffusion areas, so the top no longer puts a diode at every lane
  input and at every gate that a lane output drives.
* The top's repair keeps 0.3 ns of setup and 30% of the capacitance limit, and the ECO repairs antennas in
  rounds after it routes nets again.
* The south VSS taps reach the die's edge through gaps in the VDD bus, the south VDD taps reach it on short
  feeds, and the top's abstract leaves the notch free.
* The hand-off views gain a netlist with the antenna diodes, SDC written per mode and corner, and the scan
  chain definition, and ``make views-check`` reads them back.

Flat timing against the top's sign-off
--------------------------------------

At the final pass (flow 5b93996) flat timing missed hold by 20 ps at the fast corner on five scan links of the
input stage, which the top's sign-off timed at +0.018 ns. The same path from both reports, shift mode, fast
corner (launch and capture clock pins, then the slack)::

   top sign-off   1.3916 ^ u_input_stage/skid_data[72]$_DFF_PN0_/CLK
                  1.5824 ^ u_input_stage/head_data[75]$_DFF_PN0_/CLK      0.0179 slack (MET)
   flat timing    1.37   ^ u_input_stage/skid_data[72]$_DFF_PN0_/CLK
                  1.60   ^ u_input_stage/head_data[75]$_DFF_PN0_/CLK     -0.02   slack (VIOLATED)

The path lies wholly in the top's tree. The lanes' netlists were not the cause: the top alone, with the lanes'
Liberty views, read -0.0205 ns too once it was given the same cell library as flat timing. The cause was the
library. Flat timing read the kit's own copy of the standard cells (revision 0.1.4), whose pin capacitances
have ranges, and the flow and the sign-off read the flow platform's copy (revision 0.1.3), which gives one value.
With the early capacitance of each range the early clock arrivals came earlier and the late ones later. With the
platform's copy flat timing gives +0.018 ns on this path, as the sign-off does. Flat timing now reads the copy that
the sign-off reads, and FLAT_CELL_LIBRARY names another one for a comparison. Both copies are IHP SG13G2's; the
difference between them is listed under what is open.

Port paths differ between the two analyses by design. A port's budget counts from the level's mean clock arrival,
and read flat that mean takes in the lanes' registers, so the reference pin moves. On this build the first link
of chain 4, from ``scan_in[4]`` to ``u_input_stage/skid_data[92]``, read 0.045 ns flat against more than 0.1 ns in
the top's own view. Flat timing therefore lists the links that start at a port apart, and the same script run with
the lanes' Liberty views (``make scan-link-timing``) holds every link to the margin as the top's sign-off reads it.

Flat timing of the clean build (``scripts/flat_timing.sh``, sign-off netlists and parasitics of both levels)::

   mode     corner setup_wns   setup_tns  hold_wns    hold_tns cross_set cross_hld  scan_hld  result
   func     slow      0.800       0.000     0.162       0.000     0.883     0.222     0.162  PASS
   func     fast      2.733       0.000     0.066       0.000     2.733     0.066     0.069  PASS
   shift    slow     16.081       0.000     0.162       0.000    16.536     0.222     0.162  PASS
   shift    fast     18.068       0.000     0.066       0.000    18.385     0.066     0.069  PASS

Capture and mbist give the func figures. With the lanes' Liberty views (``make scan-link-timing``) every mode
passes too, setup +0.648 ns and hold +0.069 ns, scan links at least 0.069 ns. The self-test's four damaged cases
(a missing SPEF, an unknown cell, a SPEF of one net, a 1 ns scan-link margin) each failed for their own reason.

Scan-link hold
--------------

The links are the scan flip-flops' SCD pins, the lockup latches' D pins and, at the top, the lanes' ``scan_in``
pins. Hold slack at the fast corner, before (final pass, the top timed with the lanes' Liberty views as its
sign-off reads it, and the lane's sign-off netlist) and after (this build):

.. list-table:: Scan-link hold slack at the fast corner, links per bin
   :header-rows: 1

   * - Slack (ns)
     - top, before
     - lane, before
     - top, after
     - flat, after (both levels)
   * - under 0
     - 0
     - 0
     - 0
     - 0
   * - 0 to 0.025
     - 1
     - 0
     - 0
     - 0
   * - 0.025 to 0.050
     - 3
     - 0
     - 0
     - 0
   * - 0.050 to 0.075
     - 3
     - 2
     - 5
     - 5
   * - 0.075 to 0.100
     - 12
     - 11
     - 23
     - 51
   * - 0.100 to 0.150
     - 214
     - 212
     - 52
     - 792
   * - 0.150 to 0.200
     - 710
     - 1,053
     - 748
     - 4,685
   * - 0.200 and over
     - 744
     - 807
     - 859
     - 4,482
   * - links
     - 1,687
     - 2,085
     - 1,687
     - 10,015

The worst link after is ``u_ink_counters/count[86]`` SCD at 0.069 ns in both views. Before, the worst was
``u_input_stage/head_data[75]`` SCD at 0.018 ns.

The tree's step padded 132 links in the lane and 189 at the top with ``sg13g2_dlygate4sd1_1``. On the extracted
wires the lane's ECO found no link under 70 ps, and the top's found seven (the worst was
``u_pix_reset_sync/stage[0]`` SCD at 0.014 ns, whose placement estimate had been over 130 ps) and padded them.

Antennas at the lanes' edges
----------------------------

The lane's abstract now gives 132 pins a gate area and 51 a diffusion area. At the final pass the top carried
1,139 antenna diodes, 1,057 of them the blanket ones at the lanes' edges. The top of the clean build carries 370, all placed by the antenna repair of the route stage and the ECO.

The sign-off's antenna check now judges these nets. The build of 4b3323e failed it on two nets into the lanes
(``node_data[21]`` at ``u_lane3`` on Metal4, ratio 303.59, and the net into ``u_lane0/ink_limit[0]``, 593.21,
against 200): its ECO had routed 245 nets again and run one round of antenna repair. A second round on that
database inserted 5 diodes and left no net over the rule, and the ECO now repairs in rounds as the route stage
does.

The stricter copy of the kit's antenna deck ('signoff help closing') was run on the top GDS of 4b3323e, 10 minutes.
It flagged 36 gate shapes over a cumulative ratio of 200, 10 of them over the 220 that may stand. On the GDS of the
clean build (8.5 minutes) it flags 30 gate shapes, four of them over 220 in two pairs, with ratios of 629 and 247, in
the top's west column (x = 202.7, y = 919 um and x = 183.5, y = 258 um). The sign-off's antenna check passes on both.
These are not repaired yet.

Clean-ups checked by a rebuild
------------------------------

The lockup-latch and scan-port code that both levels' chain scripts share, the report preambles of flow/common, the
buffer walk of the floorplan check and the corner capacitance scales (one file, flow/common/corner_scales, that
stage.py and both Tcl readers take) were changed on the outline of flow 5b93996 first. A rebuild of both levels from
an empty build folder at 8 threads (29.4 minutes) gave final databases byte-identical to 5b93996's (sha1 69cdcbd5 of
the lane, d311b929 of the top), and the floorplan check gave the same output, before the outline changed.

Earlier builds of this work
---------------------------

* 0183484 to 488d04c (build folder build-dev): the lane gave SIGNOFF PASS (29 checks, recorded). The top failed
  setup by 0.165 ns in func, capture and mbist, from ``cmyk_ready`` to ``u_ink_counters/beat_sum_q[17]``. Hold
  repair after global routing had left that path +0.04 ns, and the path carried four hold delay cells that its
  fan-out to late registers needed. The flow's two-corner sessions take one port reference pin for both corners,
  66 ps early at the slow corner against the sign-off's (3.777 ns against 3.843 ns), and time global-route wires.
  The top's repair now keeps 0.3 ns of setup. On this build, the ECO's own setup repair sized two cells up and
  took its view from -0.203 to +0.244 ns, but the reroute that followed gave one long net into the lanes 46 more
  diodes (49 in all) and the ECO's stop rule held (23 electrical misses after, none before).
* d9cb449: the top's global route reached +0.093 ns of setup. The ECO found one capacitance miss (310 fF against
  300 fF), and the repair of it, with the reroute, left three, so the stop rule held again. The top's repair
  now keeps 30% of the capacitance limit, and scan links are padded before routing, so that the ECO has as
  little as possible to route.
* 4b3323e (build folder build-release): the lane gave SIGNOFF PASS with every figure as recorded. The top met
  setup (+0.643 ns) and failed only the antenna check, on the two nets above, and its record, whose figures were
  those of the first build.

Own checks
----------

All on the clean build: scan definition and shift simulation (12 chains of 832 to 833 flops, every element holds
the bit of its stage and edge; self-test caught), flat timing and the top with the lanes' views (above), TM2.bR (0
violations on 87 TopMetal2 polygons, 79 wider than 5 um; self-test caught), current density at 1.25 times workload
power (no segment or via over 70% of the limit at either level, none unread; self-test caught), the four-state check
on both final netlists (pass), the floorplan check on the final databases (0 failures, lanes inside the L, channels of
30.2 um), and the views check. The views check first failed its setup comparison (up to 101 ps in shift at the slow
corner, hold exact): the hand-off SDC leaves the ports undriven, while the sign-off models each input with
``sg13g2_buf_4``. With the sign-off's drivers read into the comparison (commits d499825 and 0a0b498, scripts only),
it passes 47 of 47 items, setup within 3.6 ps and hold exactly, and its self-test catches 10 of 10 damaged inputs.

Not run or not met
------------------

* The two gates over 220 in the stricter antenna deck, above.
* The kit's later Liberty revision (0.1.4) was used only to find the flat-timing difference; no figure here rests
  on it.
* Leaving scan test has no simulation.
* The ECO's reroute of the nets that the router cannot read back stays; here it took four rounds of antenna repair.

Pictures: ``top_routed.png`` and ``lane_routed.png`` (the flow's final images of the clean build, reduced).
