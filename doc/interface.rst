Lenhamor-CSC interface
======================

This document gives what is seen at the ports of ``csc_top``: the pixel streams, the AHB-Lite registers, the TAP
and the test ports, and the outcome wherever two requests meet on one address or resource. The design behind it,
with the arithmetic, the pipeline, the crossings and the budgets, is in the specification. Integration notes for
the lane partition ``csc_lane`` close the document, and the views handed to the chip are described in the
integration notes.

Ports of csc_top
----------------

All data ports are registered at the boundary. ``VDD`` and ``VSS`` are supply pins only and do not appear in the
RTL.

.. list-table:: Ports of csc_top
   :header-rows: 1
   :widths: 18 6 6 10 14 46

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - ``pix_clk``
     - in
     - 1
     -
     - west, middle of the lower leg
     - pixel clock, 8.695 ns
   * - ``pix_rst_n``
     - in
     - 1
     -
     - west
     - pixel-domain reset, active low, asynchronous assertion
   * - ``fab_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 10 ns
   * - ``fab_rst_n``
     - in
     - 1
     -
     - south
     - fabric reset, active low, asynchronous assertion, common to the AHB-Lite masters
   * - ``tck``
     - in
     - 1
     -
     - south
     - test clock, 80 ns, may be stopped
   * - ``trst_n``
     - in
     - 1
     -
     - south
     - TAP reset, active low, asynchronous, works without ``tck``, must be asserted at power-up
   * - ``rgb_valid``
     - in
     - 1
     - ``pix_clk``
     - west
     - input beat valid
   * - ``rgb_ready``
     - out
     - 1
     - ``pix_clk``
     - west
     - block takes the beat, from a flip-flop
   * - ``rgb_data``
     - in
     - 128
     - ``pix_clk``
     - west, pixel p facing lane p
     - four pixels, pixel p in bits 32p+31:32p (tag 31:30, R 29:20, G 19:10, B 9:0)
   * - ``cmyk_valid``
     - out
     - 1
     - ``pix_clk``
     - east
     - output beat valid, from a flip-flop
   * - ``cmyk_ready``
     - in
     - 1
     - ``pix_clk``
     - east
     - halftoner takes the beat
   * - ``cmyk_data``
     - out
     - 168
     - ``pix_clk``
     - east, pixel p facing lane p
     - four pixels, pixel p in bits 42p+41:42p (tag 41:40, C 39:30, M 29:20, Y 19:10, K 9:0)
   * - ``ahb_sel``
     - in
     - 1
     - ``fab_clk``
     - south
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - ``fab_clk``
     - south
     - HADDR, byte address
   * - ``ahb_trans``
     - in
     - 2
     - ``fab_clk``
     - south
     - HTRANS (IDLE 00, BUSY 01, NONSEQ 10, SEQ 11)
   * - ``ahb_write``
     - in
     - 1
     - ``fab_clk``
     - south
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``fab_clk``
     - south
     - HSIZE, only 010 (word) is accepted
   * - ``ahb_wdata``
     - in
     - 32
     - ``fab_clk``
     - south
     - HWDATA, in the data phase
   * - ``ahb_ready``
     - in
     - 1
     - ``fab_clk``
     - south
     - HREADY of the bus
   * - ``ahb_rdata``
     - out
     - 32
     - ``fab_clk``
     - south
     - HRDATA, valid in the last cycle of a read's data phase
   * - ``ahb_readyout``
     - out
     - 1
     - ``fab_clk``
     - south
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``fab_clk``
     - south
     - HRESP, 0 OKAY, 1 ERROR
   * - ``tap_tms``
     - in
     - 1
     - ``tck``
     - south
     - TMS, sampled on the rising edge
   * - ``tap_tdi``
     - in
     - 1
     - ``tck``
     - south
     - TDI, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - south
     - TDO, changes on the falling edge
   * - ``tap_tdo_en``
     - out
     - 1
     - ``tck``
     - south
     - high while TDO carries a shifted bit (Shift-IR, Shift-DR), changes on the falling edge
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode: reset synchronizers held released, clock gates' test enable on
   * - ``scan_en``
     - in
     - 1
     - ``pix_clk``
     - south
     - 1 shifts the chains, 0 captures
   * - ``scan_in``
     - in
     - 12
     - ``pix_clk``
     - south
     - chain inputs, chain c at bit c
   * - ``scan_out``
     - out
     - 12
     - ``pix_clk``
     - south
     - chain outputs, each from a flip-flop near its pin, low in the RTL until the chains are stitched
   * - ``VDD``, ``VSS``
     - supply
     -
     -
     - west and south
     - three TopMetal2 taps for each rail on the west edge and three on the south edge

Port budgets (3.4 ns outside on ``rgb_*``, 3.8 ns on ``cmyk_*``, 5.0 ns on ``ahb_*``, half the period on ``tap_*``
and ``scan_*``, with TDO from the falling edge) are derived in the specification, section Timing budgets.

