Lenhamor-CSC integration notes
==============================

Lenhamor-CSC is handed to the chip as one hard block, ``csc_top``, with its four lanes (``csc_lane``, placed as
``u_lane0`` to ``u_lane3``) already inside. The chip places it, feeds it three clocks, three resets and one supply,
and wires its pixel streams, its AHB-Lite slave, its TAP and its scan ports. The ports and registers are specified
in the interface document, and the design behind them in the specification. These notes give what the chip team
needs beyond that.

The outline, pins, supply taps and views described here are those of the 529.20 um lane outline. Positions were read
from the abstracts and the final databases of its build, and later builds of this outline change only its timing
repair. Each figure names the release it comes from. The README gives the state of every target and what is still open.

Views
-----

``make views`` builds both levels and copies their views into ``build/views/csc_lane/`` and
``build/views/csc_top/``. It runs ``make lane-handoff`` and ``make top-handoff`` first, and either can be run alone.
Both rebuild only the flow stages whose inputs have changed. These are the views of release 2.2.

Release 2.2 is release 2.1's product with two faults of the register file's crossings repaired. The chip may run
``pix_clk`` at 8.0 ns (125 MHz) or at 8.695 ns (115 MHz) on the same layout and views, and takes the SDC of its
grade. The ports, the pin placement of both levels, the outlines, the supply taps, the port budgets, the latency of
17 cycles, the 12 scan chains, the test modes, the MBIST and the TAP instruction list stay as they were in release
2.1. The lane's layout is release 2.1's own, rebuilt from the same RTL with every sign-off figure equal, so only the
top's views change.

.. list-table:: What release 2.2 changes for the chip against release 2.1
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 2.1
   * - register behaviour
     - a configuration copy is taken by the pixel side on arrival, a ``CTRL`` write with RUN = 1 waits for the
       latest copy, and ``CTRL`` and ``STATUS`` reads show the pixel side's state from the first transfer that
       completes after a fabric reset (interface document, sections INK_LIMIT and TAG_MAP, STATUS and Where requests
       meet). Software that writes the configuration and then RUN needs no change, and a driver that waits for
       CONFIG_PENDING = 0 works as before
   * - top layout, netlist, SPEF, abstract
     - new placement and routing of the top's repaired RTL on release 2.1's floorplan and grid
   * - timing models and SDC
     - the top's written again from its new layout; the lane's are release 2.1's. The top's clock insertion delay
       at the slow corner is 3.26 ns (3.35 ns in release 2.1) and its port skew 0.207 ns (0.380 ns)
   * - power
     - block 203.15 mW at 125 MHz and 187.05 mW at 115 MHz (202.08 and 186.06 mW in release 2.1); the lane's are
       unchanged (section Supply)
   * - scan chain definitions
     - the top's segments hold the new registers, so the chains are longer (section Scan test)

Each table below names the release its figures come from, and release 2.0's own figures are in its run record
(2026-12-26-release-2.0). Release 1.3's views were built by its own commit, e28280f, and release 1.2's by 4e98dee.

