Lenhamor-CSC specification
==========================

Lenhamor-CSC is the color conversion and black generation block of an industrial printer raster controller. It
takes composited RGB pixels from the compositor, four in each cycle, and hands CMYK pixels to the halftoner at the
same rate. It is built in IHP SG13G2 and runs at 115 MHz (8.695 ns).

Four identical lanes do the conversion, one pixel each. A lane places its pixel in a 9x9x9 color table held in four
SRAM banks, interpolates C, M and Y over one of six tetrahedra, generates black and removes undercolor with two
programmable curves, and scales C, M and Y down where the total ink would exceed the limit. The top holds the work
that all lanes share: the I/O stages, tag decode, the table loader, the ink-usage counters, the AHB-Lite register
file, the MBIST controller and an IEEE 1149.1 TAP. Each lane (``csc_lane``) is a hardened partition, placed four
times as ``u_lane0`` to ``u_lane3`` in the top (``csc_top``).

The ports, registers and TAP instructions are listed in the interface document, which also gives the outcome
wherever two requests meet on one resource. This document gives the design behind them.

Data flow
---------

A beat of four pixels enters the west column, where the input stage registers it and tag decode turns each pixel's
2-bit object tag into a table select and a black-only flag. Pixel p goes to lane p, which converts it in fifteen
register ranks and hands it to the output stage in the east column. The output stage puts the four results on the
output port and keeps the pipeline moving with one advance enable, ``adv``.

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Work
   * - input stage
     - ``pix_clk``
     - port register and one skid entry, ``rgb_ready`` from a flip-flop
   * - tag decode
     - ``pix_clk``
     - a four-entry map from tag to table select and black-only flag
   * - output stage
     - ``pix_clk``
     - output port register, two-entry skid buffer, ``cmyk_valid`` from a flip-flop, advance enable
   * - ink counters
     - ``pix_clk``
     - 48-bit saturating sums of C, M, Y and K over the pixels that leave, snapshot and clear
   * - table loader
     - ``pix_clk``
     - node and curve writes from the register file, to all four lanes at once
   * - pixel-side configuration
     - ``pix_clk``
     - the applied copies of the ink limit and the tag map, run state, tables-valid flag
   * - register file
     - ``fab_clk``
     - AHB-Lite slave with control, status, configuration, table access and ink readout
   * - MBIST controller
     - ``pix_clk``
     - March C- on all 16 macros at once, a sticky fail bit for each macro
   * - TAP
     - ``tck``
     - IEEE 1149.1 controller with BYPASS, IDCODE and the MBIST control and status registers

Pixel streams
-------------

Both streams use a valid and ready handshake, and a beat moves in a cycle where both are high. Pixel p of a beat
(p = 0 first in line order) is ``rgb_data[32p+31:32p]``, with the tag in bits 31:30 and R, G and B in bits 29:20,
19:10 and 9:0. It leaves as ``cmyk_data[42p+41:42p]``, with the same tag in bits 41:40 and C, M, Y and K in bits
39:30, 29:20, 19:10 and 9:0. Pixel p is always converted by lane p, so the order of pixels in a line is kept.

While conversion runs and the sink is ready, ``rgb_ready`` stays high and the block takes one beat in every cycle.
A 1,024-pixel line is 256 beats in 256 consecutive cycles, which the testbench reports as ``line_cycles``.

Conversion
----------

Every lane computes exactly the integer arithmetic below, and the reference model computes the same. All colorant
values are 10 bits (0 to 1023).

Lattice and tetrahedron
~~~~~~~~~~~~~~~~~~~~~~~

For each of R, G and B, bits 9:7 give the cell index (0 to 7) and bits 6:0 the fraction (0 to 127). Node index i
stands for the input value 128i, so node 8 stands for 1024 and the top cell reaches past full scale.

The three axes are sorted by fraction, largest first. Equal fractions keep the order R, G, B. We call the sorted
fractions f1 >= f2 >= f3 and their axes a1, a2 and a3. The tetrahedron's vertices are

- V0, the cell origin (r0, g0, b0),
- V1, one step from V0 along a1,
- V2, one step from V1 along a2,
- V3 = (r0 + 1, g0 + 1, b0 + 1).

The tetrahedron code follows the order (a1, a2, a3): 0 for (R, G, B), 1 for (R, B, G), 2 for (G, R, B), 3 for
(G, B, R), 4 for (B, R, G) and 5 for (B, G, R). A pixel with R and G fractions both 40 and a B fraction of 90 is
therefore sorted as (B, R, G), code 4.

Table banks
~~~~~~~~~~~

Node (r, g, b) has the linear index n = 81r + 9g + b (0 to 728). It is stored in bank n mod 4 at word
256t + (n div 4), where t is 0 for the image table and 1 for the graphics table. A word holds C in bits 29:20, M in
19:10 and Y in 9:0, and bits 31:30 are written as zero. Words 183 to 255 and 439 to 511 are not used.

Each step along an axis adds 81, 9 or 1 to the index, and all three are 1 mod 4. Vertex v of any tetrahedron
therefore lies in bank (n0 + v) mod 4, where n0 is the origin's index, and the four vertices always land in four
different banks. The address side uses n0 mod 4 to steer each vertex address to its bank, and the read side uses
the same amount, delayed by the read latency, to rotate the four bank words back into vertex order.

Interpolation
~~~~~~~~~~~~~

The weights are w0 = 128 - f1, w1 = f1 - f2, w2 = f2 - f3 and w3 = f3, which sum to 128. Each colorant X of C, M
and Y is

   X = (w0 X0 + w1 X1 + w2 X2 + w3 X3 + 64) >> 7

where Xv is that colorant's value at vertex v. The result rounds half up and never exceeds 1023.

The lane takes the products in pairs, vertices 0 and 1 and vertices 2 and 3. Every weight bit gives one
partial-product row, the node value shifted by the bit's position, so the first pair has 15 rows (8 from w0 and 7
from w1) and the second 14. Rank 7 reduces each pair's rows with six levels of carry-save adders to a sum row and
a carry row and registers them, with no carry-propagate add in that rank. Rank 8 adds the four rows of each
colorant and 64 and keeps bits 16:7. Every row is kept to 17 bits, that is modulo 2^17, and the result is still
exact because a pair's sum is at most 128 x 1023 = 130,944 and the whole sum with 64 at most 131,008, both below
2^17. Rank 7 holds twelve such rows in each lane, and synthesis drops their bits that are always zero, such as
bit 0 of every carry row.

Black generation and undercolor removal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane holds two curves in flip-flops, black generation (curve 0) and undercolor removal (curve 1), each of N =
``CURVE_ENTRIES`` entries of 10 bits. N is 31, set in the package from the second trial synthesis (section Cell
budgets), and any N from 17 to 65 works with the same arithmetic. With m = min(C, M, Y), the curve position is
p = m (N - 1). Its upper bits give the entry index i = p >> 10 and its low ten bits the fraction f = p & 1023.
Because m is at most 1023, p is below 1024 (N - 1), so i never exceeds N - 2 and entry i + 1 always exists. For
either curve T the value is

   T(m) = (T[i] (1024 - f) + T[i+1] f + 512) >> 10.

K is the black-generation value and U the undercolor-removal value. Undercolor removal gives C1 = max(C - U, 0),
and M1 and Y1 alike. The floor at zero is needed because a programmed curve can exceed its own input.

The lane does not take i from the product, since the multiply ahead of an N-way entry select did not fit in rank 9.
Rank 9 forms the minimum and compares it with the segment starts ceil(1024k / (N - 1)), and i is the highest k whose
start m reaches. m reaches start k exactly where m (N - 1) >= 1024k, so the comparisons give the same i as the
product's upper bits for every m. Of entries i and i + 1 one is even and one is odd, so each curve is read as its
even and its odd entry through one-hot selects over half the entries, and an odd i puts the odd entry at the low
end. Rank 9 registers the even and odd entries of both curves, the parity of i and the fraction, which a constant
multiply forms beside the comparisons, and rank 10 interpolates.

Written out, the interpolation is T[i] + 512 plus, for each fraction bit j, 2^j times T[i+1] where bit j of f is
1 and T[i] where it is 0, all shifted right by 10. That gives ten multiplexed rows instead of twenty AND rows. For
an odd i the odd entry is T[i], so row j takes the odd entry exactly where bit j of f differs from the parity of
i, and the first term is the odd entry for an odd i. Rank 9 therefore registers f XOR the parity in place of f,
and rank 10 needs no swap of the two entries. With i = 3 and f = 0b1000000000, for example, rows 0 to 8 take
the odd entry T[3] and row 9 the even entry T[4].

Neutral text
~~~~~~~~~~~~

Where the tag's black-only flag is set and R, G and B are equal in bits 9:1, the lane puts out C = M = Y = 0 and
K = 1023 - R. The table, the curves and the ink limit play no part for such a pixel. Any other pixel is converted
normally, including a black-only pixel whose channels differ above bit 0.

Bit 0 is left out because text from the compositor's renderer arrives as gray whose channels differ in the least
significant bit, and through the table such a pixel printed with colored fringes. The compare drops bit 0 and nothing
more, so values on either side of an even boundary still differ. R = 201 and G = 202 (0011001001 and 0011001010)
differ in bits 1 and 0, and such a pixel is converted through the table. K always takes all ten bits of R.

.. list-table:: Neutral-text examples (black-only unless stated)
   :header-rows: 1
   :widths: 30 30 40

   * - R, G, B
     - C, M, Y, K
     - Reason
   * - 200, 201, 200
     - 0, 0, 0, 823
     - equal in bits 9:1
   * - 201, 202, 201
     - through the table
     - bit 1 differs
   * - 200, 201, 200, tag without black-only
     - through the table
     - not black-only
   * - 1023, 1022, 1023
     - 0, 0, 0, 0
     - equal in bits 9:1
   * - 0, 1, 1
     - 0, 0, 0, 1023
     - equal in bits 9:1

Release 1.1 compared all ten bits. Release 1.2 brought the compare on bits 9:1 to the release 1.1 layout as a
metal-only change (section Release 1.2 ECO), and the RTL now holds it directly.

Ink limit
~~~~~~~~~

The ink limit L is 12 bits (0 to 4095). With S = C1 + M1 + Y1 + K and D = C1 + M1 + Y1, a pixel with S > L and
D > 0 is scaled with the quotient

   q = floor(1024 max(L - K, 0) / D)

and C2 = (C1 q) >> 10, and M2 and Y2 alike. K is never changed. Any other pixel leaves with C2 = C1, M2 = M1 and
Y2 = Y1. Since S > L means L - K < D, q is at most 1023, and the scaled sum C2 + M2 + Y2 never exceeds L - K. Where
K alone exceeds L, q is 0 and the pixel leaves with black only. The lane tests the same condition as D > A with
A = max(L - K, 0), which selects exactly the same pixels.

Worked examples
~~~~~~~~~~~~~~~

The first example takes an image-table pixel through every step with N = 31. The table holds the plain inverse,
node (r, g, b) = (1023 - min(128r, 1023), 1023 - min(128g, 1023), 1023 - min(128b, 1023)). The black-generation
curve holds 16i and the undercolor-removal curve 12i at entry i, and the ink limit is 1000.

.. list-table:: Example pixel R = 300, G = 700, B = 650
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Values
   * - cells and fractions
     - R 2 and 44, G 5 and 60, B 5 and 10
   * - order and code
     - (G, R, B), code 2, so f1 = 60, f2 = 44, f3 = 10
   * - vertices
     - (2, 5, 5), (2, 6, 5), (3, 6, 5), (3, 6, 6)
   * - indices, banks and words
     - 212, 221, 302, 303 in banks 0, 1, 2, 3 at words 53, 55, 75, 75
   * - weights
     - 68, 16, 34, 10
   * - interpolated C, M, Y
     - 723, 323, 373 (for example C = (84 x 767 + 44 x 639 + 64) >> 7 = 92,608 >> 7)
   * - curve position
     - m = 323, p = 323 x 30 = 9,690, i = 9, f = 9,690 - 9 x 1024 = 474
   * - segment starts
     - 308 for k = 9 and 342 for k = 10, so m reaches start 9 and i = 9, an odd segment with entry 9 at the low end
   * - K and U
     - K = (144 x 550 + 160 x 474 + 512) >> 10 = 151, U = (108 x 550 + 120 x 474 + 512) >> 10 = 114
   * - after undercolor removal
     - C1 = 609, M1 = 209, Y1 = 259, S = 1,228, D = 1,077
   * - ink limit
     - q = floor(1024 x 849 / 1,077) = 807
   * - output
     - C = 479, M = 164, Y = 204, K = 151, a total of 998 against L = 1000

In the second example the undercolor curve exceeds its input. With N = 31, the undercolor-removal curve holds 0 at
entry 0 and 60 at entry 1, and the pixel interpolates to C = 32, M = 500, Y = 500. Then m = 32, p = 960, i = 0 and
f = 960, so U = (60 x 960 + 512) >> 10 = 56 and C1 = max(32 - 56, 0) = 0, where plain 10-bit subtraction would have
wrapped to 1,000. M1 and Y1 are 444.

In the third example a black-only tag carries R = G = B = 200. The pixel leaves as C = M = Y = 0 and K = 823, also
with an ink limit of 500.

Pipeline
--------

Ranks and latency
~~~~~~~~~~~~~~~~~

The block has 17 register ranks from port to port. The top adds exactly two, the input port register and the
output port register, with no feed register in the west column and no capture register in the east column.

.. list-table:: Register ranks
   :header-rows: 1
   :widths: 10 28 62

   * - Rank
     - Where
     - Work done before it
   * - 1
     - top, west column
     - input port register, with its skid entry beside it
   * - 2
     - lane input register
     - tag decode to table select and black-only flag
   * - 3
     - address registers at the macros
     - cell indices, fractions, tetrahedron, vertex indices, bank addresses
   * - 4
     - inside the macro
     - the macro samples its address
   * - 5
     - read-data registers at the macro pins
     - macro access
   * - 6
     - vertex registers
     - 120-bit bank-to-vertex rotate
   * - 7
     - lane
     - four weights times four vertices per colorant, reduced in pairs of vertices to two carry-save rows a pair
   * - 8
     - lane
     - sum of each colorant's four rows, rounding
   * - 9
     - lane
     - minimum of C, M and Y, curve position, entry select, read of the even and odd entries of both curves
   * - 10
     - lane
     - both curve interpolations
   * - 11
     - lane
     - undercolor removal with its floor, neutral-text override, ink sums
   * - 12 to 15
     - lane
     - restoring division of the allowed ink by the CMY sum, 10 quotient bits
   * - 16
     - lane output register
     - C, M and Y times the quotient, final select
   * - 17
     - top, east column
     - output port register, head of the skid buffer

