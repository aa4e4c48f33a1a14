Lenhamor-CSC integration notes
==============================

Lenhamor-CSC is handed to the chip as one hard block, ``csc_top``, with its four lanes (``csc_lane``, placed as
``u_lane0`` to ``u_lane3``) already inside. The chip places it, feeds it three clocks, three resets and one supply,
and wires its pixel streams, its AHB-Lite slave, its TAP and its scan ports. The ports and registers are specified
in the interface document, and the design behind them in the specification. These notes give what the chip team
needs beyond that.

Both levels pass the project's sign-off whole at flow commit 5b93996 (run record 2026-12-25-final-pass), and the
views below are those of that build, which still has the earlier outline (section Outline and pins). The README
gives the state of every target and what is still open.

Views
-----

``make views`` builds both levels and copies their views into ``build/views/csc_lane/`` and
``build/views/csc_top/``. It runs ``make lane-handoff`` and ``make top-handoff`` first, and either can be run alone.
Both rebuild only the flow stages whose inputs have changed.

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
     - the views stage (``make lane-views``, ``make top-views``), from the routed database
   * - timing model, all modes in one
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the views stage, with the scan controls left free so that the arcs of all four modes are present. The top
       is built on the lane's models of this kind.
   * - timing model by mode
     - ``LEVEL_MODE_CORNER.lib`` for MODE func, shift, capture, mbist and CORNER slow, typ, fast
     - the hand-off stage (``make lane-handoff``, ``make top-handoff``), one session a mode and corner
   * - netlist
     - ``LEVEL.v``
     - the routed netlist. The top's netlist instantiates the lanes as ``csc_lane``.
   * - parasitics
     - ``6_final_slow.spef``, ``6_final_typ.spef``, ``6_final_fast.spef``
     - the final stage's extraction, with the capacitance scaled by 1.12 (slow), 1.0 and 0.88 (fast), since the
       kit's extraction rules are nominal only
   * - constraints
     - ``LEVEL.sdc`` and its parts in ``LEVEL/``
     - copied from the project's constraints. ``SIGNOFF_MODE``, as a Tcl or an environment variable, chooses
       func, shift, capture, mbist or flow (the functional clocks with the scan controls free), and func when
       unset.
   * - scan chain definition
     - ``build/views/LEVEL.scan_chains``
     - ``make scan-def``, which runs scripts/scan/write_chains.py on the final databases of both levels, or on
       the placed ones while no final database exists. Each file names its databases in its first line.
   * - TAP instruction list
     -
     - the interface document, section TAP

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAM's -55 C view).
The SDC sources the sign-off tools' SDC procedures (``/opt/signoff/sdc.tcl``, for the clock references of the port
delays), so it reads only where those tools are installed. The timing models are written without the driving cell
of the block's own constraints, which would otherwise be counted into every arc.

Outline and pins
----------------

The block is an L. The print-engine video interface owns the northeast corner, 0.4 of the width and 0.35 of the
height. The die is the L's bounding box, and the layout keeps every cell and wire of the block out of the notch.

The views of the final pass (flow 5b93996, run record 2026-12-25-final-pass) carry a lane sized from an earlier
netlist with 24 curve entries, 521.64 um high. The flow's sizes for RTL 07ce90e give a lane of 529.20 um at the
specified 52% (specification, section Sizes), and the next build's views carry that outline. Both are listed below.
Every pin and tap position in this document is read from the final pass's abstract, and those marked as moving
shift with the lane's height by the rule given. The abstract of the next build is the reference.

.. list-table:: Outline
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Flow sizes for RTL 07ce90e
     - Views of the final pass, flow 5b93996
   * - lane
     - 1,720.32 x 529.20 um
     - 1,720.32 x 521.64 um
   * - lower leg
     - 2,040.96 x 2,302.02 um
     - 2,040.96 x 2,271.78 um
   * - die bounding box
     - 2,040.96 x 3,541.86 um
     - 2,040.96 x 3,496.50 um
   * - notch
     - 816.48 x 1,239.84 um, from x = 1,224.48 um and y = 2,302.02 um
     - 816.48 x 1,224.72 um, from x = 1,224.48 um and y = 2,271.78 um
   * - upper leg
     - 1,224.48 x 1,239.84 um
     - 1,224.48 x 1,224.72 um

