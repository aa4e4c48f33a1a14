Trial netlist placed at both levels
===================================

Both levels were taken from synthesis through detailed placement with ``make top-place`` (8 threads), flow files
at commit ab8210b and RTL at commit 2c76d4f (``CURVE_ENTRIES = 24``). Slack is at 8.695 ns with 0.25 ns of setup
uncertainty and 5% derates, with ideal clocks. Repair ran with the slow and fast corners both loaded. After
placement the flow also ran a global-route estimate, and its slack is given beside the placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - csc_lane
     - csc_top
   * - outline
     - 1,720.32 x 521.64 um
     - 2,040.96 x 3,496.50 um, notch 816.48 x 1,224.72 um
   * - placed standard cells
     - 20,817
     - 7,966 (and four lanes)
   * - utilization
     - 51.9% at the floorplan, 54.1% after repair
     - 6.7% over the rows
   * - setup WNS / TNS, slow, placement estimate
     - +0.098 / 0 ns
     - -0.317 / -0.317 ns
   * - setup WNS / TNS, slow, global-route estimate
     - -0.73 / -21.2 ns
     - -3.99 / -33.3 ns
   * - hold WNS, fast, ideal clocks
     - -0.196 ns
     - -0.598 ns
   * - global-route overflow
     - 0
     - 386
   * - scan chains
     - 3 of 647 to 648 flops, each ending in a lockup latch
     - 12 of 136 to 137 top flops, each through one lane chain

The lane meets the trial goal of -0.43 ns on the placement estimate at both levels, but the global-route estimate
shows what routing will add. The lane's worst path is the curve lookup in the black generation unit, and the top's
is the ink word select, which crosses from the control island to the east column.

Lane, worst paths after placement (``3_place_summary.rpt``)::

   slow  worst setup slack    0.098 ns, worst hold slack   -0.425 ns
   fast  worst setup slack    1.838 ns, worst hold slack   -0.196 ns
      0.098  u_interp/color_q[14]$_DFF_P_/Q -> u_black/black_low_q[8]$_DFF_P_/D
      0.140  u_interp/color_q[14]$_DFF_P_/Q -> u_black/undercolor_high_q[3]$_DFF_P_/D

Top, worst paths on the global-route estimate (``3_place_grt_paths.rpt``)::

   u_ink_counters/ink_word[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.06   12.04   -3.99 (VIOLATED)
   u_ink_counters/ink_word[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.06   11.60   -3.54 (VIOLATED)
   u_ink_counters/ink_word[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.64    8.69   -1.05 (VIOLATED)

Top, global-route congestion (``GRT-0096``)::

   Metal2          216309         38155           17.64%             0 /  2 / 56
   Metal3          393097         43691           11.11%             1 /  0 / 260
   Metal4          526681         72462           13.76%             0 /  1 / 33
   Total          1922945        176060            9.16%             5 /  3 / 386

Diagnosis. In the lane, the minimum of C, M and Y, the product m x 23 and the select of one of 24 curve entries
share rank 9, and the select fans out through six buffers, 8.76 ns of logic against 8.03 ns. In the top, the word
select runs about 2 mm from the control island to the ink counters and back through the word multiplexer in one
cycle, and the 48-bit counter adds carry their clear and saturation logic in the same cycle. The overflow lies in
the west column, which carries every vertical run between the control island and the south edge.

What follows. The curve lookup is split so that the entry index is registered at the end of rank 9, the ink
counters take a registered copy of the word select, and the counter adds are split across registered halves. The
west column's overflow is taken up in the clock-tree and routing run. Hold is not repaired before the clock tree,
and nothing in this run was routed, so no DRC figure exists yet.

Pictures: ``lane_place.png`` (lane, macros along the north edge), ``top_floorplan.png`` (outline, notch, power
straps and supply taps), ``top_place.png`` and ``top_congestion.png``.