A beat that stands on the input port in cycle c with ``rgb_ready`` high is sampled into rank 1 at the end of that
cycle and moves one rank in each cycle, so it stands on the output port in cycle c + 17 when the sink is always
ready. The latency is exactly 17 cycles and constant, since bubbles advance with the pipeline. The band sequencer
upstream relies on this figure, and the requirements allow at most 20. Every testbench run without backpressure
measures it as ``latency_cycles``.

Advance enable
~~~~~~~~~~~~~~

The pipeline advances as a whole. The output stage computes one enable, ``adv``, in a flip-flop in the east column
and sends it in the same cycle to every lane and to the input stage. The RTL has one such flip-flop, reset to 0. The
physical flow may duplicate it, and every copy then has the same inputs. A lane rank moves (valid bit and data) only
in a cycle with ``adv`` = 1, and it holds otherwise. In a lane, ``adv`` and each rank's valid bit drive that rank's
clock gate, and the macros' functional enable for a lookup is gated by ``adv`` as well. A macro keeps its read data
while it is not read, so a stall needs no buffer after the macros. ``adv`` is the lane's one unregistered input and
enters on its east edge.

The output stage has the port register and two skid entries. The port register must load in the cycle after a
transfer, or the next cycle would show the same beat twice, so ``cmyk_ready`` cannot stop at a lone flip-flop. It
passes through about three gates into the port register's clock-gate enable, the occupancy registers (the valid bit
and the skid count) and the ink counters' first register, and these form the port's register stage. The loop from
``cmyk_ready`` to ``adv`` therefore holds two registers, the occupancy registers and ``adv`` itself. A stop of the
sink in cycle t reaches the occupancy registers in cycle t + 1 and ``adv`` in cycle t + 2, so the lanes deliver two
more beats after the port register has stalled, and each needs a skid entry. The rule is

   adv(next) = 1 where cmyk_valid + skid_count + adv <= 2,

which holds every beat already held plus those of this cycle and the next with the sink assumed stopped. No beat is
dropped or duplicated, and a beat in the skid buffer leaves before any later one.

The input stage has the port register and one skid entry. ``rgb_ready`` comes from a flip-flop, so a beat can be
accepted in a cycle where ``adv`` has already fallen. That beat waits in the skid entry, and ``rgb_ready`` falls in
the next cycle. ``rgb_ready`` is high only while the run state is on and the skid entry will be free.

Control
-------

Run and stop
~~~~~~~~~~~~

The register file's ``CTRL`` register carries two bits, RUN and TABLES_VALID, which it sends to the pixel side as a
command. The pixel side keeps the actual run state and answers each command. Software loads the tables and curves,
then writes RUN = 1 with TABLES_VALID = 1. RUN = 1 is refused with an AHB-Lite ERROR unless TABLES_VALID is 1 in the
same write, the MBIST is idle and the pixel domain is out of reset. A write that sets TABLES_VALID while the MBIST
runs or the pixel domain is in reset also ends with ERROR, since the tables are about to be overwritten or may be
damaged. Any other write of RUN = 0 is accepted. The input then closes, and the beats already inside drain to the
halftoner as the sink takes them.

Conversion is stopped when the run state is off and ``rgb_ready`` is low. The pipeline is empty when no valid beat
stands in rank 1, in the input skid entry or in any lane rank up to 16. Beats in the output stage are already
converted and do not count. One flip-flop in the input stage, reset to 1, holds "stopped and empty" (``rgb_ready``
low and no valid beat in rank 1, the skid entry or a copy of the lane ranks' valid bits kept in the west column).
The pixel side's checks use this flip-flop with the run state off, and ``STATUS.PIPE_EMPTY`` shows it. With the sink
ready, the pipeline empties within 16 cycles after ``rgb_ready`` falls.

TABLES_VALID is software's statement that the tables and curves are loaded. It is cleared by a pixel-domain reset,
which can damage the SRAM contents and clears the curves, and by the end of each MBIST run, which overwrites the
tables. Conversion can then only start again after a new load and a new write of TABLES_VALID.

Tables and curves
~~~~~~~~~~~~~~~~~

The loader takes node and curve writes from the register file and performs each one in all four lanes in the same
cycle, so the lanes always hold identical tables. A node write goes to bank n mod 4, word 256t + (n div 4), through
the macros' functional port. A curve write sets one entry of one curve in every lane.

Table and curve writes are accepted only while conversion is stopped and the pipeline is empty, the MBIST is idle
and the pixel domain is out of reset. Any other write ends with ERROR and changes nothing. Every beat is therefore
converted with the tables and curves that were loaded when it entered, and a loader write never meets a lookup on a
bank.

The pixel side executes a command in the pixel cycle in which it sees the request. An accepted node or curve write
leaves the loader as a one-cycle ``node_write`` or ``curve_write`` pulse in the next cycle, to all four lanes. The
bank, word, entry and data lines are not reset and hold their values until the next accepted write. A lane
registers the loader inputs once, and a node write then goes around the lookup address register through a 2:1
address multiplexer into the macro (timing at the lane's ports in the interface document, section Integration notes
for csc_lane). A lane ignores a curve write with an entry of N or more, which the register file has already answered
with ERROR.

The pixel side answers an accepted loader write only once the write has landed. A node write executed in pixel
cycle e leaves as a pulse in cycle e + 1, passes the lane's input register and is written by the macro at the edge
that ends cycle e + 2, and a curve entry is written at the same edge. The answer toggle flips at the edge that ends
cycle e + 3, three cycles later than for any other command, and the pixel side takes no new command until then. A
pixel reset before that edge clears the answer toggle, so the register file ends the transfer with ERROR. An OKAY
is therefore never given for a write that a pixel reset cut off. A loader write that the pixel side refuses is
answered in the cycle it executes, like any other command.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

The ink limit and the tag map are written in the register file and sent to the pixel side as one held copy with a
toggle pair. The pixel side takes each copy into a held register of its own when it arrives and answers at once, so
the register file can send the next copy without waiting for the first to be applied. A newer copy thus replaces a
pending one within one round trip. The pixel side applies a copy only while conversion is stopped and the pipeline
is empty, either in the cycle it arrives or, for a held copy, in the first cycle in which both hold. The applied
configuration thus never changes while a beat is inside ranks 1 to 16, and ``STATUS`` shows CONFIG_PENDING until
the copy with the latest values has been applied.

A ``CTRL`` write with RUN = 1 must not start a run while a newer copy is still crossing, or the page would be
converted with the older values. The command word therefore carries the value that the copy request toggle will
have once the values present at the write have been sent, and the pixel side holds a RUN = 1 command until its
synchronized copy request shows that value. No other write can come while the command stalls, so one bit is
enough. With a copy crossing, the ``CTRL`` write stalls longer (interface document, section AHB-Lite slave).
Software that wants a new configuration for the next page can still wait for CONFIG_PENDING to clear before it
sets RUN.

Ink counters
~~~~~~~~~~~~

Four 48-bit counters sum C, M, Y and K over every pixel of every beat that leaves the output port (``cmyk_valid``
and ``cmyk_ready`` both high). They saturate at 2^48 - 1, which a counter reaches after about ten minutes of full-rate
conversion at full coverage (4 x 1023 per cycle).

SNAPSHOT and CLEAR are independent bits of one command, which the pixel side turns into pulses in the cycle after
it executes the command. A pulse in pixel cycle j cuts the count between the beats that leave in cycles j - 1 and
j. SNAPSHOT copies all four counters as they stood before the beat of cycle j, and CLEAR restarts them from that
beat, so no beat is lost or counted twice, and both together do both. The add is split into four 12-bit quarters
one cycle apart, with the carry registered between them, and the snapshot takes each quarter in step with it.

A beat's fire (``cmyk_valid`` and ``cmyk_ready`` both high) and its four colorant sums are registered twice
before they reach the count. The first register takes the sums whether the sink takes the beat or not, so
``cmyk_ready`` from the port enters one flip-flop and nothing else. The SNAPSHOT and CLEAR pulses pass one register
beside the first, so a beat that leaves in cycle j and a pulse in cycle j meet the count in the same cycle, j + 2.

Software reads the snapshot as one selected 32-bit word at a time, fetched from the pixel side, so only 32 bits and
their handshake leave the east column. The counters register ``ink_select`` where it arrives from the control
island, and the selected word is driven from a register, ``ink_word``, which follows ``ink_select`` two cycles later
and shows a new snapshot from cycle j + 7. An ``INK_DATA`` fetch sets ``ink_select`` in the cycle after it executes
and samples ``ink_word`` three cycles after it executes. The answer to the ``INK_CTRL`` command and the next command
each cross three synchronizer stages, so a fetch that follows the command's OKAY samples ``ink_word`` well after
cycle j + 7. A counter that has saturated reads as all ones
(0xFFFF_FFFF for bits 31:0 and 0x0000_FFFF for bits 47:32).

Clocks and crossings
--------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 12 20 56

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Registers
   * - ``pix_clk``
     - 8.695 ns
     - 0.25 and 0.05 ns
     - lanes, I/O stages, tag decode, loader, ink counters, MBIST controller, pixel-side configuration
   * - ``fab_clk``
     - 10.0 ns
     - 0.30 and 0.05 ns
     - AHB-Lite slave and register file
   * - ``tck``
     - 80 ns
     - 0.30 and 0.05 ns
     - TAP controller and its data registers

The three clocks are mutually asynchronous. Each has its own reset (``pix_rst_n``, ``fab_rst_n``, ``trst_n``),
asserted asynchronously and released through a two-stage reset synchronizer of its own domain. The pixel clock
enters at the middle of the lower leg's west edge, and ``fab_clk`` and ``tck`` on the south edge with their ports.
Synchronizers, reset synchronizers, clock gates and the SRAMs sit behind wrapper modules.

Clock trees
~~~~~~~~~~~

Each level builds its own trees from its clock ports, in clusters of at most 8 sinks within 60 um, since the kit's
fanout limit of 8 holds on clocks too, with a buffer at least every 100 um in the lane and every 200 um at the top.
The top routes its clock nets on Metal3 to TopMetal1 and estimates them with those layers' resistance (section
Insertion delay). The tree builder then cuts every clock wire that runs too long with a buffer. In a lane each SRAM
takes its clock from a buffer of its own, a twin of the one that clocks its read-data registers' gate, so that the
macro is never clocked later than those registers. The top's pixel tree is balanced against the lanes' insertion
delay, as their timing views give it.

A fix-up then reworks the few places where the built tree serves its sinks badly. It judges by clock arrival at the
slow corner on placement estimates, against the mean arrival of the register's own clock as the sign-off takes it:

- Port registers more than 0.2 ns before their clock's mean get a branch of their own. Where their leaf also clocks
  other registers, the port registers move to a new leaf buffer (the tree's own buffer, at their centroid) that the
  old leaf feeds, which is their first stage. A leaf that holds port registers only gets buffer stages ahead of its
  leaf buffer, one a round, until every port register on it is within 0.2 ns. Leaves that share a branch with no
  other load share their stages. No other register is delayed with them, and the leaf buffer still drives the
  registers, so their clock slew is unchanged.
- A register or lockup latch that the long-wire repair left below one of its buffers moves to a leaf of its own tree
  that lies outside every repair buffer's subtree, has room for it and arrives within 0.2 ns of the clock's mean, the
  nearest first. The registers of a leaf that a repair buffer feeds alone count as left below it. Such a register
  on a leaf net that already arrives within 0.2 ns of the mean stays there. A leaf within 100 um takes the register
  itself. A farther one feeds a new leaf buffer beside the register, so that no long stub
  hangs on a leaf net. Each move is timed again and kept only where the register lands within 0.2 ns of the mean and
  the other registers of the target leaf (or of its branch) end no farther from it than 0.2 ns or than they were. A
  register that finds no such leaf stops the stage.
- Each other register or lockup latch that the tree builder leaves on a branch net gets a local leaf buffer. A leaf
  net that also holds one of the builder's dummy loads is no branch, and its registers stay on it. Port registers
  on these buffers get their own branches as above.
- Each lane clock pin that shares its net gets a buffer at the pin.
- A clock buffer over the fanout limit is split.
- A clock buffer that the moves above leave without a load is removed with its net, and so is the buffer above it
  once that one drives nothing. The builder's dummy loads, which have no output net, stay.

Every port register's arrival and offset from the mean is written to the tree stage's port register report. Port
registers are found by the sign-off's rule (end points of paths from the data inputs, start points of paths to the
outputs), so no register is named in the flow. The tree stage applies it with ``scan_mode`` and ``scan_en`` held at
0 as in func mode. Left free, as the flow's own mode leaves them, ``scan_en`` reaches every scan enable, and at the
top 1,485 of the 1,497 pixel registers counted as port registers. The report also gives each clock's port skew at
the slow and fast corners. The port budgets count from the built tree's mean arrival, so the constraints are read
again before timing repair.

Port skew is held to 0.4 ns at each level and every corner, 0.1 ns inside the sign-off's bar of 0.5 ns for a level
with macros, so that the port budgets keep that much in hand against the tree's spread. ``make port-skew`` reads
each level's worst figure from its sign-off and fails above 0.4 ns.

Insertion delay
^^^^^^^^^^^^^^^

The top's pixel tree is balanced against the lanes, so the top's insertion delay is the arrival at the lanes'
clock pins plus a lane's own insertion delay. The pix_clk port is at the west end of the middle channel. The pins
of lanes 1 and 2 face that channel, 1,020 um from the port, and the pins of lanes 0 and 3 face the south and north
margins, 2,126 um of route from it, since the lanes block every routing layer and the route runs down the west
column and along the margin. Release 1.3 put a buffer every 100 um and estimated clock wires at the platform's
2.49 ohm/um, a Metal2 figure. Lanes 0 and 3 then took 21 stages of about 84 ps, 1.79 ns, and with the lane's
1.96 ns the top's registers came to 3.75 ns (sign-off, slow corner).

The grade's top puts a buffer every 200 um and routes its clock nets on Metal3 to TopMetal1, estimated with the
lower layer of each direction (Metal3 across at 1.54 ohm/um, Metal4 upright at 0.63 ohm/um). The target at the
slow corner is a top insertion delay (the sign-off's mean arrival of ``pix_clk`` at the top's registers) below
release 1.3's 3.75 ns, at most 3.7 ns, and port skew of at most 0.4 ns at both levels and every corner. A tree on
Metal4 to TopMetal1 alone reached the lane pins at 1.46 to 1.48 ns and the registers at 3.65 ns, but the global
router's repair pass then disabled the spacing rule on the run around lane 2 (``clknet_4_9_1_pix_clk_regs``,
GRT-0273) and stopped with GRT-0183, so that tree was not routed.