The signal pins are 0.72 x 0.20 um on Metal3 on the west and east edges and 0.20 x 0.72 um on Metal2 on the south
edge, all on routing tracks at the die boundary. Pixel p's pins face lane p, spread from 20 um above the lane's
south edge to 20 um below its north edge. The middle pins sit at the middle of the channel between lanes 1 and 2.
The south pins are spread from 10 um to 150 um from the west edge, in the order listed, with the bits of the
AHB-Lite buses interleaved by bit number.

.. list-table:: Pin centres in the final pass's abstract (um)
   :header-rows: 1
   :widths: 30 12 40 18

   * - Ports
     - Edge, layer
     - Position
     - New outline
   * - ``rgb_data`` of pixel 0, 1, 2, 3
     - west, Metal3
     - y = 88.20 to 554.40, 640.08 to 1,106.28, 1,191.96 to 1,658.16, 1,743.84 to 2,210.04
     - moves
   * - ``pix_rst_n``, ``rgb_valid``, ``pix_clk``, ``rgb_ready``
     - west, Metal3
     - y = 1,143.24, 1,147.02, 1,151.22, 1,155.00
     - moves
   * - ``cmyk_data`` of pixel 0, 1, 2, 3
     - east, Metal3
     - y = 86.10 to 556.50, 637.98 to 1,108.38, 1,189.86 to 1,660.26, 1,741.74 to 2,212.14
     - moves
   * - ``cmyk_valid``, ``cmyk_ready``
     - east, Metal3
     - y = 1,147.02, 1,151.22
     - moves
   * - ``fab_clk``, ``fab_rst_n``, ``ahb_*``
     - south, Metal2
     - x = 10.56, 11.52, then 12.96 to 112.32
     - stays
   * - ``tck``, ``trst_n``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``, ``tap_tms``
     - south, Metal2
     - x = 113.28, 114.72, 115.68, 117.12, 118.08, 119.52
     - stays
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, Metal2
     - x = 120.48, 121.44, then 122.88 to 135.84 and 136.80 to 149.76
     - stays
   * - ``VDD``, ``VSS``
     - west and south, TopMetal2
     - section Supply
     - west taps move

The block routes up to TopMetal2. Its lanes use Metal1 to Metal5 and TopMetal1, and the SRAM macros block Metal1
to Metal4 over their area. The abstract covers the whole bounding box on every layer from Metal1 to TopMetal2, the
notch included, so the chip routes nothing over the block.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and the macros' array supply is joined to ``VDD`` inside. Each rail
enters through six taps on TopMetal2, each 20 um long. The west taps are the ends of the 10 um straps nearest a
sixth, a half and five sixths of the lower leg's height, so they move with the outline. The south taps lie on the
12 um supply bus along the south edge at a sixth, a half and five sixths of the die's width, which the new outline
keeps. The chip connects all twelve.

.. list-table:: Supply taps in the final pass's abstract (um)
   :header-rows: 1
   :widths: 10 45 45

   * - Rail
     - West edge, x = 0 to 20
     - South edge
   * - ``VDD``
     - y = 350.48 to 360.48, 1,184.24 to 1,194.24, 1,916.12 to 1,926.12
     - x = 340.32, 1,020.48, 1,700.64 (each 20 um), y = 6 to 18
   * - ``VSS``
     - y = 395.48 to 405.48, 1,037.36 to 1,047.36, 1,871.12 to 1,881.12
     - x = 340.32, 1,020.48, 1,700.64 (each 20 um), y = 24 to 36

The ``VSS`` bus runs 6 um north of the ``VDD`` bus, and both span the whole width. The three south ``VSS`` taps are
therefore cut off from the south edge on TopMetal2 by the ``VDD`` bus, and the abstract blocks every layer below it,
so as handed off the chip can reach ``VSS`` on the west edge only. The block's IR-drop figures below hold all twelve
taps at the supply. With the three south ``VSS`` taps left open, the drop on ``VSS`` has not been measured. This is
open in the block's power grid.