Pixel streams
-------------

A beat moves in a cycle where valid and ready are both high. The block does not require ``rgb_valid`` or
``rgb_data`` to be held, and it takes a beat only in a cycle with ``rgb_ready`` high. Once ``cmyk_valid`` is high it
stays high with the same ``cmyk_data`` until the beat is taken, and only a pixel reset withdraws it.

.. list-table:: Stream figures
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - throughput
     - one beat of four pixels in every cycle while running and the sink is ready
   * - 1,024-pixel line
     - 256 beats in 256 consecutive cycles
   * - latency
     - exactly 17 cycles, from the cycle a beat is taken on the input port to the cycle it stands on the output port,
       with the sink always ready
   * - order
     - beats leave in the order they entered, pixel p of a beat always in bits 42p+41:42p
   * - backpressure
     - no beat is lost or duplicated for any pattern of ``cmyk_ready``

``rgb_ready`` is high only while the run state is on, and it is low while the MBIST runs and while the pixel domain
is in reset. Every output pixel depends only on its input pixel and on the configuration, tables and curves that
were applied when its beat entered.

AHB-Lite slave
--------------

The slave takes an address phase in a cycle where ``ahb_sel`` is 1, ``ahb_trans`` is NONSEQ or SEQ and
``ahb_ready`` is 1. Only word transfers (``ahb_size`` = 010) at word-aligned addresses inside the register map are
accepted. Any other size, an unaligned address or an address from 0x02C to 0xFFF gets a two-cycle ERROR and changes
nothing. IDLE and BUSY transfers get a zero-wait OKAY.

.. list-table:: Responses
   :header-rows: 1
   :widths: 30 70

   * - Response
     - Data phase at the ports
   * - zero-wait OKAY
     - one cycle, ``ahb_readyout`` = 1, ``ahb_resp`` = 0
   * - stalled OKAY
     - ``ahb_readyout`` = 0 and ``ahb_resp`` = 0 until the pixel side answers, then one cycle with
       ``ahb_readyout`` = 1 and ``ahb_resp`` = 0
   * - ERROR
     - one cycle with ``ahb_readyout`` = 0 and ``ahb_resp`` = 1, then one with ``ahb_readyout`` = 1 and
       ``ahb_resp`` = 1, after any stall cycles

Plain register accesses, reads included, complete with zero wait. Read data is taken at the address phase from the
registers' next values, so a read right behind a write returns the written value. Reads of write-only registers
return 0 with OKAY, writes to read-only registers are ignored with OKAY, and reserved bits read 0 and ignore writes.

A command (a write of ``CTRL``, ``NODE_DATA``, ``CURVE_DATA`` or ``INK_CTRL``, or a read of ``INK_DATA``) takes the
write data in its first data-phase cycle, sends the command to the pixel side and stalls until the answer returns.
The table counts the data-phase cycles with ``ahb_readyout`` low before the last one, so an ERROR's first cycle is
counted in its row. The figures are those of the testbench's RTL simulation runs in the sign-off of release 2.2, with
``fab_clk`` at 10 ns and at each grade's ``pix_clk`` period (its run record gives them for every kind of transfer).
The row of a ``CTRL`` write that waits for a copy, and the refused row's 9 at 8.0 ns, come from a probe simulation
of pipelined configuration writes followed by a ``CTRL`` write, on the same RTL over 35 and 32 phases of the two
clocks (run record 2026-12-27-configuration-wait).