.. list-table:: Top pixel tree at 8.0 ns after the tree stage, placement estimates
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Metal4 and above
     - Metal3 and above
   * - ``pix_clk`` mean arrival at the top's registers, slow corner
     - 3.846 ns
     - 3.649 ns
     - 3.803 ns
   * - Spread of those arrivals, slow corner
     - 3.656 to 4.312 ns
     - 3.384 to 3.850 ns
     - 3.449 to 4.114 ns
   * - Port branches and delay stages of the fix-up
     - 41 stages on 24 leaves
     - 6 branches, 6 stages
     - 6 branches, 18 stages
   * - Port skew, slow / fast corner
     - not reported
     - 0.172 / 0.105 ns
     - 0.166 / 0.134 ns
   * - Worst setup slack of func, capture and mbist / hold, slow corner
     - at 8.695 ns
     - +0.364 / +0.146 ns
     - +0.305 / +0.153 ns
   * - Worst hold slack, fast corner
     - at 8.695 ns
     - +0.100 ns
     - +0.100 ns

The 8.0 ns figures come from the tree stage of the builds at commits 2f407a7 (Metal4) and bf99127 (Metal3), with
the routed 8.0 ns lane's views, the hold and setup from the cts_timing sessions (OCV, uncertainty, scan and clock
gates in every mode at the pixel clock). Release 1.3's figures are its tree stage's at 8.695 ns. The worst setup
path of both 8.0 ns trees is a bound between clocks or a ``fab_clk`` path, and the worst between ``pix_clk``
registers reads +0.52 ns (Metal4) and +0.35 ns (Metal3). On the Metal3 tree ten registers below a
repair buffer move 22 to 973 um, ``u_input_stage/pipe_empty`` and the lockup latches ``scan_lockup_9_1`` to
``11_1`` among them, and land within 0.13 ns of the mean. Two registers of the ink counters that already arrive
near the mean stay.

Routed, and read on the flow's own extraction in func mode, the Metal3 top reaches the lane pins at 1.15 to
1.39 ns and its registers at a mean of 3.409 ns (3.183 to 3.929 ns) at the slow corner, with port skew of 0.173 ns
at the slow corner and 0.097 ns at the fast one (484 port registers). Release 1.3's sign-off read 3.755 ns and
0.249 ns. The lane's tree, which the grade leaves as it was, reads 2.035 ns and port skew of 0.310 ns and 0.128 ns
the same way. The sign-off of the grade has not been run on these trees.

Spacing rule
^^^^^^^^^^^^

The upper nets of both levels' trees carry a double-spacing rule, ``CSC_CLOCK_SPACING``, with the default width
and twice the minimum spacing on every signal routing layer (0.42 um on Metal2 to Metal5, 3.28 um on TopMetal1). An
upper net is a clock net that has a load and no clock pin of a register, latch, clock gate or macro among its loads,
as the crosstalk check sorts them (section Crosstalk). The rule therefore covers the trunks and branches, the
builder's delay buffers, the long-wire repair and the fix-up's port branches and stages, and leaves the leaf nets
to the technology's rules. A net that a buffer or inverter drives from a clock net is made a clock net first,
because the resizer's repair buffers leave theirs as signal nets.

The tree builder gives no rule (``-apply_ndr none``). Its own rule covered only the nets of its own tree (223 of
the lane's 834 clock nets and 60 of the top's 875 in release 1.2), and repair_timing after the tree stopped with
ODB-0445 on a tree built with it. The flow gives the rule in the hook before global routing, after the tree, its
repair, the scan-link padding and legalization, and again after global routing's repair for any net that it added.
After detailed routing the route stage fails where an upper net has no rule or no wire, or where a marker of the
router's report names one. ``make clock-spacing`` checks both final databases in the same way against the reports
of the route stage and of the routed-database repair, and its self-test must fail a copy with the rule taken from
one upper net and a report with a marker added on that net.

The router keeps the rule in a fresh route (the 8.0 ns build: 351 upper nets in the lane and 332 at the top, no
marker on any). Loaded again from the routed database, as the routed-database repair loads it, it counts more
violations in its first pass (286 in the lane against 19 in release 1.3, 156 at the top against 136) and clears them
in three or four passes, so the lane's repair took 9.8 minutes against 3.4.

Crossing forms
~~~~~~~~~~~~~~

Every signal that crosses between clocks uses one of three forms.

1. A level or a toggle goes through a synchronizer of the receiving clock.
2. Multi-bit data is held stable by its sender and qualified by a synchronized toggle. The receiver takes the data
   when it sees the toggle change.
3. A reset is released through the reset synchronizer of its domain.

The register file talks to the pixel side through request and answer toggle pairs. Commands (``CTRL``, node and
curve writes, ink commands and ink word fetches) share one pair with a held command word, since AHB-Lite presents
only one transfer at a time. Configuration copies have their own pair. The pixel side's state for ``STATUS`` and
``CTRL`` reads crosses as levels. The TAP sends the MBIST start as a toggle, and the pixel side returns the MBIST
status as a held word with a toggle pair.

Held data is left out of its sender's reset, so that a reset never changes it while the other side may be taking
it. The command word and the configuration copy keep their values through a fabric reset, and the answer's error
flag and read data keep theirs through a pixel reset. ``STATUS.CONFIG_PENDING`` is formed in the fabric domain from
its values not yet sent, its own request toggle against the synchronized answer, and the pixel side's level that
says a held copy waits to be applied. That level changes in the same pixel cycle as the answer toggle and crosses
in two stages against the answer's three, so it is seen no later than the answer and CONFIG_PENDING never drops
between the two.

Handshakes across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain's reset-active level is a flip-flop that its reset clears and that rises in the first cycle after the
release. The fabric and pixel levels are each synchronized into the other domain, and the pixel level into the TAP
domain and the TAP level into the pixel domain. These synchronizers reset to "out of reset" with their own domain,
except the TAP level's synchronizer in the pixel domain and the pixel level's synchronizer in the fabric domain,
which have no reset. The fabric domain's synchronizers of the pixel side's run state, TABLES_VALID, PIPE_EMPTY,
MBIST_ACTIVE and held-copy level have no reset either, so they keep sampling through a fabric reset and hold the
pixel side's state by the first transfer that completes normally after it. Each takes its input within two
``fab_clk`` cycles, well inside the shortest reset. In the receiving domain a reset-active level clears the
receiving side of every handshake with the reset domain, with priority over the handshake. A reset therefore clears
both ends of a toggle pair, and no pair keeps a history across a reset of one side.

Between the fabric and pixel domains, the reset-active level passes through two synchronizer stages and every
handshake toggle through three. The toggle change that a reset causes (an answer toggle cleared to zero can look
like an answer) is thereby never seen before the reset itself, even where the first stages resolve a cycle apart.
A command outstanding when either side is reset is dropped. Where the pixel side is reset, the register file ends
the transfer with ERROR. A command that the pixel side answered just before its reset ends with OKAY or ERROR,
depending on which crossing is seen first, and the order is free. A loader write is answered only after it has
landed (section Tables and curves), so an OKAY always means that the word was written. The reset can still
damage the SRAM contents, and it clears TABLES_VALID in any case.

The TAP's handshake flip-flops are cleared asynchronously by ``trst_n``, because ``tck`` may be stopped. The TAP's
reset-active level is synchronized into the pixel domain and clears the pixel side of the MBIST handshake there. A
pixel reset cannot be relied on to reach the TAP domain, since ``tck`` is slower than the shortest reset and may be
stopped. The pixel side therefore keeps its record of the last start request it answered, and the synchronizer of
the TAP's request toggle, through a pixel reset. A request that is pending at the pixel side while it is in reset,
or in the first cycle after the release, is refused. A TAP reset makes the pixel side take the request toggle's
current value without starting, so a request caught by the TAP reset is dropped unless the pixel side had already
taken it. These records have no reset of their own, so ``trst_n`` must be asserted at power-up, as IEEE 1149.1
requires. Without it a stale request would be refused, not started.

The pixel side sends a new status word ({FAIL, REFUSED, BUSY, DONE}) whenever the status changes and the TAP has
answered the previous word, and always sends one after a pixel reset or a TAP reset. The word after a pixel reset
shows the MBIST as neither busy nor done. The TAP forms PASS from its copy at Capture-DR.

AHB-Lite after a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB-Lite slave cannot refuse an address phase while ``ahb_ready`` is high from another slave. After
``fab_rst_n`` rises, the slave stays held for two cycles in the reset synchronizer and one more until the fabric's
reset-active level rises. In those cycles a flip-flop reset only by the raw ``fab_rst_n`` records a selected NONSEQ
or SEQ address phase with ``ahb_ready`` high. The slave then holds ``ahb_readyout`` low for that transfer and ends it
with a two-cycle ERROR, so a transfer in the first cycles after a fabric reset is never lost with an OKAY. The
cycle counts at the ports are in the interface document, section Resets at the ports.

Resets
~~~~~~

A reset of one domain alone does the following. No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - In its own domain
     - Seen by the other domains
   * - ``pix_rst_n``
     - Clears every valid bit of the input stage, the lanes and the output stage, so the beats inside are lost.
       ``rgb_ready`` and ``cmyk_valid`` fall at once and stay low until RUN is accepted again. Clears the run state,
       TABLES_VALID, the curves (to 0), the loader's write pulses, the ink counters and their snapshot, and the
       MBIST controller with its status (a running MBIST stops without its guard cycles). The applied configuration
       returns to its reset values, and a held configuration copy is dropped. It leaves alone the SRAM contents,
       which may be damaged, the loader's bank, word and data lines, the answer's error flag and data, and the TAP
       synchronizers and start record of the MBIST controller.
     - The register file ends an outstanding command with ERROR, and it ends new commands with ERROR while
       ``STATUS.PIX_RESET`` is 1, except a ``CTRL`` write of zeros, which it answers with OKAY itself. Its own
       registers keep their values, and after the release it sends one full configuration copy, which is applied
       at once. The TAP keeps working, and an MBIST start made meanwhile is refused after the release. The TAP
       clears its copy of the MBIST status if it sees the reset, and receives a cleared status word after the
       release in any case.
   * - ``fab_rst_n``
     - Returns every register-file register to its reset value, ends the AHB-Lite slave's transfer and drops a
       command in flight. It leaves alone the held command word and configuration copy.
     - The pixel side clears its end of both handshakes. A command that it had taken before it saw the reset is
       completed, and one that it had not taken is dropped, and the order is free. Conversion goes on. After the
       release the pixel side receives the register file's reset values as a configuration copy, applied when
       conversion is stopped and the pipeline is empty.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, clears the TAP's handshake flip-flops and its copy of
       the MBIST status, without ``tck``.
     - The pixel side clears its end of the MBIST handshake. A start request caught by the reset is either started
       or dropped, and the order is free. A running MBIST goes on to its end, and after the release the pixel side
       sends the TAP its current status.

While ``scan_mode`` is 1 the pixel and fabric reset synchronizers hold their outputs released, so no synchronized
reset clears a register of the chains. ``scan_mode`` does not mask the reset ports themselves, and the tester holds
them released in shift and capture (section Modes). The TAP is outside the chains, and its reset synchronizer
ignores ``scan_mode``, so ``trst_n`` resets the TAP in every mode.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each of ``pix_rst_n``, ``fab_rst_n`` and ``trst_n`` must stay low for at least 100 ns, with ``pix_clk`` and
``fab_clk`` running. ``trst_n`` also resets the TAP without ``tck``.

The figure comes from the synchronizers that a reset must reach. The reset's own domain is cleared at once by the
asynchronous assertion, and needs no clock. The other domains see the reset through a two-stage synchronizer of
their own clock, and they must still see it when the last toggle change that the reset caused has passed their
three-stage synchronizers. In the receiving clock's cycles, the worst case after the reset falls is as follows.

.. list-table:: Receiving cycles a reset must cover
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Receiving cycles
   * - first synchronizer stage takes the level, one more if that stage goes metastable
     - 2
   * - second stage, reset level visible to the receiving logic
     - 1
   * - toggle change caused by the reset leaves the three-stage synchronizer and is discarded under the level
     - 1
   * - receiving side clears its end of the handshake with the level still present
     - 1
   * - total
     - 5

Five cycles of the slower of ``pix_clk`` and ``fab_clk`` are 50 ns. We set the minimum at twice that, 100 ns, which
is 10 ``fab_clk`` cycles and 11 ``pix_clk`` cycles, so that a reset source whose pulse varies by a few cycles still
clears every handshake. The source's own release synchronizer holds the level for two more of its cycles, which
the count does not take as credit. The TAP domain is not counted, because the TAP handshake does not rely on seeing
a pixel reset (section Handshakes across a reset). The minimum holds for each reset alone and for any overlap of
them.

Test
----

Modes
~~~~~

The block is timed and closed in four modes, all at the functional pixel clock except scan shift.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 11 10 14 14 23 16

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - SRAM BIST enable
     - ``pix_clk``
     - ``fab_clk``
     - ``tck``
   * - ``func``
     - 0
     - 0
     - 0
     - 8.695 ns
     - 10 ns
     - 80 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 40 ns
     - 40 ns, in phase with ``pix_clk``
     - 80 ns
   * - ``capture``
     - 1
     - 0
     - 0
     - 8.695 ns
     - 10 ns
     - 80 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - 8.695 ns
     - 10 ns
     - 80 ns

There is no test clock multiplexer. In shift the tester drives ``pix_clk`` and ``fab_clk`` with one 25 MHz
waveform, and in capture it pulses each at its functional rate. ``scan_mode`` holds the reset synchronizers released
and drives the clock gates' test enable, so every register takes the shift clock. The TAP stays outside the scan
chains and ``scan_mode`` does not reach it.

``scan_mode`` also holds every SRAM idle (``A_MEN`` and ``A_BIST_MEN`` low). The BIST enable register of each bank
is in a chain, and the macro's datasheet forbids an access in the cycle before or after a change of ``A_BIST_EN``,
which shifting would otherwise cause at random. Nothing is written into the macros during scan test.

The tester must hold ``pix_rst_n``, ``fab_rst_n`` and ``trst_n`` steady through shift and capture, with the first
two released (high). ``scan_mode`` only forces the synchronizers' outputs. The two stages of the pixel and fabric
reset synchronizers, and the flip-flop that records an AHB-Lite address phase just after a fabric reset, take the
raw ``pix_rst_n`` and ``fab_rst_n`` and sit in the chains, so a low reset port would clear them under the shift. No
register of the chains takes ``trst_n``, but the TAP's reset-active level and its MBIST start and status toggles
feed chained synchronizers, so ``trst_n`` and ``tck`` must not change either. The project's shift simulation holds
``trst_n`` low with ``tck`` stopped, which keeps those TAP outputs at their reset values.

