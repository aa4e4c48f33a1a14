Top routing: from an unclosed global route to GDS
=================================================

The top was run from placement through the clock tree and global route ten times on the routed lane's views
(flow commits 9c844fa to d21fb0b, RTL 7b8c5f7 and then 07ce90e), on 8 threads. No run reached detailed routing, so
the top has no GDS and no sign-off run. The runs that decided something:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - T1
     - fences over both columns
     - placement diverged (GPL-0305): the placer counted the 993,357 um2 notch as fixed area inside each fence
   * - T2
     - soft blockages over the channels, RTL 7b8c5f7
     - placement overflow 386 to 0, global-route estimate WNS -3.99 to -0.22 ns
   * - T6
     - RTL 07ce90e (ink word select registered in the ink counters)
     - placement overflow 1,718, estimate WNS -2.01 ns: the ink counters split between the east column and the
       control island
   * - T7
     - ink-counter cells moved east after global placement
     - placement overflow 90; after the tree setup -0.385 ns (counter carries), hold +0.100 ns, TNS -2.71 ns
   * - T8
     - global route on T7
     - failed, 120 overflows at the east column's north end
   * - T9, T10
     - moved cells spread
     - 9,423 and 3,547 overflows, stopped

Clock arrival at the top's registers after the tree (T7, ``4_cts_summary.rpt``)::

   pix_clk  slow   3.672  3.992  4.373   1497
   fab_clk  slow   2.132  2.152  2.226    178
   tck      slow   2.060  2.076  2.139     87

Global route of T8 (``GRT-0096``) and where its overflow lies::

   Metal2          346076         82511           23.84%             0 /  2 / 31
   Metal3          393097         66368           16.88%             2 /  0 / 44
   Total          2018552        264181           13.09%             7 /  3 / 120
   Horizontal x 1800-1900 y 2200-2300 um: 56
   Vertical   x 1800-1900 y 2200-2300 um: 30

Diagnosis. Once the ink word select was registered inside the ink counters (to cut the 2 mm path from the control
island), the timing-driven placer had no reason to keep the snapshot registers and the word multiplexer beside the
counters, and pulled them toward the control island along the 32-bit ink word. Moving them back after placement
piled them at the column's north end, under the notch, where the column's verticals already run. The counters
need one home: either a region that keeps them in the east column, which the placer accepts with the notch, or
cells spread over the column's whole height.

Picture: ``top_place_run8.png`` (T8's placement, with the piled cells at the east column's north end).

The routed run (T11)
--------------------

The cause above was taken up at its root (flow commits ecfe996 to fd31ddf, RTL unchanged at 07ce90e, lane views
from flow 95b18fe). A first fence over the east column had made the global placer diverge (GPL-0305) because the
placer counts every placement blockage, wherever it lies, into each fence's fixed area: 1,305,492 um2 of notch and
channel blockages against the fence's 332,920 um2. The notch now has no rows and no placement blockage (its routing
obstructions stay on every layer), one region keeps the output stage and the ink counters in the east column below
the notch, the port buffers are moved beside their pins after global placement, and the few cells that global
placement leaves in the notch are moved out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Overflow
     - Setup WNS / TNS, slow
     - Hold WNS, fast
     - DRC
   * - placement (global-route estimate)
     - 0 (wire 1.29 m, was 2.16 m)
     - -0.01 / -0.01 ns
     -
     -
   * - clock tree
     -
     - -0.152 / -0.420 ns
     - +0.100 ns
     -
   * - global route
     - 0
     - -0.34 / -0.429 ns
     - -0.095 ns
     -
   * - detailed route, fill, GDS
     -
     -
     -
     - 0, no antenna violation
   * - routed, func, capture, mbist (flow's own timing per mode)
     -
     - +0.085 / 0 ns
     - +0.053 ns
     -
   * - routed, shift
     -
     - +15.9 ns
     - -1.097 ns (TNS -73.5), slow corner -2.222 ns
     -

From ``6_timing_shift_fast.rpt`` and ``6_timing_func_slow.rpt``::

   fast  shift   hold  worst slack   -1.097 ns, TNS   -73.543 ns
   slow  func    setup worst slack    0.085 ns, TNS     0.000 ns
   slow  func    hold  worst slack    0.105 ns, TNS     0.000 ns

Open after this run. Shift-mode hold fails on fab_clk to pix_clk crossings (worst ``u_regfile/command_data[29]`` to
``u_pix_control/node_data[29]``), where the two clocks share the shift waveform and the paths are timed as
ordinary ones, and the flow repaired hold in its own mode only. The link from ``scan_in[9]`` runs about 2.3 mm from
one buffer. The flow's final report lists three fanout and two capacitance violations. The sign-off command had not
yet been run on this layout when this record was written.

Picture: ``top_routed.png`` (the routed top; the grey area is the control island's rows in the upper leg, and the
notch at the northeast is empty).