.. list-table:: Hand-off views of each level (LEVEL is csc_lane or csc_top)
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File in build/views/LEVEL/
     - Made by
   * - layout
     - ``6_final.gds``
     - the flow's final stage, after fill
   * - abstract
     - ``LEVEL.lef``
     - the views stage (``make lane-views``, ``make top-views``), from the routed database, with antenna values on
       the signal pins and the top's obstructions cut back to the L
   * - timing model, all modes in one
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the views stage, with the scan controls left free so that the arcs of all four modes are present. The top
       is built on the lane's models of this kind.
   * - timing model by mode
     - ``LEVEL_MODE_CORNER.lib`` for MODE func, shift, capture, mbist and CORNER slow, typ, fast
     - the hand-off stage (``make lane-handoff``, ``make top-handoff``), one session a mode and corner
   * - constraints by grade and mode
     - ``LEVEL_GRADE_MODE_CORNER.sdc`` for GRADE g125 (8.0 ns) and g115 (8.695 ns) and the same modes and
       corners (``csc_top_g115_shift_fast.sdc``, for example)
     - the hand-off stage for g125 and ``make views`` for g115 (``make views-sdc``), in a session of its own for
       each mode and corner, with the port drivers in place
   * - netlist
     - ``LEVEL.v``
     - the routed netlist, with its antenna diodes and without fill cells. The top's netlist instantiates the
       lanes as ``csc_lane``.
   * - parasitics
     - ``6_final_slow.spef``, ``6_final_typ.spef``, ``6_final_fast.spef``
     - the final stage's extraction, with the capacitance scaled by 1.12 (slow), 1.0 and 0.88 (fast), since the
       kit's extraction rules are nominal only
   * - scan chain definition
     - ``build/views/LEVEL.scan_chains``
     - ``make views``, which runs scripts/scan/write_chains.py on the final databases of both levels. Each file
       names its databases in its first line.
   * - TAP instruction list
     -
     - the interface document, section TAP

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAM's -55 C view).
The timing models are written without the driving cell of the block's own constraints, which would otherwise be
counted into every arc. The hand-off stage therefore writes each SDC in a session of its own
(flow/common/handoff_sdc.tcl), right after the timing view of the same mode and corner. Each session reads the
routed database with the Liberty and SPEF of its corner, as the views sessions do, and then the constraints of its
mode with the driving cell (``sg13g2_buf_4`` on every input) and the 10 fF output loads in place, as the sign-off
reads them. The port delays refer to the clock pin of the register nearest the clock's mean arrival
(``-reference_pin``). That register depends on the slew at the clock port, so it must be chosen with the driver in
place. An SDC written beside the timing model, with the clock ports undriven, put
the top's shift setup 23 ps below the sign-off's at the slow corner of the release 1.3 build.
The hand-off SDC is plain SDC and needs none of the project's Tcl, and it is read with the level's own netlist.
Every timing model, too, is written in a session that loads the Liberty of its own corner alone, because with
several corners loaded the fast model takes the slow corner's delays. In release 1.3's lane models, for example,
the clock-to-output of ``out_valid`` at the smallest load reads 2.58 ns slow, 1.64 ns typical and 1.13 ns fast.

Both speed grades are signed off on one layout, which is built at the 125 MHz grade's 8.0 ns, so the layout,
abstract, timing models, netlist and parasitics serve both grades and only the SDC is written for each. The
hand-off stage writes the g125 files with the flow's constraints. ``make views`` copies them and then runs the
same script once more for every level, mode and corner with the level's g115 constraints
(constraints/csc_LEVEL_g115.sdc) in place of the flow's, which reruns no stage of the flow. The two grades'
files differ only in the pixel clock's period and the budgets taken from it (half the period on the scan ports,
for example). In shift, where ``pix_clk`` runs at the tester's 40 ns, they are the same. Release 1.3 was built at
8.695 ns, and its SDCs, named without a grade, were those of the 115 MHz grade. The chip should therefore take
each file by its grade and not by the name of an earlier release. Run on release 1.3's routed levels, the 24 g115
files came out byte for byte equal to release 1.3's own hand-off SDCs.

Every signal pin of both abstracts carries the ANTENNAGATEAREA and ANTENNADIFFAREA of the cell pins on its net
inside the level, summed from the routed database. Inputs carry a gate area and outputs a diffusion area. Every
lane input also carries the diffusion area of its own antenna diode, which sits beside the pin inside the lane
(specification, section Lane floorplan), so the lane's gates are protected whatever the chip routes to them. The
three top inputs that drive nothing inside (``ahb_trans[0]``, ``ahb_wdata[30]`` and ``ahb_wdata[31]``) carry none.
The lane's abstract has 132 gate and 182 diffusion values, and the top's has 201 and 220. The chip's antenna repair and check should read them for every net that crosses the
block's edge. The top is repaired on the lane's values, and it also puts a diode of its own just outside the lane's
edge beside every lane input, so that the top's wire into a lane pin meets a diode below any hop to a higher metal,
and one beside every top gate that a lane output drives, since the lane's driver may join its output pin only on
Metal5 (specification, section Spare cells).

The scan chain definition lists each chain from ``scan_in[c]`` to ``scan_out[c]`` in shift order. Every element
appears with its cell, the clock port behind it and the edge it acts on, lockup latches included. The file also
gives the values of ``scan_en`` and ``scan_mode`` for shift, the ports held through shift and capture, and the
shift clocks. The top's file names each lane chain that a chain passes through and lists that lane chain at the end.