Scan chains
~~~~~~~~~~~

There are 12 scan chains, stitched in placement order by the project's own script after global placement, since
the stock scan insertion adds no lockup latch. Each lane stitches three equal chains of its own registers, each
ending in a lockup latch. The top adds twelve equal segments of its own registers. Chain c starts at
``scan_in[c]``, runs through the top's segment c and lane c div 3's chain c mod 3, and ends on a top flip-flop placed
near ``scan_out[c]``. Within a segment the ``pix_clk`` registers come first and last: the south half of them
starts the segment and the north half ends it, with the registers of the other trees between. Every ``scan_in``
thus enters a ``pix_clk`` flip-flop, and every lane takes its chain from a ``pix_clk`` lockup latch. The scan inputs
are timed against ``pix_clk``, so a first register on ``fab_clk`` would make each of them a crossing, and in release
2.0 four chains whose band held ``fab_clk`` registers reached lanes 2 and 3 from a ``fab_clk`` latch, which the
configurations had to list as crossings. A segment that holds another tree's registers and a single ``pix_clk``
unit stops the flow. The floorplan check fails a chain that starts on any other register.

A lockup latch stands wherever a chain passes from one clock tree to another: from the top's tree into a lane, from
a lane back to the top, and between the ``fab_clk`` and ``pix_clk`` trees. Each lockup latch is clocked by the tree
that launches into it and opens on the falling edge. Shift hold at the fast corner is the main test risk, so links
between lanes and between the two legs of the L are kept short. The stages of a synchronizer stay together and in
order within a chain, so that no chain link or lockup latch hangs on a stage before the last.

Every scan link keeps 50 ps of hold slack at the fast corner beyond the 50 ps hold uncertainty. A link ends on a
scan flip-flop's SCD pin, a lockup latch's D pin or a lane's ``scan_in`` pin. After the clock tree's timing repair,
the flow puts delay cells (``sg13g2_dlygate4sd1_1``) in series at the receiving pin of every link with less than
160 ps on placement estimates, and the repair stage pads any link that still has less than 100 ps on the
extracted wires, timed at the fast corner alone, as far as the link's setup slack allows (section Routing grid).
The flow times with the standard-cell Liberty at revision 0.1.3, and the kit's revision 0.1.4 read release 1.2's
links up to 29 ps lower, so the target keeps 50 ps beyond the margin for that. No other path gets these cells.
Flat timing and the top timed with the lanes' views hold every link to the 50 ps under both revisions (section
Flat timing).

Every chain holds one lane chain and one top segment. The three chains of a lane differ by at most one register, and
the twelve top segments by at most the stages of one synchronizer, so two chains differ by a few registers plus their
lockup latches. The flow's
synthesis of the RTL at commit 07ce90e gives the lane 2,082 flip-flops (620 of them in the curves at N = 31) and the
top 1,742, of which about 75 are in the TAP and stay out of the chains. A chain then holds about 694 lane registers
and 139 top registers, about 833 in all, and a difference of a few cells is under 1% of that mean, well inside the
5% limit. The chain lengths of the build being handed over are given in the integration notes, section Scan test.

MBIST
~~~~~

The MBIST controller runs March C- on all 16 macros in parallel through their BIST ports:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). That is 10 operations on each of 512 words, one
operation in each cycle, so 5,120 cycles. An element with two operations reads a word and writes it in the next
cycle. Ascending elements use address k for the k-th word and descending ones 511 - k. The data background is a
word of all zeros or all ones, given as one bit, ``bist_data``, which is 1 in elements 1, 3 and 5 (counted from 0)
and 0 otherwise. Every read is compared (``bist_check`` equals ``bist_read``) against the inverse of the element's
background (``bist_expect`` is the inverse of ``bist_data``). Each lane compares its read data with the expected
word beside its read-data registers and sends one fail bit for each bank and read to the top, where the controller
keeps a sticky fail bit for each of the 16 macros.

A run accepted in pixel cycle a proceeds as below, counted at the controller's outputs, which are the lanes' BIST
ports. The macro pins see each step one cycle later, through the lanes' BIST input registers.

.. list-table:: MBIST run, start accepted in cycle a
   :header-rows: 1
   :widths: 28 72

   * - Cycle
     - Step
   * - a + 1
     - ``STATUS.MBIST_ACTIVE`` and BUSY rise (entry cycle)
   * - a + 2
     - ``bist_enable`` rises, no access
   * - a + 3 to a + 5,122
     - the 5,120 operations, ``bist_access`` high
   * - a + 5,123
     - last cycle with ``bist_enable`` high, no access (leave cycle)
   * - a + 5,124 to a + 5,126
     - ``bist_enable`` low, the last read's fail bits arrive in a + 5,126
   * - end of a + 5,126
     - DONE set, BUSY and ``STATUS.MBIST_ACTIVE`` cleared, TABLES_VALID cleared

``STATUS.MBIST_ACTIVE`` is thus high for 5,126 pixel cycles.

The macros' datasheet forbids any access in the cycle before and the cycle after a change of the BIST enable. At
the macro pins, where the BIST enable in cycle t differs from cycle t - 1, both the functional and the BIST memory
enables are low in cycles t - 1 and t. The SRAM wrapper asserts this. All BIST controls pass through the same single
register at each lane's input, so the spacing set by the controller is kept at the pins. A pixel reset during an
MBIST run is the one exception, and it leaves the SRAM contents undefined.

The testbench measures ``mbist_cycles`` through the TAP, in ``pix_clk`` cycles from the start's Update-DR to the
first MBIST_STATUS capture that shows DONE. It adds to the 5,126 active cycles the start's crossing into the pixel
domain (about five pixel cycles), the status word's crossing back to the TAP (interface document, section TAP) and
the spacing of the testbench's polls. We expect about 5,200 to 5,300 cycles, against the limit of 30,000.

The MBIST starts only while conversion is stopped, the pipeline is empty, the loader is idle, no MBIST is running
and the pixel domain is out of reset. The loader is idle when no write pulse leaves it in that cycle, so a start
seen in the cycle after an accepted loader write is refused. Otherwise the start is refused and the TAP's status
shows REFUSED. Run and
MBIST requests are arbitrated in the pixel domain. While the MBIST owns the macros, ``rgb_ready`` stays low and a
RUN = 1 command is answered with ERROR, and table and curve writes end with ERROR as well. Where a RUN = 1 command
and an MBIST start arrive in the same pixel cycle, the MBIST start wins and the RUN command gets ERROR, and so does
a loader command or a write of TABLES_VALID = 1. The end of a run clears TABLES_VALID, since the March words
overwrite the tables, and this clear wins over a ``CTRL`` write in the same cycle.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, BYPASS, IDCODE and two MBIST data
registers. The block has no pads, so the TAP has no boundary-scan register, and the chip's own TAP provides boundary
scan. ``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of ``tck``. Update-IR and Update-DR act on the
rising edge that leaves the Update state, half a cycle later than IEEE 1149.1 describes. The new instruction and
the start request take effect from the following state, and no scan sequence can observe the difference.

Verification
------------

The top-level testbench (``tb/csc_tb.sv``) drives ``csc_top`` at its ports and checks every pixel that leaves
against the reference model's vectors in ``tests/cases/``, which ``model/gen_cases.py`` writes. Registers, ink
counters and TAP registers are read back and held to the interface document. Each run is a simulation of its own
from power-up, chosen by its plusargs. The sign-off allows at most twelve runs, and together they must take under
40 s of RTL simulation, since the gate-level simulations and the mutant runs repeat all of them.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 18 62

   * - Run
     - Pages
     - Checks
   * - ``workload``
     - ``photo``
     - four lines at full rate, ``line_cycles`` 256 and ``latency_cycles`` 17, the activity for power
   * - ``backpressure``, seed 3
     - ``random``
     - sink readiness changed every 40 cycles from stopped to always ready, with input gaps, and no beat lost
   * - ``ink_limit``
     - ``ink_low``, ``ink_high``
     - an ink limit below black (300) and one above every sum (4,095), with the configuration changed between pages
   * - ``ucr_floor``
     - ``ucr_floor``
     - an undercolor curve above its own input (the floor at zero) and the curve segment boundaries
   * - ``table_load_errors``
     - ``ink_high``, ``ink_low``
     - bus and loader errors, refused writes while running, configuration copies, ink snapshot and clear while
       counting
   * - ``reset_pix``
     - ``ink_high``
     - the pixel reset alone in mid-traffic, a node write in the first cycle after it and one caught by a second
       reset
   * - ``reset_fab``
     - ``ink_high``
     - the fabric reset alone in mid-traffic, a transfer in each of the first cycles after it, a node write and an
       ink fetch caught by it
   * - ``reset_min``, seed 7
     - ``ink_high``
     - each combination of the three resets at the minimum length from a random state, at each moment of a loader
       write and of a configuration copy
   * - ``mbist``
     - ``lattice_edges``
     - March C- through the TAP with ``trst_n`` pulsed during the run, ``mbist_cycles`` under 30,000, and a reload
       and a page afterwards
   * - ``tap``
     - ``ink_high``, ``tags``
     - IDCODE, BYPASS on every unused code, register lengths, scans paused in Pause-DR and Pause-IR, the MBIST
       registers, then scan test entered and left as the integration notes give it, with a page after it
   * - ``mbist_interlock``
     - ``ink_high``
     - MBIST starts refused during conversion and with beats held inside, writes refused while it runs, and RUN and
       a node write raced against a start
   * - ``near_neutral``
     - ``near_neutral``, ``tags``
     - near-neutral text (section Neutral text) on two lines at full rate, then every tag of the ``tags`` page

In ``near_neutral`` the testbench also reads the neutral rule from the vectors on its own. Every black-only pixel
that is equal in bits 9:1 must be expected as black only, and no other, and the ``near_neutral`` page must hold
exact gray, near gray, straddling and color pixels both with and without black only.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Every data port is registered at the boundary. The handshake inputs reach their registers through a few gates
(``rgb_valid`` and ``cmyk_ready`` feed clock-gate enables and occupancy registers, section Advance enable), and
``rgb_data`` through the skid multiplexer. Each port budget counts from the mean clock arrival at its registers. The
inside time is the period less the outside delay and the setup uncertainty. Every input is driven by
``sg13g2_buf_4`` and every output loaded with 10 fF. The budgets hold in every mode.

.. list-table:: Port budgets at the top
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports
     - Clock, period
     - Outside
     - Uncertainty
     - Inside
   * - ``rgb_valid``, ``rgb_data`` in, ``rgb_ready`` out
     - ``pix_clk``, 8.695 ns
     - 3.4 ns
     - 0.25 ns
     - 5.045 ns
   * - ``cmyk_ready`` in, ``cmyk_valid``, ``cmyk_data`` out
     - ``pix_clk``, 8.695 ns
     - 3.8 ns
     - 0.25 ns
     - 4.645 ns
   * - ``ahb_*``
     - ``fab_clk``, 10 ns
     - 5.0 ns
     - 0.30 ns
     - 4.7 ns
   * - ``tap_tms``, ``tap_tdi``
     - ``tck``, 80 ns
     - 40 ns
     - 0.30 ns
     - 39.7 ns
   * - ``tap_tdo``, ``tap_tdo_en``
     - ``tck`` falling edge, 80 ns
     - 40 ns
     - 0.30 ns
     - 39.7 ns from the falling edge
   * - ``scan_*`` in shift
     - ``pix_clk``, 40 ns
     - 20 ns
     - 0.25 ns
     - 19.75 ns
   * - ``scan_*`` in the other modes
     - ``pix_clk``, 8.695 ns
     - 4.3475 ns
     - 0.25 ns
     - 4.0975 ns

The TDO budget counts from the falling edge that launches it. Counted against the next rising edge, a change at
40 ns would leave 80 - 40 - 0.3 - 40 = -0.3 ns for the TAP's clock-to-output and a route of more than 2.6 mm, so the
output delay is referred to the falling edge, as the standard's launch on that edge implies.

Lane budgets
~~~~~~~~~~~~

The lane's ports are budgeted at 3.5 ns each way in the lane's own timing, which leaves 8.695 - 3.5 - 0.25 =
4.945 ns inside the lane and 3.5 ns for the top's side, at 8.695 ns. ``scan_out`` is the exception. A lane chain
ends in a lockup latch that opens on the falling edge, at 4.3475 ns. Against the 3.5 ns budget it would have
0.5975 ns to reach the pin, and with the allowed skew of the port registers the path fails by about 0.3 ns. The
lane's ``scan_out`` therefore has an output delay of 2.0 ns in every mode, which leaves 2.0975 ns after the latch
opens at 8.695 ns, and 17.75 ns in shift. The top's chains end on a flip-flop near each ``scan_out`` pin, so the
block's own scan outputs launch on the rising edge. A flat timing run of the whole block checks what the budgets
assume.

Flat timing
~~~~~~~~~~~

Flat timing (``make flat-timing``) reads the sign-off netlists and parasitics of the top and of the four lanes into
one session for each mode and corner, and ``make scan-link-timing`` times the top with the lanes' Liberty views, as
the top's sign-off does. Both run under two revisions of the kit's standard-cell Liberty: 0.1.3, the flow
platform's copy, which the flow and the sign-off read, and 0.1.4, the kit's own copy, whose pin capacitances have
separate early and late values. The lanes' views are written by the flow with 0.1.3, so under 0.1.4 the second run
changes only the top's cells, and the flat run is the one that covers the lanes.

Under each revision, both runs pass when every mode has setup and hold slack of at least zero at both corners and
every scan link has at least 0.050 ns of hold slack at the fast corner. The slack already has the constraints' 50
ps hold uncertainty taken off, so the margin is counted once, and a run fails if the worst link's path shows no
uncertainty. The run with the lanes' views also lists each clock's port skew under both revisions, without judging
it, since the sign-off judges port skew on its own reading.

The later revision takes 29 to 46 ps of hold from the worst paths at the fast corner and about 95 ps of setup at
the slow one. On the sign-off outputs of release 1.2 it leaves the worst link under the margin in both runs
(``scripts/flat_timing.sh`` of commit ae761df):