.. list-table:: Data phase of each kind of transfer
   :header-rows: 1
   :widths: 46 14 14 26

   * - Transfer
     - Cycles with ``ahb_readyout`` low, 8.695 ns
     - Same, 8.0 ns
     - Response
   * - plain register access, IDLE or BUSY
     - 0
     - 0
     - OKAY
   * - wrong size, unaligned or unmapped address
     - 1
     - 1
     - ERROR
   * - ``NODE_DATA`` with n > 728, ``CURVE_DATA`` with an entry of N or more, or any command while
       ``STATUS.PIX_RESET`` is 1, except a ``CTRL`` write of zeros
     - 2 (one stall, then the ERROR's first cycle)
     - 2
     - ERROR
   * - ``CTRL`` write of zeros while ``STATUS.PIX_RESET`` is 1
     - 1
     - 1
     - OKAY
   * - ``CTRL`` with RUN = 0, ``INK_CTRL``, or ``CTRL`` with RUN = 1 and no configuration copy crossing, answered
       with OKAY
     - 7 to 8
     - 7 to 8
     - OKAY
   * - ``CTRL`` with RUN = 1 that waits for a configuration copy still crossing, answered or refused
     - 8 to 14; for ERROR 9 to 15 (8 to 14 stall cycles, then the ERROR's first cycle)
     - 8 to 13; for ERROR 9 to 14 (8 to 13 stall cycles, then the ERROR's first cycle)
     - OKAY, or ERROR after the wait
   * - ``CTRL`` refused by the pixel side with no copy crossing, or ``NODE_DATA`` or ``CURVE_DATA`` refused by the
       pixel side (running, pipeline not empty, MBIST)
     - 8 to 9 (7 or 8 stall cycles, then the ERROR's first cycle)
     - 8 to 9
     - ERROR
   * - ``NODE_DATA`` or ``CURVE_DATA`` performed by the pixel side
     - 10 to 11
     - 9 to 10
     - OKAY
   * - ``INK_DATA`` answered by the pixel side
     - 10 to 11
     - 9 to 10
     - OKAY

A performed loader write is answered three pixel cycles later than the other commands, once the SRAMs and the curve
registers have taken it (the specification, section Tables and curves), and an ``INK_DATA`` fetch waits the same
three cycles for the selected word, so these two rows are a cycle shorter at 8.0 ns. A refused loader write is
answered as quickly as a ``CTRL`` write. The request's three pixel-side stages, the execution, the answer's three
fabric-side stages and the registered ``ahb_readyout`` give the 7 or 8 cycles of a ``CTRL`` write, and which of the
figures of a row a transfer gets depends on the phase of the two clocks. Every row that waits for the pixel side
takes one more cycle for each synchronizer on its path that resolves a cycle late, which the table's figures do not
include. A ``CTRL`` write with RUN = 1 that meets a configuration copy still crossing waits at the pixel side until
the copy has arrived, and only then is it executed or refused (section Where requests meet). At worst a copy
already sent must come back before the newest is sent, so four synchronizers lie in series: that copy's request
(three pixel-side stages) and answer (three fabric-side stages), the newest copy's request (three pixel-side
stages) and the command's answer (three fabric-side stages), then the registered ``ahb_readyout``. Counted with a
pipelined master and each of the four a cycle late, the wait keeps ``ahb_readyout`` low for at most 18 cycles at
8.695 ns and 16 at 8.0 ns, and a refused command then takes the ERROR's first cycle. A command never stalls for more than 20 cycles while
``pix_clk`` runs, which the testbench checks. A pixel reset during the stall ends the command with ERROR (section
Where requests meet).

Register map
------------

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - RW, command on write
     - 0x0000_0000
     - run and tables-valid, as held by the pixel side
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0024
     - pixel-side state, synchronized into ``fab_clk``
   * - 0x008
     - ``INK_LIMIT``
     - RW
     - 0x0000_0FFF
     - ink limit L, copied to the pixel side
   * - 0x00C
     - ``TAG_MAP``
     - RW
     - 0x0000_0000
     - table select and black-only flag for each tag, copied to the pixel side
   * - 0x010
     - ``NODE_INDEX``
     - RW
     - 0x0000_0000
     - table and node of the next node write
   * - 0x014
     - ``NODE_DATA``
     - WO, command
     - 
     - node write
   * - 0x018
     - ``CURVE_INDEX``
     - RW
     - 0x0000_0000
     - curve and entry of the next curve write
   * - 0x01C
     - ``CURVE_DATA``
     - WO, command
     - 
     - curve entry write
   * - 0x020
     - ``INK_CTRL``
     - WO, command
     - 
     - ink counter snapshot and clear
   * - 0x024
     - ``INK_SELECT``
     - RW
     - 0x0000_0000
     - word of the snapshot that ``INK_DATA`` fetches
   * - 0x028
     - ``INK_DATA``
     - RO, command on read
     - 
     - the selected snapshot word

The reset values of ``CTRL`` and ``STATUS`` are those read with both domains reset. ``STATUS`` then holds
PIPE_EMPTY and CONFIG_PENDING, since a configuration copy follows every fabric reset. ``CTRL`` and ``STATUS`` bits 0
to 4 show the pixel side's state and are not cleared by a fabric reset alone (section STATUS).

CTRL
~~~~

.. list-table:: CTRL (0x000)
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - RUN
     - 0
     - 1 opens the input, 0 closes it and lets the pipeline drain
   * - 1
     - TABLES_VALID
     - 0
     - software's statement that the tables and curves are loaded
   * - 31:2
     -
     - 0
     - reserved

A write is a command to the pixel side, answered as follows. The first rule that applies decides.

.. list-table:: Answer to a CTRL write
   :header-rows: 1
   :widths: 60 14 26

   * - Condition
     - Response
     - Effect
   * - pixel domain in reset, and RUN or TABLES_VALID written as 1
     - ERROR
     - none
   * - MBIST running, or an MBIST start accepted in the same pixel cycle, and RUN or TABLES_VALID written as 1
     - ERROR
     - none
   * - RUN = 1 with TABLES_VALID = 0
     - ERROR
     - none
   * - any other write
     - OKAY
     - both bits take the written values

A read returns the pixel side's run state and TABLES_VALID, and 0 for both during a pixel reset. The pixel side
changes its state in the same cycle as it answers, and the state crosses in two stages against the answer's three,
so a read after an OKAY shows the written values unless the pixel side has changed them since. CTRL bits 0 and 1
are the same synchronized bits as ``STATUS`` bits 0 and 1, so a read of one register never shows RUNNING or
TABLES_VALID older than a read of the other just before it. The pixel side clears both bits on its reset, and
clears TABLES_VALID at the end of each MBIST run.

STATUS
~~~~~~

.. list-table:: STATUS (0x004)
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - RUNNING
     - 0
     - the run state is on
   * - 1
     - TABLES_VALID
     - 0
     - as ``CTRL`` bit 1
   * - 2
     - PIPE_EMPTY
     - 1
     - no valid beat in the input port register, its skid entry or lane ranks 2 to 16, and ``rgb_ready`` low
   * - 3
     - MBIST_ACTIVE
     - 0
     - the MBIST owns the macros, 5,126 pixel cycles from the cycle after the accepted start (the specification,
       section MBIST)
   * - 4
     - PIX_RESET
     - 0
     - the pixel domain is in reset, as seen through its synchronizer
   * - 5
     - CONFIG_PENDING
     - 1
     - a written configuration has not yet been applied on the pixel side
   * - 31:6
     -
     - 0
     - reserved

Bits 0 to 4 each follow the pixel side through a two-stage synchronizer, at most four ``fab_clk`` cycles late, and
bits that change together on the pixel side can be seen in different reads. The synchronizers keep sampling through
a fabric reset, so from the first transfer that completes normally after one (section Resets at the ports) bits 0
to 4 show the pixel side's state. CONFIG_PENDING is set by a write of ``INK_LIMIT`` or ``TAG_MAP``, by a fabric
reset and while the pixel domain is in reset, since a full copy follows the release of either. It stays 1 until the
pixel side has applied the copy that holds the register file's latest values. During a pixel reset ``STATUS`` reads
0x34 once the reset has crossed.

INK_LIMIT and TAG_MAP
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: INK_LIMIT (0x008) and TAG_MAP (0x00C)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Register
     - Bits
     - Reset
     - Function
   * - ``INK_LIMIT``
     - 11:0
     - 0xFFF
     - ink limit L, 0 to 4095
   * - ``TAG_MAP``
     - 2t
     - 0
     - tag t selects the graphics table (1) or the image table (0)
   * - ``TAG_MAP``
     - 2t + 1
     - 0
     - tag t is black-only
   * - both
     - 31:12, 31:8
     - 0
     - reserved

A write completes with zero wait, sets CONFIG_PENDING and starts a configuration copy of both registers. The pixel
side takes each copy when it arrives, so a newer copy follows within one round trip and replaces the one it holds.
It applies a copy only while conversion is stopped and the pipeline is empty: at once if it arrives then, otherwise
in the first cycle in which both hold again. A ``CTRL`` write with RUN = 1 is executed only once the copy holding
the register values at the time of the write has arrived, so a run that starts with the pipeline empty converts
with the latest values. No other command waits for a copy. For
example ``TAG_MAP`` = 0xC4 maps tags 0 and 2 to the image table, tag 1 to the graphics table, and tag 3 to the
graphics table with black only.

NODE_INDEX and NODE_DATA
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: NODE_INDEX (0x010) and NODE_DATA (0x014)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Register
     - Bits
     - Reset
     - Function
   * - ``NODE_INDEX``
     - 9:0
     - 0
     - node n = 81r + 9g + b, 0 to 728 for a valid write
   * - ``NODE_INDEX``
     - 10
     - 0
     - table t, 0 image, 1 graphics
   * - ``NODE_DATA``
     - 29:20
     -
     - C of the node
   * - ``NODE_DATA``
     - 19:10
     -
     - M of the node
   * - ``NODE_DATA``
     - 9:0
     -
     - Y of the node
   * - ``NODE_DATA``
     - 31:30
     -
     - ignored, the SRAM word's bits 31:30 are written as 0

A ``NODE_DATA`` write is a loader command. It writes the node into bank n mod 4 at word 256t + (n div 4) in all
four lanes. It ends with ERROR and writes nothing if n > 728, conversion runs, the pipeline is not empty, the MBIST
runs or the pixel domain is in reset. After an OKAY, ``NODE_INDEX`` bits 9:0 increase by one and bit 10 stays, so
the 729 nodes of a table load with one index write and 729 data writes. After an ERROR the index is unchanged.

CURVE_INDEX and CURVE_DATA
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: CURVE_INDEX (0x018) and CURVE_DATA (0x01C)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Register
     - Bits
     - Reset
     - Function
   * - ``CURVE_INDEX``
     - 6:0
     - 0
     - entry, 0 to N - 1 for a valid write (N = ``CURVE_ENTRIES``)
   * - ``CURVE_INDEX``
     - 8
     - 0
     - curve, 0 black generation, 1 undercolor removal
   * - ``CURVE_DATA``
     - 9:0
     -
     - entry value

A ``CURVE_DATA`` write is a loader command that sets the entry in all four lanes. It ends with ERROR if the entry
is N or more, or under the same conditions as a node write. After an OKAY, ``CURVE_INDEX`` bits 6:0 increase by one
and bit 8 stays. N is 31, so a curve loads with entries 0 to 30.

INK_CTRL, INK_SELECT and INK_DATA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: INK_CTRL (0x020), INK_SELECT (0x024) and INK_DATA (0x028)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Register
     - Bits
     - Reset
     - Function
   * - ``INK_CTRL``
     - 0
     -
     - SNAPSHOT: copy the four counters into the snapshot
   * - ``INK_CTRL``
     - 1
     -
     - CLEAR: restart the counters
   * - ``INK_SELECT``
     - 2:0
     - 0
     - word w: colorant w >> 1 (0 C, 1 M, 2 Y, 3 K), w & 1 = 0 for bits 31:0, 1 for bits 47:32
   * - ``INK_DATA``
     - 31:0
     -
     - the selected snapshot word, bits 47:32 in bits 15:0 with bits 31:16 zero

The counters are 48-bit saturating sums of C, M, Y and K over every pixel of every beat with ``cmyk_valid`` and
``cmyk_ready`` high. An ``INK_CTRL`` write is a command. It is never refused while conversion runs and ends with
ERROR only during a pixel reset. SNAPSHOT and CLEAR act independently, and with both bits set the snapshot and the
clear happen in the same pixel cycle. That cycle divides the beats that leave the output port in two. A snapshot
holds the beats that left before it, and a clear removes those beats from the counters and keeps every beat from
that cycle on. The cycle lies after the start of the ``INK_CTRL`` write's data phase and before its OKAY, and an
``INK_DATA`` read that follows the OKAY returns the new snapshot (the specification, section Ink counters).

A read of ``INK_DATA`` is a command that fetches the selected word from the pixel side, and it ends with ERROR during
a pixel reset. A saturated counter reads 0xFFFF_FFFF in its low word and 0x0000_FFFF in its high word. The snapshot
changes only on a SNAPSHOT command or a pixel reset, which clears the counters and the snapshot to 0.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register. TMS and TDI are
sampled on the rising edge of ``tck``, and TDO and ``tap_tdo_en`` change on the falling edge. ``tap_tdo_en`` is high
while the TAP is in Shift-IR or Shift-DR. Registers shift least significant bit first. Capture-IR loads 0001, and
Test-Logic-Reset, reached by ``trst_n`` or five ``tck`` cycles with TMS high, selects IDCODE. The TAP's reset is
released through two ``tck`` cycles, so the TAP stays in Test-Logic-Reset at the first two rising edges of ``tck``
after ``trst_n`` rises, whatever TMS is, and follows TMS from the third. TMS must therefore be held at 1 for those
first two edges.

The table gives each instruction in the four modes of the specification (section Modes). In ``mbist`` a run owns
the macros, from an accepted start until DONE. ``scan_mode`` does not reach the TAP, but in ``shift`` and
``capture`` the tester holds ``tck`` and ``trst_n`` steady (section Test ports), so no instruction is executed there.
The TAP keeps its state through those modes, and with ``trst_n`` held low, as in the project's shift simulation, it
rests in Test-Logic-Reset with IDCODE selected.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 13 14 10 29 20 14

   * - Code
     - Instruction
     - DR bits
     - ``func``
     - ``mbist``
     - ``shift``, ``capture``
   * - 0001
     - IDCODE
     - 32
     - Capture-DR loads 0x1C5C_0001 (version 1, part 0xC5C0, manufacturer code 0 to be assigned at chip
       integration, bit 0 = 1). Update-DR does nothing.
     - as in ``func``
     - not executed
   * - 1000
     - MBIST_CTRL
     - 1
     - Capture-DR loads 0. Update-DR with 1 requests an MBIST start, which is accepted or refused as described
       below. Update-DR with 0 does nothing.
     - as in ``func``, and a start is refused, which sets REFUSED while the run goes on
     - not executed
   * - 1001
     - MBIST_STATUS
     - 20
     - Capture-DR loads the TAP's copy of the MBIST status. Update-DR does nothing.
     - as in ``func``, with BUSY set until the run ends
     - not executed
   * - 1111
     - BYPASS
     - 1
     - Capture-DR loads 0. Update-DR does nothing.
     - as in ``func``
     - not executed
   * - 0000, 0010 to 0111, 1010 to 1110
     - BYPASS
     - 1
     - as 1111
     - as 1111
     - not executed

Every code that is not named selects BYPASS, as IEEE 1149.1 requires of unused codes. That includes 0000, which
the standard gives to EXTEST, since the block has no boundary-scan register and the chip's own TAP provides boundary
scan.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - DONE
     - the last accepted run has ended
   * - 1
     - BUSY
     - a run is in progress
   * - 2
     - REFUSED
     - the last start request was refused
   * - 3
     - PASS
     - DONE and no fail bit set
   * - 19:4
     - FAIL
     - sticky fail bit of each macro, lane l and bank b at bit 4 + 4l + b

An accepted start clears DONE, REFUSED, PASS and FAIL and sets BUSY. A refused start sets REFUSED and leaves the
other bits. A start is refused unless conversion is stopped, the pipeline is empty, the loader is idle, no MBIST is
running and the pixel domain is out of reset. A start that meets a loader write is refused, and so is one in the
cycle after it (the specification, section MBIST).

Capture-DR of MBIST_STATUS loads the TAP's copy of the status, which follows the pixel side through a held word and
a toggle pair, and PASS is formed at the capture. With ``tck`` at 80 ns and ``pix_clk`` at 8.695 ns, a capture 11 or
more ``tck`` cycles after the Update-DR shows the start's outcome. It takes about 4 cycles when no status word is
crossing and about 8 just after a pixel reset, and 11 at worst, with a word already in flight. An earlier capture
may show the previous status. A later change on the pixel side, such as DONE at a run's end, reaches the copy within
the same 11 cycles. A run's length and steps are given in the specification, section MBIST. It overwrites the
tables, so it clears TABLES_VALID at its end.

Test ports
----------

``scan_mode`` is 0 in functional use and during the MBIST, and 1 in scan shift and capture. While it is 1, the pixel
and fabric reset synchronizers hold their outputs released, every clock gate passes the clock, and every SRAM is
held idle, so nothing is written into it. The reset ports
are not masked, since the synchronizers' own stages and the AHB-Lite early-transfer flip-flop take them raw and sit
in the chains, so ``pix_rst_n`` and ``fab_rst_n`` must be held high through shift and capture. ``trst_n`` resets the
TAP in every mode and reaches no register of the chains, but the TAP's outputs feed chained synchronizers, so
``trst_n`` and ``tck`` are held steady as well (the project's shift simulation holds ``trst_n`` low with ``tck``
stopped). With ``scan_en`` = 1 the 12 chains shift at 25 MHz on ``pix_clk`` and ``fab_clk`` driven with one
waveform, and with ``scan_en`` = 0 each clock is pulsed at its own rate to capture. The TAP is outside the chains
and ``scan_mode`` does not reach it, but it is held in shift and capture as above. The chain order, the lockup
latches and the clock edge of each element are given in the scan chain definition, which ``make views`` writes from
the final databases.

Resets at the ports
-------------------

Each reset is asserted asynchronously, must stay low for at least 100 ns with ``pix_clk`` and ``fab_clk`` running,
and is released through two cycles of its own clock. The resets can come alone or overlapping, in any order.

.. list-table:: What the ports show for each reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Ports
   * - ``pix_rst_n``
     - ``rgb_ready`` and ``cmyk_valid`` fall at once, and the beats inside the block are lost. Both stay low until
       a RUN = 1 command is accepted, which needs the tables and curves to be loaded again and TABLES_VALID written.
       ``STATUS`` shows PIX_RESET. Commands end with ERROR as listed above, and plain register accesses work. The
       TAP keeps working.
   * - ``fab_rst_n``
     - The register file returns to its reset values. While ``fab_rst_n`` is low, ``ahb_readyout`` is 1 and
       ``ahb_resp`` is 0, and no transfer is taken, since the masters share the reset. An address phase sampled at
       one of the first three rising edges of ``fab_clk`` after ``fab_rst_n`` rises is recorded and ended, after
       one or two stall cycles, with a two-cycle ERROR, and nothing is written. From the fourth rising edge on,
       transfers complete normally, and reads of ``CTRL`` and ``STATUS`` show the pixel side's state. The pixel
       streams go on, and the reset values of ``INK_LIMIT`` and ``TAG_MAP`` are applied when conversion is next
       stopped with the pipeline empty.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset, IDCODE is selected, ``tap_tdo_en`` falls, and the TAP's copy of the MBIST
       status reads 0 until the pixel side sends its current status after the release. TMS must be held at 1 for
       the first two rising edges of ``tck`` after ``trst_n`` rises, since the TAP stays in Test-Logic-Reset at
       those edges. Conversion, the register file and a running MBIST go on.

Where requests meet
-------------------

The table gives the outcome for every case where two requests can meet on one address or resource. "Free" means
that either outcome listed may happen, and the design guarantees nothing more.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - loader write and lookup on the same bank
     - cannot meet, since loader writes reach the lanes only while conversion is stopped and the pipeline is
       empty. The lane asserts it.
   * - table or curve write while conversion runs
     - ERROR, nothing written, index unchanged
   * - table or curve write after RUN = 0 with beats still in the input stage or lane ranks 2 to 16 (for example
       with the sink stalled)
     - ERROR, nothing written. The accepted beats are converted with the old tables and curves.
   * - table or curve write while the MBIST runs
     - ERROR, nothing written
   * - table or curve write during a pixel reset
     - ERROR, nothing written
   * - table or curve write outstanding when a pixel reset begins
     - ERROR, or OKAY where the pixel side answered before the reset and the answer crossed first (free). The
       pixel side answers only after the SRAMs have taken the write, so an OKAY means the word was written, and
       after an ERROR it may or may not have been. The reset clears TABLES_VALID in either case, so the tables are
       loaded again.
   * - table or curve write outstanding when a fabric reset begins
     - free: written or dropped. The transfer ends with the fabric reset.
   * - MBIST start while conversion runs or the pipeline is not empty
     - refused, REFUSED set, conversion unaffected
   * - MBIST start in the pixel cycle after a loader write was accepted
     - refused, REFUSED set, the write completes
   * - MBIST start and a loader command in the same pixel cycle
     - the MBIST start wins and the loader command ends with ERROR
   * - MBIST start between the writes of a table load
     - accepted. Later writes end with ERROR, and the run's end clears TABLES_VALID.
   * - MBIST start while an MBIST runs
     - refused, REFUSED set, the running MBIST goes on
   * - MBIST start while the pixel domain is in reset
     - refused after the release, REFUSED set
   * - MBIST start whose Update-DR comes less than one ``pix_clk`` cycle before ``pix_rst_n`` rises
     - free: refused after the release with REFUSED set, or started after the release
   * - MBIST start just before a pixel reset
     - free: refused, or accepted and then stopped by the reset, leaving DONE and BUSY at 0
   * - RUN = 1 and MBIST start in the same pixel cycle
     - the MBIST wins, the RUN command gets ERROR
   * - RUN = 1 while the MBIST runs
     - ERROR, ``rgb_ready`` stays low
   * - RUN = 1 just before an MBIST start
     - free within the crossing: if RUN is accepted first the start is refused, otherwise RUN gets ERROR
   * - ink snapshot and a beat leaving in the same cycle
     - the snapshot holds the counts before that beat
   * - ink clear and a beat leaving in the same cycle
     - the counters restart with that beat, so it is counted once
   * - ``INK_DATA`` read while beats leave
     - returns the snapshot word, which counting never changes
   * - ``INK_LIMIT`` or ``TAG_MAP`` write while conversion runs or the pipeline is not empty
     - OKAY, copy held pending (CONFIG_PENDING), applied when conversion is stopped and the pipeline is empty
   * - two configuration writes while conversion runs
     - the later copy replaces the pending one, and the earlier values are never applied alone
   * - two configuration writes while conversion is stopped, then RUN = 1
     - each copy is applied as it arrives, and the run starts with the values of both writes
   * - configuration write during the MBIST
     - OKAY, applied at once (conversion is stopped and the pipeline empty)
   * - configuration write during a pixel reset
     - OKAY, carried by the full copy sent after the release
   * - RUN = 1 while CONFIG_PENDING is 1
     - the ``CTRL`` write stalls until the latest copy has reached the pixel side, and a refused one (TABLES_VALID
       0, or the MBIST) gets its ERROR only after that wait. With the pipeline empty, the copy is applied before
       the first beat. With beats still inside (RUN = 0 and RUN = 1 written while the pipeline
       drains), the run goes on with the configuration applied before, and the copy is held until the next stop.
       Software waits for CONFIG_PENDING = 0 to be sure.
   * - ``CTRL`` or ``STATUS`` read while the pixel state changes
     - free: the old or the new value of each bit
   * - IDCODE, BYPASS or IR access during a pixel reset
     - normal
   * - MBIST_STATUS capture during a pixel reset
     - the cleared status (all 0) once the reset has crossed, or the status before it
   * - pixel reset in mid-beat on either stream
     - the beat is not taken, ``rgb_ready`` and ``cmyk_valid`` fall at once
   * - pixel reset during a command's stall
     - ERROR, unless the answer crossed first, then OKAY (free). For a loader write an OKAY means the write was
       performed.
   * - pixel reset during a configuration copy
     - the copy is dropped, and a full copy follows the release
   * - fabric reset during any transfer
     - the transfer ends with the reset. A command that the pixel side had taken is completed, otherwise it is
       dropped (free).
   * - fabric reset during a configuration copy
     - the copy is taken whole or not at all, and the reset values follow the release
   * - TAP reset during a shift or an Update-DR of MBIST_CTRL
     - Test-Logic-Reset, no update. A start request already sent is started or dropped (free).
   * - TAP reset while the MBIST runs
     - the MBIST goes on, and its status reaches the TAP after the release
   * - AHB-Lite transfer in the first cycles after a fabric reset
     - recorded while the slave is still held, then ended with a two-cycle ERROR (section Resets at the ports)
   * - pixel reset while the MBIST runs
     - the MBIST stops at once, status cleared, SRAM contents undefined, TABLES_VALID cleared

Integration notes for csc_lane
------------------------------

Each lane is hardened once and placed four times, ``u_lane0`` and ``u_lane2`` in R0 and ``u_lane1`` and ``u_lane3``
in MX. Every input and output is registered inside the lane except ``adv``. The lane has one clock, ``pix_clk``, with
its pin at the middle of the logic-side edge, and takes ``pix_rst_n`` already synchronized by the top.

.. list-table:: Ports of csc_lane
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``pix_clk``
     - in
     - 1
     - logic side, middle
     - clock
   * - ``pix_rst_n``
     - in
     - 1
     - west
     - synchronized reset, active low
   * - ``adv``
     - in
     - 1
     - east
     - advance enable, unregistered, drives the rank clock gates and the lookup enable
   * - ``in_valid``
     - in
     - 1
     - west
     - tag-decoded pixel valid, taken into rank 2 when ``adv`` = 1
   * - ``in_tag``
     - in
     - 2
     - west
     - tag, passed through
   * - ``in_rgb``
     - in
     - 30
     - west
     - R 29:20, G 19:10, B 9:0
   * - ``in_table``
     - in
     - 1
     - west
     - table select, 0 image, 1 graphics
   * - ``in_black_only``
     - in
     - 1
     - west
     - black-only flag
   * - ``out_valid``
     - out
     - 1
     - east
     - rank 16 valid
   * - ``out_cmyk``
     - out
     - 42
     - east
     - tag 41:40, C 39:30, M 29:20, Y 19:10, K 9:0
   * - ``ink_limit``
     - in
     - 12
     - west
     - applied ink limit, changed only while stopped and empty
   * - ``node_write``
     - in
     - 1
     - west
     - one node write
   * - ``node_bank``
     - in
     - 2
     - west
     - bank n mod 4
   * - ``node_word``
     - in
     - 9
     - west
     - word 256t + (n div 4)
   * - ``node_data``
     - in
     - 30
     - west
     - C 29:20, M 19:10, Y 9:0
   * - ``curve_write``
     - in
     - 1
     - west
     - one curve entry write
   * - ``curve_select``
     - in
     - 1
     - west
     - 0 black generation, 1 undercolor removal
   * - ``curve_index``
     - in
     - 7
     - west
     - entry
   * - ``curve_data``
     - in
     - 10
     - west
     - entry value
   * - ``bist_enable``
     - in
     - 1
     - west
     - macros on their BIST port
   * - ``bist_access``
     - in
     - 1
     - west
     - BIST memory enable
   * - ``bist_write``
     - in
     - 1
     - west
     - BIST write
   * - ``bist_read``
     - in
     - 1
     - west
     - BIST read
   * - ``bist_addr``
     - in
     - 9
     - west
     - BIST word address
   * - ``bist_data``
     - in
     - 1
     - west
     - background, a word of all zeros or all ones
   * - ``bist_check``
     - in
     - 1
     - west
     - compare this read
   * - ``bist_expect``
     - in
     - 1
     - west
     - expected background
   * - ``bist_fail``
     - out
     - 4
     - west
     - one fail bit for each bank
   * - ``scan_mode``
     - in
     - 1
     - west
     - clock gates' test enable
   * - ``scan_en``
     - in
     - 1
     - west
     - scan enable
   * - ``scan_in``
     - in
     - 3
     - west
     - lane chains 0 to 2
   * - ``scan_out``
     - out
     - 3
     - west
     - lane chains 0 to 2, each from a falling-edge lockup latch, low in the RTL until stitched

A beat given on ``in_valid`` in cycle t with ``adv`` = 1 stands on ``out_valid`` and ``out_cmyk`` in cycle t + 15
when ``adv`` stays 1, through ranks 2 to 16. A lane rank moves only in a cycle with ``adv`` = 1.

The top sends ``node_write`` and ``curve_write`` only while conversion is stopped and the pipeline is empty, so a
loader write never meets a lookup, and the lane may assert this. A node write given at the lane's ports in cycle t
reaches the macro pins in cycle t + 1 and is written at the edge that ends it. A curve write given in cycle t sets
its entry at the same edge, and one with ``curve_index`` of N or more changes nothing. The macros' functional enable
is a lookup (a valid rank-3 beat with ``adv`` = 1) or a node write.

Every ``bist_*`` input is registered once at the lane's input, in one copy of the registers for each bank, and
drives the macros' BIST pins from that register, so the guard cycles that the top's MBIST controller keeps around
each change of ``bist_enable`` reach the pins unchanged. ``bist_fail[b]`` is high in cycle t + 4 when the read given
at the lane's ports in cycle t (``bist_access``, ``bist_read`` and ``bist_check`` all high) returned a 32-bit word
that differs from ``{32{bist_expect}}``, and low otherwise. The bit is a result for each read and is not sticky, and
the top keeps the sticky fail bits.

The lane's ports are budgeted at 3.5 ns each way at 8.695 ns, which leaves 4.945 ns inside the lane. ``adv`` has
the same budget from the top's flip-flop to the lane's east pin, and 4.945 ns across the lane to its clock gates.
``scan_out`` has 2.0 ns of output delay in every mode, because its lockup latch launches on the falling edge. The
scan ports, ``adv`` and the BIST ports stand in the lane's RTL, so that its LEF and RTL agree.