``make views-check`` reads the views back as the level above reads them (scripts/views/check_views.py). It compares
each GDS with its LEF and every Liberty view with the LEF's pins and its corner, and checks each SPEF's names
against the netlist. Every SDC of both grades must be there, with ``pix_clk`` at its grade's period outside
shift and at the same period in both grades in shift. It then times the top from its views in every mode at the
slow and fast corners, with the g125 SDCs against the sign-off run csc_top_g125 and with the g115 SDCs against
the run csc_top (``check_views.py --grade g115``), and allows 5 ps against the sign-off's figures. Its self-test
runs once, on the g125 files. The shift simulation (``make scan-sim``) reads the top's
scan chain definition. Neither check has a recorded run on the 529.20 um build.

Outline and pins
----------------

The block is an L. The print-engine video interface owns the northeast corner, 0.4 of the width and 0.35 of the
height. The die is the L's bounding box. The lane is 529.20 um high at the specified 52% utilization with the
sizes of RTL 07ce90e (specification, section Sizes), and the sizes below are those of the build.

.. list-table:: Outline as built (um)
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Size and position
   * - lane
     - 1,720.32 x 529.20
   * - lanes in the top
     - ``u_lane0`` to ``u_lane3`` at x = 160.32 and y = 60.48, 619.92, 1,179.36, 1,738.80, with 1 and 3 mirrored
       and channels of 30.24 between them
   * - die bounding box
     - 2,040.96 x 3,541.86
   * - lower leg
     - 2,040.96 x 2,302.02
   * - upper leg
     - 1,224.48 x 1,239.84
   * - notch
     - 816.48 x 1,239.84, from x = 1,224.48 and y = 2,302.02

The signal pins are 0.72 x 0.20 um on Metal3 on the west and east edges and 0.20 x 0.72 um on Metal2 on the south
edge, all on routing tracks at the die boundary. Pixel p's pins face lane p and lie between 20 um above the lane's
south edge and 20 um below its north edge. The middle pins sit at the middle of the channel between lanes 1 and 2
(y = 1,164.24 um). The south pins are spread from 10 um to 150 um from the west edge, in the order listed, with the
bits of the AHB-Lite buses interleaved by bit number.

.. list-table:: Pin centres in the top's abstract of the 529.20 um build (um)
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Edge, layer
     - Position
   * - ``rgb_data`` of pixel 0, 1, 2, 3
     - west, Metal3
     - y = 88.20 to 561.96, 647.64 to 1,121.40, 1,207.08 to 1,680.84, 1,766.52 to 2,240.28
   * - ``pix_rst_n``, ``rgb_valid``, ``pix_clk``, ``rgb_ready``
     - west, Metal3
     - y = 1,158.36, 1,162.14, 1,166.34, 1,170.12
   * - ``cmyk_data`` of pixel 0, 1, 2, 3
     - east, Metal3
     - y = 86.10 to 564.06, 645.54 to 1,123.50, 1,204.98 to 1,682.94, 1,764.42 to 2,242.38
   * - ``cmyk_valid``, ``cmyk_ready``
     - east, Metal3
     - y = 1,162.14, 1,166.34
   * - ``fab_clk``, ``fab_rst_n``, ``ahb_*``
     - south, Metal2
     - x = 10.56, 11.52, then 12.96 to 112.32
   * - ``tck``, ``trst_n``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``, ``tap_tms``
     - south, Metal2
     - x = 113.28, 114.72, 115.68, 117.12, 118.08, 119.52
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, Metal2
     - x = 120.48, 121.44, then 122.88 to 135.84 and 136.80 to 149.76
   * - ``VDD``, ``VSS``
     - west and south, TopMetal2
     - section Supply

The block routes up to TopMetal2. Its lanes use Metal1 to Metal5 and TopMetal1, and the SRAM macros block Metal1
to Metal4 over their area. The abstract's SIZE is the bounding box, and its OVERLAP layer gives the L as one
polygon. The obstructions cover the L on every layer from Metal1 to TopMetal2, as one rectangle for the lower leg
and one for the upper leg, and leave the notch free. The chip routes nothing over the L. In the GDS the boundary
layer (prBoundary, 189/4) of ``csc_top`` is the L.