.. list-table:: Release 1.2 under both standard-cell revisions, worst of the four modes (ns)
   :header-rows: 1
   :widths: 52 14 14 14

   * - Figure
     - 0.1.3
     - 0.1.4
     - Change
   * - Flat setup slack, slow corner
     - 0.576
     - 0.480
     - -0.096
   * - Flat hold slack, fast corner
     - 0.064
     - 0.022
     - -0.042
   * - Flat hold slack, slow corner
     - 0.159
     - 0.118
     - -0.041
   * - Worst scan link, flat (``u_lane0/u_delay_pixel/g_stage[2].value_q[6]``)
     - 0.074
     - 0.045
     - -0.029
   * - Top with the lanes' views, setup slack, slow corner
     - 0.576
     - 0.482
     - -0.094
   * - Top with the lanes' views, hold slack, fast corner
     - 0.068
     - 0.022
     - -0.046
   * - Worst scan link, top with the lanes' views
     - 0.090
     - 0.046
     - -0.044
   * - Port skew, ``pix_clk``, slow / fast corner
     - 0.410 / 0.315
     - 0.440 / 0.336
     - +0.030 / +0.021
   * - Port skew, ``fab_clk``, slow / fast corner
     - 0.181 / 0.074
     - 0.196 / 0.084
     - +0.015 / +0.010
   * - Port skew, ``tck``, slow / fast corner
     - 0.011 / 0.013
     - 0.021 / 0.022
     - +0.010 / +0.009

The worst link under 0.1.3 in the top's run is ``scan_lockup_10_1`` and under 0.1.4
``u_ink_counters/g_snap[0].snap_q[17]``. The largest ``pix_clk`` port skew in every case is at ``u_input_stage/pipe_empty``, the
register that the clock fix-up moves in release 1.3 (section Clock trees).

Crosstalk
^^^^^^^^^

Coupling between neighbouring wires is checked by ``make crosstalk-timing`` on the same sign-off netlists and
parasitics, for the lane, for the top with the lanes' views and for the flat block, in every mode at both corners
with revision 0.1.3. The extraction keeps every coupling capacitance of 0.1 fF or more, about 40% of the wire
capacitance at both levels.

The judged reading bounds what the clock trees lost with their non-default rule. An upper clock net is a clock net
of the layout (``USE CLOCK`` in its DEF) that has no clock pin of a register, latch, clock gate or macro among its
loads, and a timer query on the netlist sorts them: at the top the lanes' ``pix_clk`` counts as a macro clock pin,
and in the lane the SRAMs' ``A_CLK`` and ``A_BIST_CLK``. In release 1.2 that gives 350 of the lane's 834 clock nets
and 506 of the top's 875, with 26% and 38% of their wire capacitance in coupling. Their coupling is doubled on late
clock paths and dropped on early ones, so that the launch clock of a setup check sees every neighbour switching
against it and the capture clock none, and the reverse in a hold check. Clock reconvergence pessimism removal gives
the bound back on the part of the tree that both share. The check passes when every mode has setup and hold slack
of at least zero at both corners and every scan link 0.050 ns of hold slack at the fast corner, as in flat timing,
and it lists each level's port skew beside them. It fails where a SPEF holds no coupling capacitance, and its
self-test shows it failing setup and hold with forty times the upper nets' coupling.

.. list-table:: Release 1.2 with the upper clock nets' coupling doubled late and dropped early, worst of the four modes (ns, commit 4b72776)
   :header-rows: 1
   :widths: 12 16 16 16 18 12

   * - Level
     - Setup, slow
     - Hold, fast
     - Port skew
     - Scan link, fast
     - Result
   * - lane
     - 0.633
     - 0.035
     - 0.403
     - 0.048
     - fail
   * - top
     - 0.121
     - -0.329
     - 0.830
     - -0.329
     - fail
   * - flat
     - 0.059
     - -0.329
     - none
     - -0.329
     - fail

The top's worst hold path is the scan link into ``scan_lockup_10_1``. Its capture clock runs through
``clknet_3_1_1_pix_clk_regs``, a 0.56 pF branch of the pixel tree that never had the rule. Launch and capture part
just below the root of the tree, so pessimism removal gives back only the balancing chain above it, and the bound
takes 0.42 ns from the link's slack. At the slow corner the
link into ``u_input_stage/head_data[30]`` comes to -0.106 ns the same way. In the lane the worst scan link,
``valid[14]``, keeps 0.048 ns.

On release 1.3, built without the rule, the judged reading finds 342 upper nets in the lane and 549 at the top (42% of
their wire capacitance in coupling at the top). The lane passes (setup +0.486 ns, hold +0.036 ns, scan links
+0.070 ns). The top fails with setup -0.615 ns, hold -0.250 ns and the scan link into
``u_pix_reset_sync/stage[0]`` at -0.233 ns, and the flat block with it (run record 2026-12-26-release-1.3). A
clock net that has no load, such as a buffer that the clock fix-up emptied, is listed as not timed, since the
extraction leaves it out.

With the spacing rule on every upper net, the 8.0 ns build read on the flow's own extraction (commit bf99127, both
levels routed, 0.1 fF coupling threshold as the sign-off's) leaves 10 coupling capacitances on the lane's 351 upper
nets and 8 on the top's 332, under 0.05% of their wire capacitance, against 42% without the rule. The judged reading
then passes in the lane (setup +0.075 ns, hold +0.038 ns, scan links +0.102 ns) and at the top (setup +0.932 ns,
hold +0.007 ns, scan links +0.105 ns). The flat block fails it by 0.005 ns of hold at the fast corner, from
``u_lane3/u_ink_limit/cmyk_q[40]`` into ``u_output_stage/g_skid[0].entry[166]`` and ``[1].entry[166]``, a lane
output into the top's skid entries. The rule plays no part there: the flat reading with the coupling as extracted
gives the same -0.005 ns (func mode, fast corner), so it is a hold miss of the flat block at the lane's edge, which
the top's repair, timing the lanes by their views, reads as +0.007 ns.

Beside the judged reading the check reports four wider ones, for information only: every coupling capacitance
doubled, every one dropped, and doubled on late and dropped on early paths on every net and on every clock net.
They take every neighbour as switching against the net (or with it) at the same moment, whatever its timing window,
so they bound crosstalk from far outside and are no pass criterion. Their figures on release 1.2 come from the run of
commit e798c8a, whose scripts read them exactly as now:

.. list-table:: Release 1.2 under the crosstalk readings, worst of the four modes (ns, information only)
   :header-rows: 1
   :widths: 10 40 12 12 12 14

   * - Level
     - Coupling
     - Setup, slow
     - Hold, fast
     - Port skew
     - Scan link, fast
   * - lane
     - as extracted
     - 0.719
     - 0.064
     - 0.380
     - 0.074
   * - lane
     - doubled
     - -1.085
     - 0.072
     - 0.368
     - 0.076
   * - lane
     - dropped
     - 1.106
     - 0.035
     - 0.393
     - 0.049
   * - lane
     - doubled late, dropped early
     - -1.121
     - 0.012
     - 0.417
     - 0.030
   * - lane
     - the same on clock nets only
     - 0.582
     - 0.030
     - 0.417
     - 0.040
   * - top
     - as extracted
     - 0.576
     - 0.068
     - 0.410
     - 0.090
   * - top
     - doubled
     - -0.298
     - 0.015
     - 0.652
     - 0.015
   * - top
     - dropped
     - 0.924
     - 0.035
     - 0.253
     - 0.036
   * - top
     - doubled late, dropped early
     - -0.542
     - -0.386
     - 0.831
     - -0.386
   * - top
     - the same on clock nets only
     - 0.120
     - -0.330
     - 0.831
     - -0.330
   * - flat
     - as extracted
     - 0.576
     - 0.064
     - none
     - 0.074
   * - flat
     - doubled late, dropped early
     - -1.121
     - -0.386
     - none
     - -0.386
   * - flat
     - the same on clock nets only
     - 0.052
     - -0.330
     - none
     - -0.330

Port skew is the largest distance of a port register's clock arrival from its clock's mean, without derates, and
the flat block has none, since its mean takes in the lanes' registers. Doubled coupling on every net costs the
lane's longest path (from ``u_interp/color_q`` through the black curves) 1.8 ns of setup.

Paths to watch
~~~~~~~~~~~~~~

- The macro read into the read-data registers. The macro's clock-to-output is about 6.5 ns at the slow corner
  against 8.445 ns of usable period, about 1.2 ns to spare with 5% OCV, so the read-data registers sit beside the
  output pins and the macro's clock must not arrive later than theirs.
- The 120-bit rotate, across up to 850 um from the farthest read-data register.
- The four divider stages.
- ``adv``, up to 1.3 mm in the east column, 1.7 mm across a lane to its clock gates and 2 mm to the input stage.
  The lane keeps its 3.5 ns budget on ``adv``. After setup repair at placement and again after the tree, the lane
  repairs once more with ``adv`` 0.3 ns later (flow/csc_lane/adv_margin.tcl) and then returns the budget to 3.5 ns,
  so that the gates between the port and the clock gates are sized with that margin. At 8.0 ns, the lane's
  ``adv`` slack after the tree (func, slow corner, estimated wires) went from 0.080 ns to 0.302 ns for 2 cells and
  40 um2, with the worst setup (0.04 ns) and the fast corner's hold (0.10 ns) unchanged.
- Shift hold across clock trees, at the fast corner.

Floorplan
---------

Outline
~~~~~~~

The top is an L. The print-engine video interface owns the northeast corner, 0.4 W wide and 0.35 H high for a die
W wide and H high. The lower leg is W wide and 0.65 H high, and the upper leg is 0.6 W wide at the west side.
Pixels enter on the west edge and leave on the east edge of the lower leg. The die is the L's bounding box, and
the GDS boundary layer (prBoundary) is drawn as the L itself.

The print-engine video interface may draw up to the notch's two edges, so nothing of the block comes within
2.88 um of them on any layer: no cell, fill cell, well, implant, rail, wire or strap. We size this clearance so that
a neighbour that keeps half of each of the kit's spacing rules from the edge passes DRC against the block. The
clearance is half the widest spacing among the layers that both sides draw there, rounded up to a whole site.

.. list-table:: Widest spacing rules of the layers along the notch
   :header-rows: 1
   :widths: 20 50 15 15

   * - Rule
     - Layers
     - Spacing (um)
     - Half (um)
   * - NW.b1
     - PWell between NWell of different nets
     - 1.80
     - 0.90
   * - pSD.b, nSDB.b
     - pSD, nSD:block
     - 0.31
     - 0.16
   * - Act.b
     - Activ
     - 0.21
     - 0.11
   * - M1.f to M5.f
     - Metal1 to Metal5, a line wider than 10 um
     - 0.60
     - 0.30
   * - TM1.b
     - TopMetal1
     - 1.64
     - 0.82
   * - TM2.bR
     - TopMetal2, a line wider than 5 um over a run of more than 50 um
     - 5.00
     - 2.50

TM2.bR sets the clearance, 2.50 um rounded up to six sites, 2.88 um.

The flow keeps the clearance as follows (``CSC_NOTCH_CLEARANCE``):

- The kit's cells draw NWell up to 0.39 um and pSD up to 0.30 um past their outline, so the rows along the notch
  stop one site further back. The rows of the upper leg end at x = 1,221.12 um, and so does the lower leg's top row
  (y = 2,298.24 to 2,302.02 um), whose part under the notch is taken out. The nearest row below the notch then
  leaves 3.39 um at the least. Fill cells follow the rows.
- Every routing and cut layer is blocked over the notch grown by the clearance, from x = 1,221.60 um and
  y = 2,299.14 um, so the router keeps its own spacing beyond that line.
- The power grid's straps, rails and vias are cut back to the same line after pdngen.
- Cells that placement or repair leave within the clearance are moved 12 um clear of it before legalization.

The abstract gives the L on the OVERLAP layer, with the obstructions covering both legs and SIZE giving the
bounding box. The project's notch check (``make notch-clearance``) reads the top's final GDS flat and fails on any
shape of any layer, prBoundary aside, inside the notch grown by the clearance, and on a prBoundary that is not the L.

Sizes
~~~~~

Every size of the block follows from the lane, and the lane's height follows from its standard-cell area. The
requirements set the lane's utilization at 52%, which we count as the standard-cell area over the lane's rows. The
rows leave out the macros and their keep-out. The area is that of the synthesized netlist with its scan flip-flops
swapped in, as the lane's floorplan reports it, and flow/outline.py turns it into the sizes that the flow reads.
Heights are whole rows of 3.78 um and widths whole sites of 0.48 um, so that the lane's rows and pins fall on the
top's grid in both R0 and MX.

The lane's width is set by its macro row. The four macros (416.64 x 191.34 um each) stand 10.08 um apart in a row
of 1,696.80 um along the north edge. The lane is 3,584 sites long, 1,720.32 um, which leaves 11.52 um west of the
row and 12.00 um east of it, and its core starts six sites in from each end, 1,714.56 um wide. Rows start one row
above the south edge and stop at the SRAM keep-out, which reaches from the north edge down to 7.56 um below the
macros, 198.90 um in all.

The number of rows is A / 0.52 divided by the core width and the row height, rounded to the nearest whole row. The
lane's height is that many rows plus the row under them and the keep-out, rounded up to a whole row. With the
netlist of RTL 07ce90e at ``CURVE_ENTRIES`` = 31 it works out as follows.

.. list-table:: Lane height from the standard-cell area
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Value
   * - standard-cell area A
     - 288,985 um2, lane floorplan of the rebuild at 3dd84e0 (run record 2026-12-25-final-pass)
   * - row area at 52%
     - 288,985 / 0.52 = 555,740 um2
   * - rows
     - 555,740 / (1,714.56 x 3.78) = 85.75, so 86 rows
   * - height
     - 3.78 + 86 x 3.78 + 198.90 = 527.76 um, rounded up to 140 rows, 529.20 um
   * - utilization
     - the 86 rows hold 557,369 um2, so A fills 51.8% of them

The 1.44 um between the last row and the keep-out holds no row. Placement repair and the clock tree add cells to
A, so a routed lane stands well above 52% (343,479 um2 of cells in the lane of the final pass at flow 5b93996). The
target is therefore judged on the floorplan's cells, together with the spare cells once placement repair has added
them (section Spare cells), and it must be met within half a row either way. Half of one row is 1,714.56 x 3.78 / 2
= 3,241 um2, which is 0.58 points of the 86 rows.

The lower leg stacks a south margin of 60.48 um (16 rows), the four lanes, three channels of 30.24 um (8 rows each)
and a north margin of 34.02 um (9 rows) under the notch, 60.48 + 4 x 529.20 + 3 x 30.24 + 34.02 = 2,302.02 um. The
die's height is the lower leg over 0.65, rounded up to a whole row: 2,302.02 / 0.65 = 3,541.57 um, so 937 rows or
3,541.86 um. Its width is the west column, a lane and the east column, 160.32 + 1,720.32 + 160.32 = 2,040.96 um,
with 334 sites in each column. The notch starts at 0.6 W rounded to a site, x = 1,224.48 um, and is therefore
816.48 um wide (40.0% of W) and 1,239.84 um high (35.0% of H).

