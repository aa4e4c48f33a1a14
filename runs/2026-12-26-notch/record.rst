Notch clearance: nothing of the top within 2.88 um of the notch
================================================================

In the release 1.0 build the top's rows ended exactly at the notch's west edge and the lower leg's top row ran
under it, so the cells there drew wells, implants, rails and contacts past the L. The routing blockage stopped at
the notch's edges too, and prBoundary covered the whole bounding box. The notch check (``scripts/check_notch.py``),
run on the release 1.0 GDS (build of 5a728e5), finds shapes on 12 layers within the clearance::

   NWell.drawing 31/0: 165 pieces, deepest (1221.6,2916.13;1224.72,2920.19) um, 3.120 um past the clearance line, 0.240 um into the notch
   Metal1.drawing 8/0: 344 pieces, deepest (1221.6,2301.8;2038.08,2302.24) um, 3.100 um past the clearance line, 0.220 um into the notch
   pSD.drawing 14/0: 492 pieces, deepest (1221.6,2301.84;2038.15,2302.2) um, 3.060 um past the clearance line, 0.180 um into the notch
   Activ.drawing 1/0: 1213 pieces, deepest (1221.6,2301.87;2038.08,2302.17) um, 3.030 um past the clearance line, 0.150 um into the notch
   ...
   Metal3.drawing 30/0: 6 pieces, deepest (1221.6,2301.5;1890.385,2301.7) um, 2.560 um past the clearance line, -0.320 um into the notch
   check_notch: FAIL, 12 layers within 2.88 um of the notch; worst NWell.drawing 31/0 at (1221.6,2916.13;1224.72,2920.19) um, 3.120 um past the clearance line (0.240 um into the notch)

The fix (commits f8c098d, d712e30) ends the rows a site short of the notch grown by the clearance, blocks routing
and cut layers over the grown notch, cuts the grid back to it and draws prBoundary as the L. The top was rebuilt
from its floorplan on the release 1.0 synthesis and lanes, at 4 threads (``flow/stage.py top STAGE --force --set
NUM_CORES=4``, floorplan to ECO). The ECO stage stopped on its own end check (below), so the final stage was run
on the database that the ECO had written, and the views stage after it.

.. list-table:: Release 1.0 top against the rebuild with the clearance
   :header-rows: 1

   * - Figure
     - Release 1.0 (5a728e5)
     - Rebuild with the clearance
   * - ``check_notch.py`` on the final GDS
     - FAIL, 12 layers, NWell 0.240 um into the notch
     - PASS, no shape within 2.88 um, prBoundary the L
   * - nearest shape to the notch
     - inside it
     - NWell, 3.12 um from the west edge and 3.39 um from the south edge
   * - sign-off drc, lvs, routing, grid, placement, macros
     - pass (release run)
     - pass (``signoff run --only drc,lvs,routing,grid,placement,macros``)
   * - sign-off setup and hold WNS (``--only slack``)
     - +0.642 ns, +0.069 ns
     - +0.036 ns, +0.011 ns
   * - cell area (sign-off)
     - 225,468 um2
     - 237,340 um2

The self-test of the check passes on both GDS files: a Metal2 wire in the clearance, an NWell in a sub-cell in the
notch, an Activ shape under the notch and a full-box prBoundary are found, and a Metal2 shape ending on the
clearance line is not. The release 1.0 top with only its prBoundary redrawn as the L passes the sign-off's drc and
lvs as well, and the floorplan check and TM2.bR (0 violations on 87 polygons) pass on the rebuild.

Timing is worse on the rebuild. After global routing the setup WNS before repair was -0.538 ns against -0.077 ns,
and hold repair needed 185 buffers against 120 (hold -0.903 ns before repair on a scan-enable pin of
``u_pix_control``). The release flow, rebuilt the same way at 4 threads, repeats the release's figures exactly, and
the release flow with only the new rows repeats the rebuild's, so the loss comes from the new rows changing global
placement and not from the routing blockage. The ECO then found setup -0.072 ns on ``u_ink_counters/beat_sum_q``,
repaired it to +0.036 ns, and stopped on hold -0.135 ns at the ``cmyk_data`` output ports in its two-corner
session. A session of each corner alone gives +0.05 ns (fast) on those ports and +0.01 ns at the worst pin, and the
sign-off's slack check passes.

Not run: the whole ``make signoff`` and the other own checks on the rebuild, and the views check.