Nothing of the block lies within 2.88 um of the notch's two edges, on any layer (specification, section Outline).
The notch check passes on the release 1.1 GDS. On a development build of the top with the same clearance (run
record 2026-12-26-notch) the nearest shapes were the NWell of the standard cells beside the notch, 3.12 um from its
west edge and 3.39 um from its south edge.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and the macros' array supply is joined to ``VDD`` inside. Each rail
enters through six taps on TopMetal2, each 20 um long, three on the west edge and three on the south edge. The west
taps are the ends of the straps nearest a sixth, a half and five sixths of the lower leg's height (20 um straps, and
for ``VDD`` at a half the 10 um strap of the channel between lanes 1 and 2). Along the south edge run two 12 um
buses across the whole width, ``VDD`` from 6 um to 18 um and ``VSS`` from 24 um to 36 um. The south ``VDD`` taps
are parts of the ``VDD`` bus at a sixth, a half and five sixths of the die's width. Each south ``VSS`` tap stands 40
um west of its ``VDD`` tap, on a 20 um TopMetal2 feed that runs from the die's edge to the ``VSS`` bus through a
gap in the ``VDD`` bus. The gap leaves 5 um between the feed and the ``VDD`` bus on either side. The chip connects
all twelve taps.

.. list-table:: Supply taps in the top's abstract of release 2.2, the same as release 2.1's (um)
   :header-rows: 1
   :widths: 10 45 45

   * - Rail
     - West edge, x = 0 to 20
     - South edge, each tap 20 wide
   * - ``VDD``
     - y = 340.48 to 360.48, 1,151.74 to 1,161.74, 1,928.80 to 1,948.80
     - x from 340.32, 1,020.48, 1,700.64, y = 0 to 18
   * - ``VSS``
     - y = 385.48 to 405.48, 1,124.92 to 1,144.92, 1,883.80 to 1,903.80
     - x from 300.32, 980.48, 1,660.64, y = 0 to 24

Every tap reaches the die's edge. The south ``VDD`` taps take in the 6 um feed below the bus, and the south ``VSS``
taps end at the ``VSS`` bus's lower edge.

The block's static IR-drop limit is 2% per rail at 1.25 times full-rate power, measured from the taps, which is 1.6%
at the workload's own power (a photographic page converted at full rate). The block gives 0.4% of that to the lanes
and 1.2% to the top, and these add. The block's sign-off holds all twelve taps at the ideal supply, so the chip's
own drop up to the taps comes on top of these and belongs to the chip's budget.

The kit's technology abstract allows 16 mA per um of TopMetal2 width as a DC average, and every tap offers at least
10 um to the chip's line. The current share of each tap depends on the chip's grid and has not been computed.

Power is full-rate power, measured on the workload's conversion window: a photographic page converted at full rate.
The specification takes that page as the one that draws the most current, and on this design it is not. Of the held
testbench's pages converted at full rate, the near-neutral page draws 7.3% more than the workload at the top and
6.8% more in a lane, and the lattice-edge page 4.5% and 4.0% more; the others draw less (run records
2026-12-27-page-power and 2026-12-27-release-2.1). The chip's power budget should take the near-neutral figures
below. The block's drops and currents were checked at that page too and stay within their limits.

Each row names the run that made its figure. The rows are at the 125 MHz grade unless they say otherwise. The pages
other than the workload were measured on release 2.1's layout and not again on release 2.2's, whose top differs in
its register file alone.

.. list-table:: Supply figures
   :header-rows: 1
   :widths: 36 16 22 26

   * - Figure
     - Limit
     - Value
     - Run
   * - full-rate power of a lane, 125 / 115 MHz
     -
     - 45.84 / 42.17 mW (near-neutral page 48.97 / 45.06 mW, release 2.1)
     - release 2.2
   * - full-rate power of the block, 125 / 115 MHz
     -
     - 203.15 / 187.05 mW (near-neutral page 216.89 / 199.69 mW, release 2.1)
     - release 2.2
   * - static IR drop in a lane, full-rate power
     - 0.4%
     - 0.120%
     - release 2.2
   * - static IR drop at the top, full-rate power
     - 1.2%
     - 0.774% (near-neutral page 0.839%, release 2.1)
     - release 2.2
   * - static IR drop of lane and top together
     - 1.6%, or 2% at 1.25 times
     - 0.894%, or 1.118% at 1.25 times
     - release 2.2
   * - current per rail at 1.20 V
     -
     - 169.3 mA, or 211.6 mA at 1.25 times (near-neutral page 180.7 and 225.9 mA, release 2.1)
     - release 2.2
   * - narrowest TopMetal2 line that carries a rail's whole current at 1.25 times, near-neutral page
     - 70% of 16 mA/um
     - 20.2 um
     - from the current per rail above
   * - worst supply segment inside the block, 1.25 times full-rate power
     - 70% of the DC limit
     - 46.0% (a ``VDD`` Metal1 rail at (292.3, 52.9) um, by the south edge); near-neutral page 54.9% (release 2.1)
     - release 2.2
   * - worst TopMetal2 segment and TopVia2 inside the block, 1.25 times full-rate power
     - 70% of the DC limit
     - 35.6% and 11.6%
     - release 2.2
   * - TopMetal2 spacing (TM2.bR) inside the block
     - no violation
     - 0 violations on 87 polygons, 85 wider than 5 um
     - release 2.2