.. list-table:: Sizes
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - lane
     - 1,720.32 x 529.20 um, 910,393 um2, 86 rows below the macro row
   * - lower leg
     - 2,040.96 x 2,302.02 um
   * - die bounding box
     - 2,040.96 x 3,541.86 um, 7,228,795 um2
   * - notch
     - 816.48 x 1,239.84 um, from x = 1,224.48 um and y = 2,302.02 um
   * - upper leg
     - 1,224.48 x 1,239.84 um
   * - L
     - 6,216,490 um2

The lanes stand at x = 160.32 to 1,880.64 um with their south edges at y = 60.48, 619.92, 1,179.36 and 1,738.80 um,
so lane 3 ends at 2,268.00 um. Lane 3's east part lies below the notch (x = 1,224.48 to 1,880.64 um) and keeps
34.02 um from it. The upper leg is larger than the top's own logic needs, since the outline's proportions are fixed
and the lanes fill the lower leg, so it holds the control island and otherwise only the power grid and fill.

The locked limits hold each level's die area to this outline within one lane row either way. One row more or less
changes the lane by 1,720.32 x 3.78 = 6,503 um2 and, through the four lanes, the die by six or seven rows (lane
525.42 um gives a die 3,519.18 um high, lane 532.98 um one 3,568.32 um high). The windows are therefore 903,800 to
917,000 um2 for the lane and 7,182,000 to 7,283,000 um2 for the top, which counts its bounding box. A netlist that
moves the lane by more than a row falls outside both.

Regions
~~~~~~~

.. list-table:: Regions of the top
   :header-rows: 1
   :widths: 16 30 54

   * - Region
     - Place
     - Contents
   * - lanes
     - lower leg, lane 0 lowest
     - the four lanes, flush against the west column
   * - west column
     - west edge of the lower leg, 160.32 um
     - input stage, tag decode, vertical runs of AHB-Lite, TAP, scan, loader, BIST and configuration
   * - east column
     - east edge of the lower leg, 160.32 um
     - output stage, skid buffer, advance enable, ink counters, fenced 10 um clear of the lanes and the notch
   * - control island
     - upper leg
     - register file, loader, pixel-side configuration, MBIST controller, TAP, fenced 10 um clear of the notch
       and the lower leg
   * - channels
     - between lanes, 30.24 um each
     - lane clock feeds, scan links, ``adv`` and the ink readout toward the west, repeaters

The input bits of pixel p sit on the west edge facing lane p, and its output bits on the east edge facing lane p.
The AHB-Lite, TAP and scan pins sit on the western part of the south edge and run straight up the west column to
the control island. The east column is closed in by the lanes and the notch, so the input stage's copy of ``adv``
and the 32-bit ink readout with its handshake leave it westward through the channel between lanes 1 and 2 or the
south margin. The requirements allow channels of at most 40 um, and 30.24 um carries those signals and the lane
clock feeds with room for repeaters.

Lane floorplan
~~~~~~~~~~~~~~

A lane is a strip with its data flowing west to east. Its four macros form a row along one long edge, 10.08 um
apart and flush with the lane boundary, with their pins facing the logic. Under each macro sit its address
registers, read-data registers and BIST comparator. The rotate and the interpolator sit at the middle of the strip,
between banks 1 and 2, so that no read-data register is more than about 850 um from them. The lattice unit sits at
the west end, and black generation, the curves and the ink limit fill the east half toward the output pins.

Lanes 0 and 2 are placed R0 and lanes 1 and 3 MX, so that the macro rows of lanes 0 and 1, and of lanes 2 and 3,
face each other across a quiet channel. The lane's inputs, configuration, loader, BIST and scan pins sit on its west
edge, its pixel outputs and ``adv`` on its east edge, each spread from 10 um above the core to 10 um below the
keep-out, and its clock pin at the middle of its logic-side edge. Lanes route on Metal1 to Metal5 and TopMetal1,
and the top up to TopMetal2. The macros block Metal1 to Metal4.

Routing grid
~~~~~~~~~~~~

Metal1 to Metal5 have their tracks every 0.48 um in x and 0.42 um in y from the die's origin, the pitch of the
cells' pins. Every pin that we place is on them: the ports of both levels are spread on whole tracks, the lanes'
origins and heights are whole tracks, so their pins stay on the top's tracks in R0 and MX, and the rows start on the
grid. The SRAM's 188 signal pins are not on any track, since the kit spaces them 0.51 to 5.61 um apart with no
common pitch, so no macro position brings more than about 30 of them within 30 nm of a track. They are on Metal2,
which runs vertically, so the macro row's y (0.18 um off the y tracks, to keep it flush with the north edge) does
not matter.

The router ends a wire at a pin on a block or die edge with a truncated end, and turns beside such ends are common.
The router writes one segment a path and reads these wires back correctly, but the extractor rewrites a session's
wires into long paths, and the router reads a turn into a truncated end in such a path as one diagonal wire and
stops (DRT-1010). The ECO stage therefore extracts in a session of its own and, before it routes, repeats the
router's reading on every wire. It routes again only the nets of the cells that it adds or resizes, together with
any net that would be misread (none on the release 1.0 build of either level). An ECO that finds nothing to repair
copies the routed database unchanged and runs no global or detailed route.

The ECO repairs what the flow's last repair judged on global-route wires: setup below zero, electrical misses, scan
links under 70 ps of hold, and other hold endpoints under 30 ps (register pins, lane pins and output ports). The
last two get delay cells (``sg13g2_dlygate4sd1_1``) in series at the pin, one a round and at most four, so the
cells of one pin form a chain. Every padded pin, scan links and output ports included, takes its n-th cell only
where its setup slack at the slow corner is at least n times the cell's slow delay plus 0.1 ns. A pin that needs
two cells must therefore keep 0.89 ns of setup slack on the lane (2 x 0.396 + 0.1). The delay is measured in the
slow session as the largest difference between output and input arrival of any such cell already in the level, so
the derate and the cell's own load count (0.396 ns on 141 cells of the release 1.2 lane, 0.473 ns on 59 cells of
its top). A pin refused a cell is listed in the padding report with its setup slack and the limit that it missed,
and it keeps its hold slack. A pin under the hold target with no setup slack in the slow sessions stops the stage.

The top's views read its lanes and ports from the level's own clock arrivals, and the flat block under the kit's
Liberty 0.1.4 read some of its endpoints lower. In release 2.0 the path from the ``cmyk_ready`` port into
``u_ink_counters/fire_a`` had +0.061 ns of hold on the views under 0.1.3 and -0.020 ns flat under 0.1.4, and a lane
3 output into a skid entry -0.001 ns. The top's repair therefore also takes hold targets from flat timing. Before its
fast session, the stage runs scripts/flat_timing.tcl on the routed top's netlist and extraction with the lanes'
netlists and extractions, under 0.1.4 at the fast corner, in each of the four modes. Every top endpoint whose worst
flat slack is under 0.045 ns (0.065 ns on a scan link, 15 ps beyond the margin) is padded to its own slack in the
repair session plus its shortfall, with the same setup limit as the other pins. Endpoints inside a lane are the
lane's and are only listed (5_2_eco_flat_targets.rpt). The target leaves room for the repair's rerouted wires: on
release 2.0's routed top a 0.030 ns target left the flat block at +0.019 ns after the repair.

The ECO times one corner a session, as the sign-off does. With both corners loaded, the port budgets' reference
register (section Port budgets) was chosen for both at once, and the output ports' hold read up to 80 ps below the
sign-off's. A session of the slow corner writes the setup slack of every endpoint and repairs setup and electrical
misses there. Four more sessions of the slow corner time setup in func, shift, capture and mbist on the same
database and extraction. A session of the fast corner then pads hold, with each endpoint's worst setup slack over
these five as its limit, and routes the changed nets. A session of each corner checks the extraction of the new
wires, and the flow stops where a slack comes out more than 10 ps worse than the ECO found it, where electrical
misses grow, or where a scan link ends under 50 ps.

The ECO times the flow's mode, in which ``scan_mode`` and ``scan_en`` are free. On the databases that the sign-off
judged, its slacks equal the sign-off's worst over the four modes within 0.4 ps at every data, scan and lane pin
and every output port (table below). Reset pins are the exception. With ``scan_mode`` free they also see the path
from that port through the synchronizers' bypass, which the tester holds in every test mode, so their removal slack
reads up to 0.23 ns below the sign-off's and their recovery slack up to 5.7 ns below. The scan enables are timed
only here, since every sign-off mode holds ``scan_en``.

For setup the flow's mode covers func and capture, whose scan controls it merely leaves free, but it is not a
superset of mbist, since it holds the SRAMs' BIST enable low, nor of shift, whose clocks and crossing exceptions
differ. The padding's limit therefore takes the worst over all five sessions. On the release 1.2 lane and top, no
endpoint reads lower in any sign-off mode than in the flow's mode, and every endpoint that a sign-off mode times is
timed in the flow's mode too (ECO record of both levels at commit 42e859b on a copy of the release 1.2 build).

.. list-table:: ECO slacks against the sign-off's on the release 1.2 build's final databases (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - two-corner session
     - ECO
     - sign-off
   * - lane setup, slow
     - 0.744
     - 0.719
     - 0.719
   * - lane hold, fast
     - 0.064
     - 0.064
     - 0.064
   * - lane output port hold (``out_cmyk[41]``), fast
     -
     - 0.072
     - 0.072
   * - lane scan link hold (``u_delay_pixel``), fast
     -
     - 0.074
     - 0.074
   * - top setup, slow
     - 0.576
     - 0.576
     - 0.576
   * - top hold, fast
     - -0.020
     - 0.068
     - 0.068
   * - top output port hold (``cmyk_data[83]``), fast
     -
     - 0.096
     - 0.096
   * - top scan link hold (``scan_lockup_10_1/D``), fast
     -
     - 0.090
     - 0.090

The ECO's column comes from its sessions at commit df476db on a copy of the release 1.2 build: on ``6_final.odb``
with its extraction, which equals the sign-off's, and in the checks of a rerun of the stage from the router's
database, which gave the same figures. The two-corner column is the earlier stage's check on the same wires in
that build. Apart from
reset pins, the only other endpoints that differ by more than 5 ps are the SRAMs' enables (``A_MEN`` and
``A_BIST_MEN``), which the flow's mode times on both macro ports, so they read up to 0.19 ns lower at the fast
corner.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a small logic fix found after tape-out can be made by changing metal and
vias only. They stand in groups, and one group holds enough for a control fix of a few gates or for two data bits
with their registers, for example a corrected compare (two XOR2 into the NOR2), a changed select (a mux2 and an
AND-OR-invert) or a pipeline bit added to a late path (a flop and the buffer).

.. list-table:: One spare group
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Inputs tied to
   * - ``sg13g2_inv_2``
     - 2
     - the tie-high net
   * - ``sg13g2_nand2_1``
     - 2
     - the first tie-low net
   * - ``sg13g2_nor2_1``
     - 2
     - the first tie-low net
   * - ``sg13g2_a21oi_1``
     - 1
     - the second tie-low net
   * - ``sg13g2_xor2_1``
     - 2
     - the second tie-low net
   * - ``sg13g2_mux2_1``
     - 2
     - data on the third tie-low net, select on the tie-high net
   * - ``sg13g2_dfrbp_1``
     - 2
     - D, CLK and RESET_B on the fourth tie-low net
   * - ``sg13g2_buf_2``
     - 1
     - the tie-high net
   * - ``sg13g2_antennanp``
     - 1
     - the third tie-low net
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 4
     -

A group is 14 logic cells, one antenna diode and 5 tie cells, 274.0 um2 and 72.48 um of row. Every input is tied and
every output is left open. The diode is there for an ECO's new wire. A metal-only ECO cannot add a cell, and a long
branch of Metal2 and Metal3 to a spare's input would otherwise have no diffusion below its upper layers (300 um to a
spare flop's D gives a ratio of about 550). The ECO moves the diode's pin from its tie net onto the new net at the
spare's input. Each tie cell drives at most 8 inputs, the kit's fanout limit, and the tie-high net also gives an ECO
a constant one, for example to use a NAND2 as an inverter. The flops' clock and reset are held low, so they stay in
reset and the clock tree does not see them.

The groups are added by flow/common/spare_cells.tcl at the start of placement repair. The scan chains are stitched
by then, so the spare flops (plain ``sg13g2_dfrbp_1``) join no chain, and detailed placement finds each cell a row
next to where it was put. Each region is divided into equal tiles of at most 300 um a side, and a group goes to
the centre of every tile that holds at least 25 logic cells. Every cell of such a tile is then at most half the
tile's width plus half its height, under 300 um of route, from a group. Every other tile that holds logic at
global placement gets a group at its centre as well, unless another group already lies within 300 um of route of
every point of the tile. A tile with no logic then gets no group. The floorplan check holds every tile that holds
logic in the final database to a group within 300 um of route of each of its cells. The spare gates, the tie cells and the tie nets
are marked dont_touch, so that placement repair, the clock tree step, the routing repairs and the ECO step leave
them alone. The flops stay free of dont_touch, because a dont_touch flop stops the clock tree builder (ODB-0370).
They lie on no timing path, so no repair touches them either. An ECO clears the mark of the cells it uses.

.. list-table:: Spare groups by region
   :header-rows: 1
   :widths: 18 26 20 12 24

   * - Region
     - Found from
     - Tiles
     - Groups
     - Tile size (group spacing)
   * - lane
     - the lane's rows, 1,714.6 x 325.1 um
     - 6 x 2
     - 12
     - 285.8 x 162.5 um
   * - top, west column
     - the core west of the lanes, 154.6 x 2,264.2 um
     - 1 x 8
     - 8
     - 154.6 x 283.0 um
   * - top, east column
     - its fence, 147.4 x 2,288.2 um
     - 1 x 8
     - 8
     - 147.4 x 286.0 um
   * - top, control island
     - its fence, 1,211.6 x 1,226.1 um
     - 5 x 5
     - 6
     - 242.3 x 245.2 um

A lane thus holds 12 groups, 240 cells of 3,288 um2, and the block 48 such groups in its four lanes. Every tile of
the lane holds enough logic for a group of its own. The top's own 22 groups are 440 cells of 6,027 um2, 0.24%
of its 2,474,145 um2 of rows. The control island's logic fills only the tiles along its south edge and one tile
above the west one, since the upper leg is larger than the top's own logic needs (section Sizes). At global
placement of the release 2.2 top, the tiles (729.8, 2312.0), (972.2, 2312.0) and (2.9, 2557.2) um hold 1, 5 and 24
logic cells and no full tile's group reaches them, so the island takes 6 groups: the three full tiles' and one
for each of those three. The count follows the placement, so a change of the top's logic can move it by a group
(release 2.1's top had no logic cell in the first of those tiles at global placement, so it took 5 in the island
and 21 in all).
Release 2.0 gave each of the 20 empty tiles a group too, since release 1.3's top had taken two repair buffers in
the empty tile (729.8, 2312.0) to (972.2, 2557.2) um, 310 um of route from a group. The flow log of placement
repair (3_4_place_resized.log) prints the groups of each region and names every tile that got a group for reach
alone.