The block's static IR-drop limit is 2% per rail at 1.25 times full-rate power, measured from the taps, which is 1.6%
at the workload's own power (a photographic page converted at full rate). The block gives 0.4% of that to the lanes
and 1.2% to the top, and these add. In the final pass the lane drops 0.098% and the top 0.756% at 80.74 mW, 0.854%
together or 1.07% at 1.25 times. The block's sign-off holds the taps at the ideal supply, so the chip's own drop up
to the taps comes on top of these and belongs to the chip's budget.

At 80.74 mW and 1.20 V each rail carries 67.3 mA, and 84.1 mA at 1.25 times (final pass). The kit's technology
abstract allows 16 mA per um of TopMetal2 width as a DC average, so a TopMetal2 line of at least 7.6 um stays under
70% of its limit even if one tap took the rail's whole current, and every tap offers at least 10 um to the chip's
line. Inside the block the worst TopMetal2 segment reaches 20.3% and the worst TopVia2 11.9% of the limit at 1.25
times workload power (final pass). The current share of each tap depends on the chip's grid and has not been
computed.

Clocks and resets
-----------------

The three clocks are mutually asynchronous, and the chip must not time paths between them. The block builds its
own clock trees from the ports.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional period
     - Uncertainty, setup and hold
     - Note
   * - ``pix_clk``
     - 8.695 ns (115 MHz)
     - 0.25 and 0.05 ns
     - 40 ns in scan shift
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
     - ``pix_clk`` and ``fab_clk`` running, resets the TAP without ``tck``, asserted at power-up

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
as loaded with 10 fF. In the final pass the top's constraints carry these budgets, every path through them meets in
all four modes at every corner, and the clock skew at the port registers is 0.335 ns against the allowed 0.5 ns.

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
chain of lane c div 3, with lockup latches wherever a chain passes from one clock tree to another. In the final
pass each chain holds 832 to 833 flip-flops, so a full load takes 833 shift cycles, 33.3 us at 25 MHz. The chains
are stitched in placement order, so their order changes with every build. The scan chain definition lists every
element in shift order with its clock, and the tester's patterns are built from that of the build being integrated.
The TAP is outside the chains.

To enter scan test, the tester sets ``scan_mode`` to 1 before the first shift clock and holds it for the whole test.
It holds ``pix_rst_n`` and ``fab_rst_n`` high throughout, because ``scan_mode`` forces only the reset synchronizers'
outputs released. The synchronizers' own stages and the flip-flop that records an AHB-Lite address phase just after
a fabric reset take the raw reset ports and sit in the chains, so a low reset would clear them under the shift.
``trst_n`` and ``tck`` are held steady too, because the TAP's outputs feed chained synchronizers. The project's
shift simulation holds ``trst_n`` low with ``tck`` stopped, which keeps those outputs at their reset values.
``scan_en`` changes between clock pulses, within its half-period budget.

To leave scan test, the tester sets ``scan_mode`` to 0 and asserts all three resets for at least 100 ns with
``pix_clk`` and ``fab_clk`` running, since every register then holds pattern data. The pixel reset clears
TABLES_VALID, so the tables and curves are loaded again before conversion starts.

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
(about 566 ``tck`` cycles) with a poll every six ``tck`` cycles, against the limit of 30,000 (final pass, sign-off
configuration 86d4bbf, RTL 07ce90e).

What the chip must not do
-------------------------

- Use the notch for anything but the print-engine video interface. The block keeps the notch empty on every layer,
  but its abstract covers the whole bounding box, so the chip's tools see the notch as part of the block until its
  obstruction is cut back to the L (notch corners in the outline table).
- Route over the block on any layer. The abstract blocks Metal1 to TopMetal2 over the whole bounding box.
- Run a TopMetal2 line beside the block's supply lines or taps within 5 um where either is wider than 5 um and
  they run side by side for more than 50 um (the kit's TM2.bR). The block's own TopMetal2 meets this (final pass,
  76 polygons, 68 of them wider than 5 um, 0 violations), and the chip's straps that meet the taps must keep the
  same spacing to each other and to the block's lines.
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