Release 2.0 published its lanes' power over the whole bench run (16.22 mW a lane and 84.49 mW for the block at
125 MHz), about 37% conversion. At full rate its own grid read 1.612% of static drop at the top, over the top's
share, which release 2.1's grid corrects (run record 2026-12-27-full-rate-power).

Clocks and resets
-----------------

The three clocks are mutually asynchronous, and the chip must not time paths between them. The block builds its
own clock trees from the ports. From release 2.0 one layout serves two speed grades, which differ only in the pixel
period. It is built and signed off at 8.0 ns and signed off again at 8.695 ns, so a chip that runs ``pix_clk`` at
115 MHz uses the same views with the 115 MHz grade's SDC.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional period
     - Uncertainty, setup and hold
     - Note
   * - ``pix_clk``
     - 8.0 ns (125 MHz grade) or 8.695 ns (115 MHz grade)
     - 0.25 and 0.05 ns
     - 40 ns in scan shift; capture and MBIST at the grade's period
   * - ``fab_clk``
     - 10 ns (100 MHz)
     - 0.30 and 0.05 ns
     - 40 ns in scan shift, the same waveform as ``pix_clk``
   * - ``tck``
     - 80 ns (12.5 MHz)
     - 0.30 and 0.05 ns
     - may be stopped

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 14 22 50

   * - Reset
     - Domain
     - Minimum low time
     - Note
   * - ``pix_rst_n``
     - ``pix_clk``
     - 100 ns
     - ``pix_clk`` and ``fab_clk`` running
   * - ``fab_rst_n``
     - ``fab_clk``
     - 100 ns
     - ``pix_clk`` and ``fab_clk`` running, also the reset of the AHB-Lite masters
   * - ``trst_n``
     - ``tck``
     - 100 ns
     - ``pix_clk`` and ``fab_clk`` running, resets the TAP without ``tck``, asserted at power-up. TMS held at 1 for
       the first two rising edges of ``tck`` after the release, since the TAP's reset is released through two
       ``tck`` cycles

Each reset is asserted asynchronously and released inside through a two-stage synchronizer of its own clock, so the
chip may release it at any time. The 100 ns covers the five receiving cycles that the slower of ``pix_clk`` and
``fab_clk`` needs to clear every handshake, twice over (specification, section Minimum reset length). The resets
may come alone or overlapping, in any order. ``fab_rst_n`` must also reset the AHB-Lite masters, since the slave
takes no transfer while it is low and relies on the masters being reset with it. ``trst_n`` must be asserted at
power-up, as IEEE 1149.1 requires, because the pixel side's record of MBIST start requests has no reset of its own.
What each reset does alone is given in the specification, section Resets, and what the ports show in the interface
document, section Resets at the ports.

Port budgets
------------

The budgets are the specification's locked limits for the top, set in the top's constraints and checked in every
mode. The outside time is the part of the period that the chip's side of each path may use, counted from the mean
arrival of the clock at the block's port registers. For hold the budgets take the chip's side as 0 ns, so the
block's own paths cover hold at every port. Every input is modeled as driven by ``sg13g2_buf_4`` and every output
as loaded with 10 fF. In the release 1.1 build every path through these budgets meets in all four modes at
every corner, and the clock skew at the port registers is 0.405 ns against the allowed 0.5 ns.