The floorplan check counts the groups on each level's database from placement repair on. It fails where the number
of groups differs from the one given above, where a group lacks a cell of the list or holds another, and where a
cell is of another master than its name gives. The placed lane that CI checks comes from global placement, before
the spares exist, so there the check expects no group. It also cuts the lane's rows and the top's three regions
into tiles as the flow does, with the top's fences read from its floorplan database, and fails every tile with a
logic cell more than 300 um of route from the centre of every group. ``make floorplan-final`` shows it failing on
a copy of the final top whose first group has been moved onto the last.

Cells in the top's margins and in the channels between the lanes lie in no region, and the flow gives them no
group of their own. The check counts them without failing. In the final database of the rebuilt top, 436 cells lie
outside the tiles, 190 of them more than 300 um of route from a group and the farthest 1,070 um.

The spares count toward the lane's utilization, so the floorplan check adds the 12 groups (3,288 um2) that
placement repair will place to a floorplan that does not hold them yet. In the 125 MHz grade the lane's floorplan
holds 286,105 um2 of cells over the 557,369 um2 of its 86 rows, 51.33%, and 289,393 um2 or 51.92% with the groups
(floorplan check on the lane placed at commit 2a07519). That is inside the half row of section Sizes (51.42% to
52.58%). The grade's interpolator drops 24 rank-7 flip-flops that always hold zero, so the lane stands about
0.4 points lower than release 1.3's 52.33%. The tile limit sets the count: at 300 um the lane takes 6 x 2 groups,
and a limit under 190.5 um would give it 10 x 2. The die areas do not change.

The spare flip-flops sit in reset with their clock pins tied low, so the tree builder leaves them out and they
are not timed. The scan chain definition and the sign-off's structure check show that no spare joined a chain.

Every lane input, and every SRAM input that logic drives, has its own antenna diode (``sg13g2_antennanp``), placed
beside the pin before global routing. The router's antenna check judges a pin of a hard block by its gate area alone
and counts none of the block's own wire from the pin to its gates. It ignores the partial metal areas of a LEF pin,
and the SRAM's LEF gives them (an address pin carries a ratio of up to 70 on Metal2, and the stricter deck below
measures up to 122 behind one pin of the SRAM's GDS, run 2026-12-26-antenna-strict). Behind most west pins of the
lane the only gate is a small hold or input buffer, and the top's wire into the pin sometimes reaches its driver
only on Metal4, where the router hops over another net. While Metal1 to Metal3 are etched, that gate then collects
the charge of the top's wire and of the lane's own wire with nothing to drain it. The kit's antenna deck credits any
diffusion on a net to every layer, so it does not see these gates either. A diode inside the block protects the
gates behind the pin whatever is routed outside, which is the usual practice for the inputs of a hard macro, as long
as the block's wire joins the diode to the pin on Metal3 or below. The abstract then gives each lane input the
diode's diffusion area.

Where the lane is crowded at its west edge, a lane diode can land 16 to 21 um from its pin, and the lane's router
may then join it only on Metal4. On a top rebuilt with the lane diodes alone, one such gate (a hold buffer behind
``curve_index[2]`` of lane 3) still measured 224.4 under the stricter deck. The top therefore also puts a diode
6 um outside the lane's edge beside every lane input, before its own global routing, where the top's wire joins it
at the pin itself (524 diodes for 131 inputs a lane). On that rebuild no gate exceeded 220 and four gate shapes of
one top cell in the east column measured 201.2 (run 2026-12-26-antenna-strict).

Lane outputs need the same care at the other end of the net. The lane's abstract credits each output pin with its
driver's diffusion on every layer, but inside the lane the driver sometimes reaches the pin only through Metal5. A
top gate on such a net then carries the top's wire below that step alone. In release 1.1 gate B of
``u_output_stage/_1530_`` on ``lane_valid[0]`` measured 317.8 under the stricter deck for this reason. The top
therefore puts a diode on the pin of every top gate that a lane output drives, before its own global routing
(flow/common/lane_output_diodes.tcl). Each diode must lie within 10 um of route of its gate's pin, so that the top's
wire meets it on Metal2 or Metal3 beside the gate. A diode takes a free site within 5 um of the pin. Where the rows
there are full, as beside the east column's skid registers, the neighbouring cells are pushed a few sites aside to
make room at the pin, which is still possible before global routing. The lane input diodes are legalized before the
output diodes are placed. In the first rebuild (commit 38b15f0) the legalizer alone placed the diodes, each on the
nearest free site left in its order, and only 444 of 532 came within 5 um of their gate's pin, the farthest 34 um
away. Measured as route from pin to pin on a 4-thread top of the same scripts, 47 lay more than 10 um from their
gates, most of them in the full rows of the east column. The fences of section Regions serve global placement and
are released before placement repair ends, so a diode normally joins no group. The step would add a diode to its
gate's group if the gate were still in one.

Repair after the diode step can put a new gate on a lane output, such as a buffer or delay cell of global route's
repair or a delay cell of the routed-database repair. Each diode names the gates it guards in the database, and both
stages run the diode step again after their repair. Only a gate without a diode then gets one, and a diode that the
stage's legalization took more than 10 um from its gate is placed again. After routing no cell may move, so the
routed-database repair uses only free sites, or lets the new gate share the diode of the gate it was put in front
of. The changed nets are routed afterwards. Each stage fails where a gate has no diode within 10 um after
legalization.

The flow's timer counts each diode as a fanout of 1, because the kit gives ``sg13g2_antennanp`` no fanout_load and
the library's default applies, while the lane's pins count 0. The sign-off counts diodes as load capacitance but not
as fanout. A gate whose own diode would take its net over the kit's fanout limit of 8 therefore shares a diode of
its net within 10 um, and each stage fails where the lane output diodes take a net over 8. Its report lists every
other net over 8 that carries diodes. Such a net is over the limit by diodes alone, and a buffer there would add a
gate without adding drive where it is needed. Global route's repair buffers the one that the lane input diodes
leave, which is safe because a top cell drives it. The router's antenna repair adds diodes of its own after that,
and the routed-database repair holds every net that is over 8 by its diodes alone from its own repair_design. No
lane output net drives more than three top gates, so with its diodes such a net has at most six load pins. Each
diode adds 1.1 fF.

On the top rebuilt at commit 5e12c59 (4 threads, with the release 1.2 lane), the step places 532 diodes at the gates
of 198 lane output nets, 527 within 5 um of their gate's pin and the farthest 5.97 um away, with 317 cells pushed
aside. Global route's repair then puts a hold delay cell (``hold5274``, ``sg13g2_dlygate4sd3_1``) in front of the
two skid registers on ``lane_cmyk[167]``. The cell gets a diode 1.45 um from its pin, and the stage's legalization
takes six diodes more than 10 um from their gates, which are placed again. After the stage the farthest diode lies
9.69 um from its gate, 518 of 531 lie within 5 um, and no net with diodes is over fanout 8. Before the repair one
net was, the feed of ``scan_en`` to lanes 1 and 2, with seven gates and the two lanes' input diodes. The detailed
router's antenna repair then adds 55 diodes, and four nets come out over 8 by these diodes alone (``head_data[127]``
at 15 with 11 diodes). On the routed database, with them not held, repair_design would insert 7 buffers on these
four nets. These routed figures come from the router's own database of that build, before the routed-database
repair, and the final GDS written from that database has no gate over 200 under the stricter deck. Release 1.2's
sign-off of the first rebuild (commit 38b15f0) passed its placement, routing, antenna, electrical and slack checks
(setup slack 0.531 ns and hold slack 0.068 ns, against 0.576 ns and 0.068 ns in release 1.2).

Under the stricter deck no gate of the first rebuild exceeds 200. Run once more with its metal limit lowered to 100,
so that it lists the gates below the rule, the deck puts the top's highest ratio, 196.9, on the input of a placement
buffer that no lane drives, and no gate of a cell with a lane-driven input above 170.6. On release 1.2's base layout
the same run gives 317.8 at ``_1530_`` and 193.6 at the next gate of any kind.

The stricter copy of the kit's deck ('signoff help closing') credits a diffusion to a layer only where that layer
or a lower one joins it to the gate. ``make antenna-strict`` runs it on the GDS of both levels, and ``make signoff``
runs it among the project's own checks. A cumulative metal ratio of up to 220 against the rule's 200 may stand, and
every gate over 200 is listed.

Power
-----

Every power figure of the block is full-rate power, measured by the sign-off on the workload's conversion window
(``workload_start_ns`` to ``workload_end_ns`` of the photographic page) at every level. The top counts each lane
with the lane's own run. On release 2.0's layout (run record 2026-12-27-full-rate-power) the block draws 186.87 mW
at 8.695 ns and 202.95 mW at 8.0 ns, release 2.1's layout 186.06 and 202.08 mW, and release 2.2's 187.05 and
203.15 mW. Power scales with the clock, so the 125 MHz grade draws 8.6% more.

The requirements take a photographic page converted at full rate as the page that draws the most current. On this
design that does not hold. Measured the same way, each in its own conversion window, the near-neutral page draws
6.8% more than the workload in a lane and 7.3% more at the top, and the lattice-edge page 4.0% and 4.5% more; the
other full-rate pages draw less (run record 2026-12-27-page-power). Both pages hold more changing data in the
registers and logic: their clock and SRAM power is slightly below the workload's, since every bank reads on nearly every cycle of any
page. The sign-off's workload stays the photographic page, and the grid is also judged at the near-neutral page's
currents (0.839% of drop at the top and 54.9% of the current limit on release 2.1, section Power grid).

.. list-table:: Full-rate power at 8.695 ns by kind (mW), from the sign-off's per-instance table
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - Lane
     - Four lanes
     - Top's own
     - Block
   * - Clock tree buffers and their wires
     - 12.40
     - 49.60
     - 10.49
     - 60.09
   * - Clock gates
     - 0.35
     - 1.40
     - 0.05
     - 1.44
   * - Registers (mostly their clock pins)
     - 8.44
     - 33.75
     - 6.19
     - 39.94
   * - SRAMs
     - 16.08
     - 64.30
     - n/a
     - 64.30
   * - Scan-link and repair delay cells
     - 0.09
     - 0.36
     - 0.05
     - 0.41
   * - Data logic
     - 4.82
     - 19.30
     - 1.39
     - 20.69
   * - Total
     - 42.17
     - 168.69
     - 18.17
     - 186.87

Clocks dominate. The tree and the register clock pins are about 80% of the lane's non-SRAM power: 564 of the tree's
``sg13g2_buf_16`` leaf buffers below the clock gates draw 8.29 mW, the upper ``pix_clk`` tree 2.09 mW and its 25
leaf buffers 0.63 mW, and 49 balancing delay buffers 1.16 mW. About 80% of a register's power is its clock pin
(43.3 fJ an edge for ``sg13g2_sdfrbpq_1``, measured on flip-flops whose output never changed). Each SRAM reads on
98.4% of the cycles at 35.5 pJ a read, whatever the page holds. The pipeline's registers are clocked on 98.4% of
edges through the advance enable, and the data do not change on 63% (``u_delay_weights``) to 95% (the banks'
address and data) of those edges on the photographic page. That share follows the picture. The registers that hold
their data on every edge by function are the banks' BIST registers and ``ink_limit_q`` in each lane (91
flip-flops, 0.46 mW). At the top 541 flip-flops (2.2 mW) hold their data on at least 99% of edges, most of them
in the register file (172), the pixel-side control (120) and the MBIST controller (82). The tables by unit, kind and register bank are generated by
``make power-breakdown`` (scripts/power/breakdown.py) after the sign-off runs.

Levers for power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

Power recovery is a release of its own, with goals on ``power_mw`` 10% below these figures. Each lever below is
kept only with its measured gain. The gains are estimates from the tables above. None may move the lane out of its
52% utilization within half a row (spares counted), add a register rank to the pixel path, or give away a timing
margin.

.. list-table:: Levers and what holds them
   :header-rows: 1
   :widths: 18 32 18 32

   * - Lever
     - Change
     - Estimated gain at 8.695 ns
     - Held by
   * - Tree built for power
     - The lane's upper tree with a buffer every 100 um, and smaller leaf buffers (``buf_8`` or ``buf_4`` in
       place of ``buf_16``). Leaves stay at 8 sinks, since the kit's fanout limit of 8 holds on clock nets and the
       lane's 2,060 sinks already need at least 258 leaves.
     - about half the leaf buffers' internal power and a third of the upper tree's, 3 to 4 mW a lane, 12 to 16 mW
       for the block
     - clock-pin slew at most 150 ps, the lane's insertion delay at most 0.39 ns longer so that the top stays within
       3.65 ns, port skew at most 0.4 ns, hold at the fast corner under both Liberty revisions, scan-link hold, and
       the crosstalk bound with the spacing rule on every upper net
   * - Gating by need
     - Clock gates on an enable that the logic already has, for registers clocked with unchanged data on every
       full-rate page: the banks' BIST registers and ``ink_limit_q`` in the lanes, the register file, pixel-side
       control, MBIST controller and TAP at the top
     - most of their clock-pin power, about 0.37 mW a lane and 1.8 mW at the top, 3.3 mW for the block
     - gate-enable timing at 8.0 ns, shift and capture with the gates' test enable, the latency and the testbench
   * - Sizing
     - Power recovery on paths with slack after the routed repair
     - about 15% of the data logic, 3 mW for the block
     - setup at 8.0 ns at least +0.2 ns at both levels as flat timing reads it under Liberty 0.1.4 (release 2.0 read
       +0.142 ns there, so the worst paths have no room)

Together the three come to about 18 to 22 mW, 10% to 12% of the block, so the goal is within reach only with all of
them. A lever whose saving depends on the picture is left out, since it would move the worst case off the sign-off's
workload. The main one would skip an SRAM read that repeats the bank's last address: 76.8% of the reads repeat on
the photographic page and 0.2% on the random one, so a detailed page would draw the SRAMs' full 16 mW a lane while
the workload drew about 4 mW. Gating pipeline registers on unchanged data is left out for the same reason.

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``, with the macros' ``VDD!`` and ``VDDARRAY!`` on ``VDD``. A lane has
Metal1 rails, TopMetal1 straps running north and south that are also its power pins, and Metal5 straps across the
macros' Metal4 supply pins. The top runs TopMetal2 straps east and west across the whole die, joined to the lanes'
TopMetal1 pins, and has its own TopMetal1 straps in the columns, channels, margins and control island. Supply
enters through six taps per rail on TopMetal2. The three west taps feed the wide straps nearest a sixth, a half and
five sixths of the lower leg directly, and the three south taps feed a TopMetal2 bus along the south edge, which the
columns' TopMetal1 joins to the straps above. The VDD bus runs nearer the edge than the VSS bus, so each south VSS
tap reaches the edge on a TopMetal2 feed through a gap in the VDD bus, 40 um west of its VDD tap. Where a TopMetal2
line is wider than 5 um, it keeps 5 um from any line that runs beside it for more than 50 um (TM2.bR), in straps and
rings too.

