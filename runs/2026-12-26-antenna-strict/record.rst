Antenna diodes at the inputs of the lane and its SRAMs
======================================================

The stricter copy of the kit's antenna deck ('signoff help closing') flagged 30 gate shapes over a cumulative
ratio of 200 on the release 1.0 top (clean build of 5a728e5), four of them over the 220 that may stand. Every one
is the first gate behind a west input of a lane: a hold buffer (``sg13g2_dlygate4sd3_1``, 0.109 um2 of gate) or,
for ``bist_access``, an input buffer. The deck gives the ratio of each layer::

   gate (um)         lane pin               M1   M2    M3    M4    cumulative
   (202.76, 919.34)  u_lane1 node_bank[0]   3.9  64.5  561.0  0     629.3
   (183.56, 258.06)  u_lane0 node_bank[1]   3.9  12.9  115.4  115.3 247.4

On ``node_bank[0]`` the top's net joins lanes 0 and 1 to its driver only through a Metal4 hop of the router, so
until Metal4 the two lanes' gates carry the top's Metal2 and Metal3 and the lanes' own wire with no diffusion on
them. The route stage's repair saw 159.9 there (``check_antennas -verbose``, Metal3) because it judges a lane pin by
its gate area alone: it ignores a pin's partial metal areas, so the lane's wire behind the pin never counts. The
kit's deck passes the gate because it credits the driver to every layer. The lane alone was clean under the stricter
deck. After the lane was routed again with diodes at its own inputs only, the lane itself showed one gate at 221.8
inside bank 1's SRAM, behind ``A_ADDR[4]``: the router saw 159.8 for the lane's wire, and the SRAM's own wire adds
about 62 (the LEF declares 61.6 as ANTENNAMAXAREACAR, which the router also ignores; the stricter deck measures up
to 122 behind one SRAM pin alone: on the SRAM's GDS by itself, with the rule lowered to 50 in a copy of the deck,
nine gates lie between 54 and 122, all 39 to 58 um behind the stretch of edge that holds the address pins).

The fix puts an ``sg13g2_antennanp`` beside every lane input and every SRAM input that logic drives, before global
routing (flow/csc_lane/input_diodes.tcl): 132 and 348 diodes, placed at most 43 um from their pins with one other
cell moved. We reran the lane from global route through its views and the top from its floorplan through its ECO,
at 4 threads, and ran ``scripts/check_antenna_strict.py`` on both GDS. The run with diodes at the lane's own inputs
alone was stopped at the top's route once its lane showed the SRAM gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (5a728e5)
     - Lane inputs only
     - Lane and SRAM inputs
   * - top, gate shapes over 200 / over 220
     - 30 / 4 (629.3, 247.4)
     - stopped
     - 6 / 2 (224.4)
   * - lane alone, over 200 / over 220
     - 0 / 0
     - 2 / 2 (221.8)
     - 0 / 0
   * - lane flow, setup / hold on the routed wires (ns)
     - +0.791 / +0.039
     - +0.799 / +0.046
     - +0.792 / +0.047
   * - top flow, setup / hold after the ECO (ns)
     - +0.585 / +0.069 (on the ECO's new wires)
     - stopped
     - +0.199 / -0.072 (on the ECO's new wires)
   * - diodes, lane / top
     - 1 / 370
     - 132 and the repair's, not counted / stopped
     - 488 / 48
   * - lane standard-cell area
     - 347,697 um2
     - not read
     - 350,464 um2

The lane and SRAM diodes leave the lane alone clean and take the top from 30 gate shapes over 200 to 6. The
route stage's repair put 5 diodes into the top at global route (145 in the release build), and the ECO needed no
round of antenna repair (four before). What is left is one gate over 220 and two within it, all hold buffers right
at a lane's west pin::

   gate (um)         lane pin                M1   M2    M3     cumulative
   (166.76, 2178.30) u_lane3 curve_index[2]  3.9  20.8  199.8  224.4
   (163.88, 1259.54) u_lane2 curve_index[1]  3.9  18.5  193.2  215.5
   (163.88, 1068.94) u_lane1 curve_index[1]  3.9  18.5  193.2  215.5

Near those pins every site was taken, so legalization put their diodes 16 to 21 um south, and the lane's router
joined them through Metal4, so until Metal4 the gate again carries the top's Metal3 with no diffusion. In this lane
22 of the 132 lane-input nets and 133 of the 348 SRAM-input nets use Metal4 or above somewhere, so the diode's reach
is up to the router. The next step is to place each diode against the pin's first gate and to check on the routed
lane that every diode joins its pin on Metal3 or below.

The top run did not pass its ECO stage: after routing, one fast-corner hold path missed by 0.072 ns
(``u_lane3/bist_fail[3]`` to ``u_control/u_mbist/fail[15]``, capture clock 1.930 ns against the lane's 0.589 ns
plus its 1.121 ns clock-to-output), which global route had estimated at +0.100 ns or better. The lane's views
moved by 4 ps on that arc, so this is a difference of the rerun's clock tree and routing rather than of the
lane's pin loads. The top's fill, final report and GDS were made from the ECO's database with the ORFS targets
directly, for the antenna measurement only. No sign-off run was made on either level, and the lane's SRAM input
slew was judged only by the ECO's own check on extracted wires (no misses).

Runs (4 threads): lane grt 2.3 min, route 15.8, eco 0.3, final 1.2, views 0.3; top floorplan to grt 5.0 min,
route 18.0, eco 2.6 (failed as above). The stricter deck took 12 minutes on the top and 4 to 6 on the lane.

Diodes beside the lanes' inputs at the top
------------------------------------------

A third attempt kept the lane and SRAM diodes and added a diode of the top's own 6 um outside the lane's edge
beside every lane input, before the top's global routing (flow/csc_top/lane_input_diodes.tcl, 524 diodes), where
the top's wire joins it at the pin below any hop. The same top was rerun from global route on the same lanes at 6
threads, and the stricter deck on its final GDS gave::

   csc_top: 4 gate shapes over a rule, 0 failing, 4 between 200 and 220
   antenna ratios: 0 gate shapes failing, 4 within 220: PASS

The four shapes (201.2) are two gates of one top cell in the east column at x = 1926.9 um. The ECO of that run
found the same kind of hold miss on a lane output as above, which the sign-off's slack check confirmed (-0.032 ns,
``u_lane3/bist_fail[3]`` to ``u_control/u_mbist/fail[15]``). The ECO now puts a delay cell at each register
endpoint under 0.03 ns of hold that keeps 0.5 ns of setup. Rerun on the same routed database, it padded that
register and two output-stage entries, and ``signoff run --only slack`` then gave setup +0.446 ns and hold
+0.037 ns. This top is a development build, and the release build has its own record.