.. list-table:: Outside time at the ports
   :header-rows: 1
   :widths: 36 14 25 25

   * - Ports
     - Clock
     - func, capture, mbist
     - shift
   * - ``rgb_valid``, ``rgb_data`` in, ``rgb_ready`` out
     - ``pix_clk``
     - 3.4 ns
     - 3.4 ns
   * - ``cmyk_ready`` in, ``cmyk_valid``, ``cmyk_data`` out
     - ``pix_clk``
     - 3.8 ns
     - 3.8 ns
   * - ``ahb_*`` in and out
     - ``fab_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``tap_tms``, ``tap_tdi`` in
     - ``tck`` rising
     - 40 ns
     - 40 ns
   * - ``tap_tdo``, ``tap_tdo_en`` out
     - ``tck`` falling
     - 40 ns from the falling edge
     - 40 ns from the falling edge
   * - ``scan_mode``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``pix_clk``
     - 4.3475 ns
     - 20 ns
   * - ``pix_rst_n``, ``fab_rst_n``, ``trst_n``
     - own clock
     - asynchronous, no budget
     - asynchronous, no budget

The TAP and scan budgets are half the period of their clock. ``tap_tdo`` and ``tap_tdo_en`` change on the falling
edge of ``tck``, so their budget counts from that edge. The block bounds its own path from each reset pin to its
synchronizer by one period of that reset's clock, and the resets have no hold requirement.

Test
----

The block is timed in four modes, and the tester selects them with ``scan_mode`` and ``scan_en``. There is no test
clock multiplexer, so the tester drives the functional clock ports.

.. list-table:: Test modes
   :header-rows: 1
   :widths: 12 11 10 67

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks and use
   * - ``func``
     - 0
     - 0
     - functional clocks, normal operation
   * - ``shift``
     - 1
     - 1
     - ``pix_clk`` and ``fab_clk`` driven together with one 25 MHz waveform, 12 chains shifted
   * - ``capture``
     - 1
     - 0
     - each of ``pix_clk`` and ``fab_clk`` pulsed at its functional rate
   * - ``mbist``
     - 0
     - 0
     - functional clocks, March C- run through the TAP

Scan test
~~~~~~~~~

The 12 chains run from ``scan_in[c]`` to ``scan_out[c]``, each through one twelfth of the top's registers and one
chain of lane c div 3, with lockup latches wherever a chain passes from one clock tree to another. Each chain
holds 830 to 832 flip-flops in the scan chain definition of release 2.2, so a full load takes 832 shift cycles,
33.3 us at 25 MHz (``make scan-sim`` on that build shifts each chain through its defined length). The chains are
stitched in placement
order, so their order changes with every build. The tester's patterns are built from the scan chain definition of
the build being integrated (section Views). The TAP is outside the chains.

To enter scan test, the tester sets ``scan_mode`` to 1 before the first shift clock and holds it for the whole test.
It holds ``pix_rst_n`` and ``fab_rst_n`` high throughout, because ``scan_mode`` forces only the reset synchronizers'
outputs released. The synchronizers' own stages and the flip-flop that records an AHB-Lite address phase just after
a fabric reset take the raw reset ports and sit in the chains, so a low reset would clear them under the shift.
``trst_n`` and ``tck`` are held steady too, because the TAP's outputs feed chained synchronizers. The project's
shift simulation holds ``trst_n`` low with ``tck`` stopped, which keeps those outputs at their reset values.
``scan_en`` changes between clock pulses, within its half-period budget.

To leave scan test, the tester sets ``scan_en`` and ``scan_mode`` to 0 between clock pulses, and then asserts all
three resets for at least 100 ns with ``pix_clk`` and ``fab_clk`` running at their functional rates, since every
register then holds pattern data. ``scan_en`` left at 1 keeps every chained register shifting, and while
``scan_mode`` is 1 the resets reach no chained register, so both must be 0 for the whole reset. After the release
the bus takes transfers normally from the fourth rising edge of ``fab_clk`` (interface document, section Resets at
the ports), and the TAP leaves Test-Logic-Reset as after any ``trst_n``. The pixel reset clears TABLES_VALID and the
curves, and the fabric reset returns ``INK_LIMIT`` and ``TAG_MAP`` to their reset values, so the tables, curves and
configuration are loaded again before conversion starts.