The static IR drop limit is 2% per rail at 1.25 times full-rate power. Static drop is linear in current, so the
limit is 2% / 1.25 = 1.6% at the workload's own power, which is where sign-off measures it. The drops of the lane
grid and the top grid add, so the 1.6% is split into 0.4% inside a lane and 1.2% at the top. The top takes the larger
share because all current crosses up to 3.5 mm of TopMetal2 from the taps, while a lane feeds its cells from
TopMetal1 pins over a 529 um strip. Supply current density stays under 70% of the layers' DC limits at 1.25 times
full-rate power. The workload is a photographic page converted at full rate, and its power window covers the
conversion alone, at every level.

Grid from the full-rate currents
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full rate the block draws 202.95 mW at 8.0 ns (186.87 mW at 8.695 ns), 169 mA a rail, of which each lane takes
45.84 mW or 38.2 mA (release 2.0's layout measured in the conversion window, run record 2026-12-27-full-rate-power).
The grid is sized for these currents, from the kit's sheet resistances (TopMetal2 14.5 mohm a square, TopMetal1 21
mohm) and the top's static drop as the sign-off computes it:

.. list-table:: Top grid
   :header-rows: 1
   :widths: 26 34 40

   * - Part
     - Size
     - Reason
   * - TopMetal2 over each lane
     - six pairs of 20 um straps, 25 um apart, every 90 um from 10 um above the lane's edge
     - A lane's current spreads over six VDD straps, 6.4 mA each, fed from the west column and, through the south
       bus and the east column, from the east. A 20 um strap across the lane's 1,720 um is 1.25 ohm, so its drop is
       at most 4.0 mV fed from one end and about 1 mV fed from both. Release 2.0's 10 um straps had twice that.
   * - TopMetal2 in the channels
     - a pair of 10 um straps, 5 um apart
     - The central clock trunk's buffers stand in the channels, and with 5 um straps the channel between lanes 1 and 2
       held the worst VDD point.
   * - TopMetal2 in the north margin
     - a pair of 5 um straps, 5 um apart
     - pdngen cannot repair the TopMetal1 channels there with a wider pair.
   * - TopMetal2 in the upper leg
     - 20 um pairs every 90 um
     - The upper leg is fed only from the west column, and carries the control island's current.
   * - TopMetal1 straps
     - 12 um, pitch 75.6 um, in the columns, channels, margins and island
     - The west column's straps join every TopMetal2 strap's west end to the taps over up to 2.3 mm, 4.0 ohm a strap
       at 12 um against 12.1 ohm at 4 um. The east column's join the straps' east ends to the south bus.
   * - South bus
     - 12 um VDD and 12 um VSS
     - Each south tap's current divides both ways along the bus.

On release 2.0's routed top with this grid in place of its own, the sign-off reads 0.797% on VDD and 0.541% on VSS at
202.95 mW, against 1.612% and 1.492% with the 10 um straps and 4 um TopMetal1. Of the widths tried, 30 um lane straps
gave 0.79%, and TopMetal1 beyond 12 um changed nothing (run record 2026-12-27-full-rate-power, grid trials). The tap
order sets the current density. With each VSS tap east of its VDD tap, the VDD bus east of the last gap had no tap,
and its current, which feeds the east column and so the straps' east ends, crossed the gap in the cell rails below,
at 83.5% of Metal1's limit at 1.25 times. With the VSS taps west, the VDD bus runs unbroken from the east tap to the
east column, and the worst supply segment is at 50.6% of its limit.

Release 2.1's own layout reads 0.780% (VDD) and 0.548% (VSS) at 202.08 mW, 0.839% at the near-neutral page's
216.89 mW, and 51.1% of the current limit at 1.25 times the workload's currents (54.9% at the near-neutral page).
Release 2.2, on the same grid, reads 0.774% (VDD) and 0.539% (VSS) at 203.15 mW and 46.0% of the current limit.
The wider TopMetal1 straps have a cost: pdngen joins each to the cell rails with a via stack as wide as the strap
(29 Via1 cuts in place of 10), and those stacks take Metal2 to Metal5 in every row under the strap in the columns.
The top's wire length rose 3.4% and its east-column paths slowed (run record 2026-12-27-release-2.1). Narrower
stacks under the wide straps would give those tracks back.

Cell budgets
------------

.. list-table:: Planned and synthesized cells
   :header-rows: 1
   :widths: 14 10 38 38

   * - Level
     - Plan
     - Planned parts
     - Synthesized
   * - ``csc_lane``
     - 18,000
     - interpolator 4,500, curves 4,000 at 33 entries, ink limit 4,000, bank slices 2,000, the rest 3,500
     - 17,964 logic cells at N = 31
   * - ``csc_top``
     - 12,000
     - register file 2,600, ink counters 2,400, output stage 1,700, input stage 1,200, MBIST 1,000, the rest 3,100
     - about 5,200 with the lanes as black boxes: input stage 435, output stage 1,207, ink counters 1,984, control
       1,525
   * - whole block
     - 84,000
     - four lanes and the top
     - about 77,100 logic cells before placement buffering

The curves move the lane's size most. ``CURVE_ENTRIES`` is 31, the size nearest 18,000 lane cells among those
synthesized after the curve lookup was rebuilt (section Black generation and undercolor removal), as the second
trial in the run record of the lane's trial synthesis gives. The lane figures come from that trial and the top
figures from the first synthesis of the top. The top needs far fewer cells than planned, and nothing is added to
reach the plan's figure. The plan's parts were estimated before the RTL was written, and every part came out
smaller, the control logic most: the register file, pixel control, MBIST controller and TAP together synthesize to
1,525 cells against the 3,600 planned for the register file and the MBIST controller alone. With scan, the clock
trees and repair the top's own logic is about 6,450 cells on the routed top.

Metal-only ECO
--------------

A logic fix after tape-out is made on a level's final database with the spare cells (section Spare cells), by
metal and vias only. We write it as an edit script that finds its gates, spares and nets by query and moves pins
between nets (``dbITerm`` ``disconnect`` and ``connect``), and run it with::

   make eco-edit ECO_LEVEL=lane ECO_SCRIPT=edit.tcl
   make eco-handoff ECO_LEVEL=lane ECO_SCRIPT=edit.tcl

The stage copies the level's ``6_final.odb`` into the flow variant ``eco`` and sources the script there. It stops
on an edit that adds, removes, moves or resizes a cell. Every net whose pins changed, every new net and every net
that the script names with ``csc_eco_touch`` loses its wire, and the global router (incremental) and the detailed
router route them again. ``eco-final``, ``eco-views`` and ``eco-handoff`` then write the report, GDS and views of
the variant as the base flow does. An ECO of the top reads the lane variant named in ``ECO_LANE``. The stage adds
no antenna diode of its own, since that would add a cell, and only counts the nets over a ratio for the sign-off to
judge. A long new branch is protected by the diode of the spare group it uses (section Spare cells). Each
ECO gets a sign-off configuration of its own with the level's limits and a ``[frozen]`` table, as release 1.2's had.

Started on a routed level, the detailed router may also route nets outside the edit again. Non-default rules stay
in force while it runs. Where the old wires lack spacing that a rule asks for, its repair passes give unrelated
nets new wires, clock nets among them. The stage gives every net outside the edit its old wire back, since those
passed the sign-off, and then checks that every wire outside the edit is as it was. Because the router placed the
new wires beside its own versions of the moved nets, the stage stops where an old wire comes back within 1 um of a
new wire on the same layer, and also on any router violation on a new wire. The clock tree is built without
non-default rules from release 1.3 on, so normally the router finds nothing to repair.

``make eco-self-test`` runs the stage on the routed lane twice and compares every net's wire, as encoded in the
database, with the lane's final database. An edit that changes nothing must leave every wire as it was, and an
edit that routes one signal net again must change no other wire. The comparison is seen to fail on a copy of the
second result with a stray Metal2 segment added to one other net. ``make signoff`` runs it with the own checks.

On a copy of the release 1.2 build, whose lane clock nets still carry the rules, the router gave 150 wires outside
the edit a new encoding in each run, 94 of them with new shapes, and the stage gave every one of them back. The
one-net edit routed ``u_ink_limit/_0033_`` again, and the router laid it exactly as before. Each run of the stage
took about 8.5 minutes on 2 threads, and the whole test 17 minutes (commit dadded7).

Release 1.2 ECO
---------------

Release 1.2 brought the near-neutral compare (section Neutral text) into the frozen layout of release 1.1 by metal
and vias only. Every cell of both levels kept its master and its place, fill included. The RTL and flow files of
release 1.1 stayed as they were, and the change to the RTL, the model, the testbench and the cases was a set of
patches that the build applied to a copy. Release 1.3 carries the change in the sources themselves: the three
patches were applied to ``rtl/``, ``model/``, ``tests/cases/`` and ``tb/``, which left every RTL file byte for byte
equal to the patched RTL that release 1.2 signed off. The ECO's patches, edit scripts and sign-off configurations
have left the repository. They stand at commit 4e98dee with the run record 2026-12-26-release-1.2, and this section
keeps what the ECO changed in the release 1.2 layout.

Lane
~~~~

Synthesis built the neutral flag's compare as an AND of inequality terms, each the AND of one channel's bit and
another channel's inverted bit, folded into AND-OR-invert gates beside terms of higher bits. The flag's fan-in cone
on release 1.1 holds 68 gates up to 31 registers, and 17 of the gates feed only the flag. Dropping bit 0 from the
compare means removing the four terms that pair bit 0 of two channels (R0 with G0 both ways, G0 with B0 both ways).
The script finds the flag's register, its cone and the four terms by query, and changes the cone as follows.

.. list-table:: Lane ECO on release 1.1
   :header-rows: 1
   :widths: 26 18 56

   * - Gate
     - Kind
     - Change
   * - ``u_lattice/_1072_`` (a22oi)
     - feeds only the flag
     - A1 (B0 inverted) tied low by ``spare_7_tie_low_mux``, 143 um away, which removes the term G0 and not B0
   * - ``u_lattice/_1081_`` (a221oi)
     - feeds only the flag
     - B1 (R0) tied low by the same tie cell, 117 um away, which removes the term R0 and not G0
   * - ``u_lattice/_0576_`` (a22oi)
     - shared
     - spare ``spare_7_nand2_1_0``, 53 um away, forms its other term (G1 and not R1) and drives ``_1075_/A``
   * - ``u_lattice/_0592_`` (a22oi)
     - shared
     - spare ``spare_7_nand2_1_1``, 82 um away, forms its other term (B1 and not G1) and drives ``_1079_/B``

A shared gate also feeds the lattice's fraction sort, so it keeps its function there, and only the flag's side moves
to the spare. Both spares and the tie cell belong to spare group 7, the group nearest the cone. The tie cell takes
two more loads beside the four inputs of the group's multiplexers, six in all, within the kit's fanout limit of 8.
The spare NAND2s leave their group's tie net, which keeps its NOR2 loads.

The ten nets whose pins change and the two new nets lost their wires and were routed again, and no other wire
changed (``nets_rerouted`` 12 by the sign-off's count). Loaded from the routed lane, the router found spacing
conflicts with the clock nets' non-default rules, which the routed lane kept only in part, and its repair passes
gave 95 unrelated nets new shapes, clock nets among them. The release 1.2 ECO lifted those rules while the router
ran. The ECO stage now keeps them in force and gives the unrelated nets their old wires back (section Metal-only
ECO). The ECO added no antenna diode, because that would add a cell.

The path into the flag is a whole cycle from rank 2 to rank 3. On the sign-off's netlist and parasitics of the
release 1.1 lane its setup slack is 5.699 ns at the slow corner and its hold slack 0.238 ns at the fast corner, and
on the ECO lane's 5.742 ns and 0.238 ns (func mode, release 1.2 build). The spares' inputs add load to four
nets that also feed the lattice's fraction sort and bank addresses (``rgb2_q[1]``, ``rgb2_q[11]``, ``_0056_`` and
``_0059_``). The worst setup slack through them falls by up to 0.23 ns, to 3.183 ns through ``rgb2_q[11]`` and
``_0059_``, and the hold slack through them rises. The lane's own worst path lies elsewhere (+0.719 ns). The flag's
register, the rank-2 registers and the scan chains are unchanged, and no spare joins a chain, so the scan order and
the scan definition stay as they are.

The sign-off proves the ECO's netlist equal to the patched RTL's synthesis (check ``equiv``), in functional mode
with the scan outputs left out. Its check ``rtl`` against the patched RTL proves all but 20 compare points, the
curve registers ``u_black.black_q`` and ``u_black.undercolor_q``, which rest on random runs as they did in release
1.1. The scan shift simulation covers the chains. The layout is held to release 1.1 under ``[frozen]`` (ports,
pins, pin order, outline, placement, base layers and clock tree).

Top
~~~

The top's logic is unchanged. The top's ECO mends one antenna miss that the stricter copy of the kit's deck finds
on release 1.1: gate B of ``u_output_stage/_1530_`` on net ``lane_valid[0]``, cumulative ratio 317.8 against 220.
The net runs from lane 0's ``out_valid`` pin on Metal3 up a 739 um Metal4 trunk to the gate. Inside the lane the
driver reaches that pin over 248 um of Metal5, so its diffusion joins the top's wire only at the Metal5 step, and at
the Metal4 step the gate carries the whole trunk alone. A spare buffer beside the pin would leave its own input on
the same kind of wire, so the ECO instead takes the last step to the gate up through Metal5. The gate then joins
the trunk at the same step as the lane's driver, and below it carries only its own short stack.

The script estimates the deck's ratio for every top gate on a net that a lane output drives (531 gates on 197 nets
in release 1.1) and selects those over 200, which is this one gate; the next highest is 154.3. It replaces the net's
global-route guides near the gate by a Metal5 bridge, and the router follows them. Only ``lane_valid[0]`` changes
(``nets_rerouted`` 1), and the stricter deck then finds no gate over 200 at either level (run record
2026-12-26-release-1.2).

The top is signed off with the ECO lane's views and GDS. The lane's LEF and pins do not change.