The testbench's ``tap`` run applies this sequence on RTL after 1,020 shift cycles and a capture, with random values
on the functional inputs. The shift simulation (``make scan-sim``) applies it on the final netlists once random
data has filled every chain, followed by a capture and 100 more shift cycles. In both, the first bus transfer
reads the reset value of ``INK_LIMIT``, both tables, both curves and the configuration are written, and a page of
1,024 pixels leaves as the reference model gives it, 17 cycles after each beat enters. On the final netlists of the
release 1.1 build the same checks fail without the resets, and with ``scan_en`` left at 1.

MBIST
~~~~~

The MBIST runs through the TAP with ``scan_mode`` and ``scan_en`` at 0 and ``pix_clk`` at its functional rate. A
start is refused unless conversion is stopped with the pipeline empty, the loader is idle, no MBIST is running and
the pixel domain is out of reset. The instruction codes and register layouts are in the interface document,
section TAP. The tester runs it as follows.

.. list-table:: MBIST through the TAP
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Software stops conversion with a ``CTRL`` write of RUN = 0 and waits for ``STATUS`` to show PIPE_EMPTY.
   * - 2
     - Load MBIST_CTRL (1000) into the instruction register. Capture-IR shows 0001.
   * - 3
     - Shift a 1 into MBIST_CTRL and pass Update-DR, which requests the start.
   * - 4
     - Load MBIST_STATUS (1001). A capture 11 or more ``tck`` cycles after the Update-DR shows BUSY for an accepted
       start or REFUSED for a refused one.
   * - 5
     - Capture and shift MBIST_STATUS until DONE (bit 0, the first bit out) is set. One-bit scans are enough.
   * - 6
     - Capture and shift all 20 bits, and read PASS (bit 3) and the 16 fail bits (bit 4 + 4l + b for lane l and
       bank b).
   * - 7
     - Load the tables and curves again and write TABLES_VALID before the next RUN, since the March words have
       overwritten them and the run's end clears TABLES_VALID.

The run holds the macros for 5,126 ``pix_clk`` cycles, 44.6 us at 8.695 ns (specification, section MBIST). From the
start's Update-DR to the capture that shows DONE, the testbench's ``mbist`` run measures 5,203 ``pix_clk`` cycles
(about 566 ``tck`` cycles) with a poll every six ``tck`` cycles, against the limit of 30,000 (sign-off of the release
1.1 build, RTL c652a4b).

What the chip must not do
-------------------------

- Use the notch for anything but the print-engine video interface, or draw in it nearer the L than the kit's rules
  allow against a block that keeps 2.88 um clear of the notch's edges. Most shapes may therefore reach the edges.
  The rules longer than that which involve the block's layers are TM2.bR (5 um, where a TopMetal2 line wider than
  5 um runs along an edge for more than 50 um), TM1Fil.c and TM2Fil.c (3 um from filler to TopMetal1 and
  TopMetal2) and the recommended Pad.d1R (11.2 um from a pad to Activ). These leave 2.12 um, 0.12 um and 8.32 um to
  keep inside the notch.
- Route over the L on any layer. The abstract blocks Metal1 to TopMetal2 over both legs.
- Run a TopMetal2 line beside the block's supply lines or taps within 5 um where either is wider than 5 um and
  they run side by side for more than 50 um (the kit's TM2.bR). The block's own TopMetal2 is measured against this
  rule (table of supply figures), and the chip's straps that meet the taps must keep the same spacing to each other
  and to the block's lines.
- Time paths between ``pix_clk``, ``fab_clk`` and ``tck``, or drive a reset low for less than 100 ns or with
  ``pix_clk`` or ``fab_clk`` stopped.
- Let an AHB-Lite master run through a fabric reset of the block, or power up without asserting ``trst_n``.
- Change ``pix_rst_n``, ``fab_rst_n``, ``trst_n`` or ``tck`` during scan shift or capture.

What the block does not provide
-------------------------------

- No pads. Every port is a core-level pin for the chip's own wiring.
- No boundary-scan register. The block's TAP carries BYPASS, IDCODE and the MBIST registers only, and the chip's
  own TAP provides boundary scan. The chip connects the block's TAP behind its own, and ``tap_tdo_en`` tells when
  ``tap_tdo`` carries a shifted bit.
- No manufacturer code. The IDCODE holds 0 in the manufacturer field (0x1C5C_0001), to be assigned at chip
  integration. It is a constant of the RTL package, so assigning it means a new netlist of the top.
- No test clock multiplexer or on-chip clock control. The tester drives the clock ports in every mode.
